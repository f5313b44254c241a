module add_gating
  import torun_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       job_start,
  input  logic [3:0] job_log_n,
  input  logic [2:0] out_free
);

  logic [2:0]                     poly_write;
  logic [SELECT_COPIES-1:0][1:0]  write_source;
  logic                           x_load;
  logic [SELECT_COPIES-1:0][1:0]  x_select;
  logic                           a_load;
  logic                           b_load;
  logic                           add_run;

  pass_scheduler u_scheduler (
    .clk             (clk),
    .rst             (rst),
    .job_start       (job_start),
    .job_log_n       (job_log_n),
    .poly_access     (),
    .poly_write      (poly_write),
    .poly_index      (),
    .write_source    (write_source),
    .twiddle_read    (),
    .twiddle_inverse (),
    .twiddle_index   (),
    .coset_read      (),
    .coset_index     (),
    .x_load          (x_load),
    .x_select        (x_select),
    .y_load          (),
    .y_select        (),
    .a_load          (a_load),
    .a_select        (),
    .b_load          (b_load),
    .b_select        (),
    .add_run         (add_run),
    .mul_start       (),
    .mul_done        (1'b0),
    .out_push        (),
    .out_header      (),
    .out_last        (),
    .out_free        (out_free)
  );

  // INPUTS
  // A job header takes LOG_N 6 to 10 only, and the output queue has four entries.
  always_comb begin
    if (job_start) begin
      assume (job_log_n >= 4'(MIN_LOG_N) && job_log_n <= 4'(MAX_LOG_N));
    end
    assume (out_free <= 3'd4);
  end

  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_done <= 1'b1;
    end
  end

  // ADD STAGE CLOCKS
  // add_run opens the clock of the sum and difference registers. After a reset it is high in
  // at most one cycle of any slot's length.
  logic [SLOT_CYCLES-2:0] add_history;   // bit k: add_run k + 1 cycles ago

  always_ff @(posedge clk) begin
    if (rst) begin
      add_history <= '0;
    end else begin
      add_history <= {add_history[SLOT_CYCLES-3:0], add_run};
    end
  end

  // STEADY OPERANDS
  // A sum or difference is used only while the add operand registers still hold the values
  // from which the last clock of the result registers formed it, so a result clock in every
  // cycle would give the same word. Reset opens every clock gate, so it counts as a result
  // clock and as a load of both operands.
  logic moved;      // an operand register was loaded at or after the last result clock
  logic steady;     // a result clock in the cycle before would not have changed the results

  always_ff @(posedge clk) begin
    if (rst) begin
      moved <= 1'b1;
    end else if (add_run) begin
      moved <= a_load | b_load;
    end else begin
      moved <= moved | a_load | b_load;
    end
    steady <= rst | add_run | ~moved;
  end

  logic uses_result;

  always_comb begin
    uses_result = 1'b0;
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      if (|poly_write && (write_source[copy] == SOURCE_SUM || write_source[copy] == SOURCE_DIFF)) begin
        uses_result = 1'b1;
      end
      if (x_load && x_select[copy] == OPERAND_OTHER) begin
        uses_result = 1'b1;
      end
    end
  end

  always_comb begin
    if (reset_done && !rst) begin
      once_a_slot: assert (!(add_run && |add_history));
      steady_operands: assert (!uses_result || steady);
    end
  end

endmodule
