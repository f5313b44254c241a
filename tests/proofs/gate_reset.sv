// The stream input and the scheduler, with the terms of every macro gate enable checked after a reset edge.
module gate_reset
  import torun_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         job_done,
  input  logic         status_taken,
  input  logic         mul_done,
  input  logic [2:0]   out_free
);

  // STREAM INPUT
  logic         load_next;
  logic         job_start;
  logic [3:0]   job_log_n;

  stream_in u_stream_in (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (),
    .load_valid       (),
    .load_target      (),
    .load_index       (),
    .load_data        (),
    .load_next        (load_next),
    .load_target_next (),
    .load_index_next  (),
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
  logic [2:0] poly_access_next;
  logic       twiddle_read_next;
  logic       coset_read_next;

  pass_scheduler u_scheduler (
    .clk                  (clk),
    .rst                  (rst),
    .job_start            (job_start),
    .job_log_n            (job_log_n),
    .poly_access          (),
    .poly_write           (),
    .poly_index           (),
    .write_source         (),
    .twiddle_read         (),
    .twiddle_inverse      (),
    .twiddle_index        (),
    .coset_read           (),
    .coset_index          (),
    .poly_access_next     (poly_access_next),
    .poly_index_next      (),
    .twiddle_read_next    (twiddle_read_next),
    .twiddle_inverse_next (),
    .twiddle_index_next   (),
    .coset_read_next      (coset_read_next),
    .coset_index_next     (),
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

  // ENABLE TERMS AFTER A RESET EDGE
  // Every gate enable is an OR of these four terms, each ANDed with a target or index match.
  // Registers start at any value. The task that checks from the first reset edge on must fail,
  // because that edge still takes the terms of the state before it.
  logic reset_before = 1'b0;
  logic checked;

  always_ff @(posedge clk) begin
    reset_before <= rst;
  end

`ifdef FIRST_EDGE
  assign checked = rst;
`else
  assign checked = reset_before;
`endif

  always_comb begin
    if (checked) begin
      terms_low: assert (!load_next && poly_access_next == 3'b000 && !twiddle_read_next && !coset_read_next);
    end
  end

endmodule
