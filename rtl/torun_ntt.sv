// Groth16 quotient engine over the BN254 scalar field, with the fabric point stream passing through.
module torun_ntt
  import torun_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic [511:0] point_in_data,
  input  logic         point_in_valid,
  output logic [511:0] point_out_data,
  output logic         point_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,      // chains are stitched in the layout
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_rst;
  logic fabric_rst;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  reset_sync u_fabric_reset (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_out   (fabric_rst)
  );

  // STREAM IN
  logic         load_valid;
  load_target_t load_target;
  logic [9:0]   load_index;
  logic [255:0] load_data;
  logic         load_next;
  load_target_t load_target_next;
  logic [9:0]   load_index_next;
  logic         job_start;
  logic [3:0]   job_log_n;
  logic [7:0]   job_tag;
  logic [255:0] job_z;
  logic         job_done;
  logic         status_valid;
  logic [255:0] status_word;
  logic         status_taken;

  stream_in u_stream_in (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .load_valid    (load_valid),
    .load_target   (load_target),
    .load_index    (load_index),
    .load_data     (load_data),
    .load_next        (load_next),
    .load_target_next (load_target_next),
    .load_index_next  (load_index_next),
    .job_start     (job_start),
    .job_log_n     (job_log_n),
    .job_tag       (job_tag),
    .job_z         (job_z),
    .job_done      (job_done),
    .status_valid  (status_valid),
    .status_word   (status_word),
    .status_taken  (status_taken)
  );

  // STREAM OUT
  logic         out_push;
  logic [255:0] out_data;
  logic         out_last;
  logic [2:0]   out_free;

  stream_out u_stream_out (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .out_push      (out_push),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_free      (out_free),
    .status_valid  (status_valid),
    .status_word   (status_word),
    .status_taken  (status_taken),
    .job_done      (job_done)
  );

  // SCHEDULER
  logic [2:0]      poly_access;
  logic [2:0]      poly_write;
  logic [2:0][9:0] poly_index;
  logic [SELECT_COPIES-1:0][1:0] write_source;
  logic            twiddle_read;
  logic            twiddle_inverse;
  logic [8:0]      twiddle_index;
  logic            coset_read;
  logic [9:0]      coset_index;
  logic [2:0]      poly_access_next;
  logic [2:0][9:0] poly_index_next;
  logic            twiddle_read_next;
  logic            twiddle_inverse_next;
  logic [8:0]      twiddle_index_next;
  logic            coset_read_next;
  logic [9:0]      coset_index_next;
  logic            x_load;
  logic [SELECT_COPIES-1:0][1:0] x_select;
  logic            y_load;
  logic [SELECT_COPIES-1:0][1:0] y_select;
  logic            a_load;
  logic [SELECT_COPIES-1:0][1:0] a_select;
  logic            b_load;
  logic [SELECT_COPIES-1:0][1:0] b_select;
  logic            add_run;
  logic            mul_start;
  logic            mul_done;
  logic [SELECT_COPIES-1:0] out_header;

  pass_scheduler u_scheduler (
    .clk             (clk),
    .rst             (core_rst),
    .job_start       (job_start),
    .job_log_n       (job_log_n),
    .poly_access     (poly_access),
    .poly_write      (poly_write),
    .poly_index      (poly_index),
    .write_source    (write_source),
    .twiddle_read    (twiddle_read),
    .twiddle_inverse (twiddle_inverse),
    .twiddle_index   (twiddle_index),
    .coset_read      (coset_read),
    .coset_index     (coset_index),
    .poly_access_next     (poly_access_next),
    .poly_index_next      (poly_index_next),
    .twiddle_read_next    (twiddle_read_next),
    .twiddle_inverse_next (twiddle_inverse_next),
    .twiddle_index_next   (twiddle_index_next),
    .coset_read_next      (coset_read_next),
    .coset_index_next     (coset_index_next),
    .x_load          (x_load),
    .x_select        (x_select),
    .y_load          (y_load),
    .y_select        (y_select),
    .a_load          (a_load),
    .a_select        (a_select),
    .b_load          (b_load),
    .b_select        (b_select),
    .add_run         (add_run),
    .mul_start       (mul_start),
    .mul_done        (mul_done),
    .out_push        (out_push),
    .out_header      (out_header),
    .out_last        (out_last),
    .out_free        (out_free)
  );

  // BANKS
  logic [255:0] read_a;
  logic [255:0] read_b;
  logic [255:0] read_c;
  logic [255:0] read_twiddle;
  logic [255:0] read_coset;
  logic [255:0] sum;
  logic [255:0] diff;
  logic [255:0] product;

  bank_array u_bank_array (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .load_valid      (load_valid),
    .load_target     (load_target),
    .load_index      (load_index),
    .load_data       (load_data),
    .load_next            (load_next),
    .load_target_next     (load_target_next),
    .load_index_next      (load_index_next),
    .poly_access_next     (poly_access_next),
    .poly_index_next      (poly_index_next),
    .twiddle_read_next    (twiddle_read_next),
    .twiddle_inverse_next (twiddle_inverse_next),
    .twiddle_index_next   (twiddle_index_next),
    .coset_read_next      (coset_read_next),
    .coset_index_next     (coset_index_next),
    .poly_access     (poly_access),
    .poly_write      (poly_write),
    .poly_index      (poly_index),
    .write_source    (write_source),
    .twiddle_read    (twiddle_read),
    .twiddle_inverse (twiddle_inverse),
    .twiddle_index   (twiddle_index),
    .coset_read      (coset_read),
    .coset_index     (coset_index),
    .sum             (sum),
    .diff            (diff),
    .product         (product),
    .read_a          (read_a),
    .read_b          (read_b),
    .read_c          (read_c),
    .read_twiddle    (read_twiddle),
    .read_coset      (read_coset)
  );

  // DATAPATH
  logic [255:0] operand_x;
  logic [255:0] operand_y;

  butterfly u_butterfly (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .read_a       (read_a),
    .read_b       (read_b),
    .read_c       (read_c),
    .read_twiddle (read_twiddle),
    .read_coset   (read_coset),
    .job_z        (job_z),
    .product      (product),
    .job_log_n    (job_log_n),
    .job_tag      (job_tag),
    .x_load       (x_load),
    .x_select     (x_select),
    .y_load       (y_load),
    .y_select     (y_select),
    .a_load       (a_load),
    .a_select     (a_select),
    .b_load       (b_load),
    .b_select     (b_select),
    .add_run      (add_run),
    .out_header   (out_header),
    .operand_x    (operand_x),
    .operand_y    (operand_y),
    .sum          (sum),
    .diff         (diff),
    .out_data     (out_data)
  );

  mont_mul u_mont_mul (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .start     (mul_start),
    .operand_x (operand_x),
    .operand_y (operand_y),
    .done      (mul_done),
    .product   (product)
  );

  // THROUGH-BUS
  point_pipe u_point_pipe (
    .fab_clk         (fab_clk),
    .fab_rst         (fabric_rst),
    .scan_en         (scan_en),
    .point_in_data   (point_in_data),
    .point_in_valid  (point_in_valid),
    .point_out_data  (point_out_data),
    .point_out_valid (point_out_valid)
  );

  assign scan_out = 16'd0;

endmodule
