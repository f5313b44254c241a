// The stream input, the scheduler and the bank array together, with every macro clock gate checked.
module macro_gates_top
  import torun_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic [255:0]    s_axis_tdata,
  input  logic            s_axis_tvalid,
  input  logic            s_axis_tlast,
  input  logic            job_done,
  input  logic            status_taken,
  input  logic            mul_done,
  input  logic [2:0]      out_free,
  input  logic [255:0]    sum,
  input  logic [255:0]    diff,
  input  logic [255:0]    product
);

  // STREAM INPUT
  logic            load_valid;
  load_target_t    load_target;
  logic [9:0]      load_index;
  logic [255:0]    load_data;
  logic            load_next;
  load_target_t    load_target_next;
  logic [9:0]      load_index_next;
  logic            job_start;
  logic [3:0]      job_log_n;

  stream_in u_stream_in (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (),
    .load_valid       (load_valid),
    .load_target      (load_target),
    .load_index       (load_index),
    .load_data        (load_data),
    .load_next        (load_next),
    .load_target_next (load_target_next),
    .load_index_next  (load_index_next),
    .job_start        (job_start),
    .job_log_n        (job_log_n),
    .job_tag          (),
    .job_z            (),
    .job_done         (job_done),
    .status_valid     (),
    .status_word      (),
    .status_taken     (status_taken)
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

  pass_scheduler u_scheduler (
    .clk                  (clk),
    .rst                  (rst),
    .job_start            (job_start),
    .job_log_n            (job_log_n),
    .poly_access          (poly_access),
    .poly_write           (poly_write),
    .poly_index           (poly_index),
    .write_source         (write_source),
    .twiddle_read         (twiddle_read),
    .twiddle_inverse      (twiddle_inverse),
    .twiddle_index        (twiddle_index),
    .coset_read           (coset_read),
    .coset_index          (coset_index),
    .poly_access_next     (poly_access_next),
    .poly_index_next      (poly_index_next),
    .twiddle_read_next    (twiddle_read_next),
    .twiddle_inverse_next (twiddle_inverse_next),
    .twiddle_index_next   (twiddle_index_next),
    .coset_read_next      (coset_read_next),
    .coset_index_next     (coset_index_next),
    .x_load               (),
    .x_select             (),
    .y_load               (),
    .y_select             (),
    .a_load               (),
    .a_select             (),
    .b_load               (),
    .b_select             (),
    .add_run              (),
    .mul_start            (),
    .mul_done             (mul_done),
    .out_push             (),
    .out_header           (),
    .out_last             (),
    .out_free             (out_free)
  );

  // BANKS
  bank_array u_banks (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .load_valid           (load_valid),
    .load_target          (load_target),
    .load_index           (load_index),
    .load_data            (load_data),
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
    .poly_access          (poly_access),
    .poly_write           (poly_write),
    .poly_index           (poly_index),
    .write_source         (write_source),
    .twiddle_read         (twiddle_read),
    .twiddle_inverse      (twiddle_inverse),
    .twiddle_index        (twiddle_index),
    .coset_read           (coset_read),
    .coset_index          (coset_index),
    .sum                  (sum),
    .diff                 (diff),
    .product              (product),
    .read_a               (),
    .read_b               (),
    .read_c               (),
    .read_twiddle         (),
    .read_coset           ()
  );

  // FIRST RESET
  // Registers start at any value, so the checks wait for an edge with reset asserted.
  // Reset stays free after that, and the checks hold in reset cycles as well.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // GATE OPEN UNDER EVERY CHIP ENABLE
  for (genvar p = 0; p < 3; p++) begin : g_poly
    for (genvar m = 0; m < 4; m++) begin : g_macro
      always_comb begin
        if (reset_seen) begin
          gate_open: assert (!u_banks.g_poly[p].g_macro[m].chip_enable || u_banks.g_poly[p].g_macro[m].gate_enable);
        end
      end
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_twiddle
    always_comb begin
      if (reset_seen) begin
        gate_open: assert (!u_banks.g_twiddle[t].chip_enable || u_banks.g_twiddle[t].gate_enable);
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_coset
    always_comb begin
      if (reset_seen) begin
        gate_open: assert (!u_banks.g_coset[m].chip_enable || u_banks.g_coset[m].gate_enable);
      end
    end
  end

endmodule
