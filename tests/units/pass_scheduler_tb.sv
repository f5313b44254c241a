// Unit bench for the pass scheduler's next-cycle requests.
module pass_scheduler_tb;
  import torun_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic            rst;
  logic            job_start;
  logic [3:0]      job_log_n;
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
  logic            out_push;
  logic [SELECT_COPIES-1:0] out_header;
  logic            out_last;

  pass_scheduler u_dut (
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
    .x_load               (x_load),
    .x_select             (x_select),
    .y_load               (y_load),
    .y_select             (y_select),
    .a_load               (a_load),
    .a_select             (a_select),
    .b_load               (b_load),
    .b_select             (b_select),
    .add_run              (add_run),
    .mul_start            (mul_start),
    .mul_done             (mul_done),
    .out_push             (out_push),
    .out_header           (out_header),
    .out_last             (out_last),
    .out_free             (3'd4)
  );

  // MULTIPLIER
  // A product is done MUL_LATENCY cycles after its start, as the multiplier gives it.
  logic [MUL_LATENCY-1:0] start_history;

  always @(posedge clk) begin
    if (rst) begin
      start_history <= '0;
    end else begin
      start_history <= {start_history[MUL_LATENCY-2:0], mul_start};
    end
  end

  assign mul_done = start_history[MUL_LATENCY-1];

  int errors = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors <= 40) begin
        $display("ERROR cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // NEXT-CYCLE REQUESTS
  // Each next value must equal its registered request one cycle later. An edge in reset
  // clears the requests, so that cycle is skipped.
  bit              next_held = 1'b0;
  logic [2:0]      poly_access_held;
  logic [2:0][9:0] poly_index_held;
  logic            twiddle_read_held;
  logic            twiddle_inverse_held;
  logic [8:0]      twiddle_index_held;
  logic            coset_read_held;
  logic [9:0]      coset_index_held;
  int              bank_accesses [3];
  int              twiddle_reads [2];
  int              coset_reads;
  int              pushes;
  int              jobs_done;

  always @(posedge clk) begin
    cycle++;
    if (next_held) begin
      check(poly_access === poly_access_held,
            $sformatf("poly_access %b, next value a cycle before %b", poly_access, poly_access_held));
      for (int p = 0; p < 3; p++) begin
        if (poly_access_held[p] === 1'b1) begin
          bank_accesses[p]++;
          check(poly_index[p] === poly_index_held[p],
                $sformatf("bank %0d index %0d, next value a cycle before %0d", p, poly_index[p], poly_index_held[p]));
        end
      end
      check(twiddle_read === twiddle_read_held,
            $sformatf("twiddle_read %b, next value a cycle before %b", twiddle_read, twiddle_read_held));
      if (twiddle_read_held === 1'b1) begin
        twiddle_reads[twiddle_inverse_held]++;
        check(twiddle_inverse === twiddle_inverse_held && twiddle_index === twiddle_index_held,
              $sformatf("twiddle inverse %b index %0d, next values a cycle before %b %0d", twiddle_inverse,
                        twiddle_index, twiddle_inverse_held, twiddle_index_held));
      end
      check(coset_read === coset_read_held,
            $sformatf("coset_read %b, next value a cycle before %b", coset_read, coset_read_held));
      if (coset_read_held === 1'b1) begin
        coset_reads++;
        check(coset_index === coset_index_held,
              $sformatf("coset index %0d, next value a cycle before %0d", coset_index, coset_index_held));
      end
      if (out_push === 1'b1) begin
        pushes++;
        if (out_last === 1'b1) begin
          jobs_done++;
        end
      end
    end
    next_held            = rst === 1'b0;
    poly_access_held     = poly_access_next;
    poly_index_held      = poly_index_next;
    twiddle_read_held    = twiddle_read_next;
    twiddle_inverse_held = twiddle_inverse_next;
    twiddle_index_held   = twiddle_index_next;
    coset_read_held      = coset_read_next;
    coset_index_held     = coset_index_next;
  end

  // DRIVER
  task automatic start_job();
    job_start = 1'b1;
    @(negedge clk);
    job_start = 1'b0;
  endtask

  task automatic reset(input int cycles);
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  // TESTS
  initial begin
    rst       = 1'b1;
    job_start = 1'b0;
    job_log_n = 4'd6;

    // The scheduler's own check of one start a slot looks back SLOT_CYCLES edges, so the
    // power-up reset outlasts that to keep the unknown start state out of its window.
    repeat (SLOT_CYCLES + 4) @(negedge clk);

    // a job started in the first cycle after reset, then reset in its first transform
    rst = 1'b0;
    start_job();
    repeat (1500) @(negedge clk);
    check(bank_accesses[0] > 0 && twiddle_reads[1] > 0, "first job made no access before its reset");
    reset(3);

    // a whole 64-point job from the first cycle after reset
    pushes = 0;
    start_job();
    wait (jobs_done == 1);
    repeat (10) @(negedge clk);

    // coverage of the run
    check(pushes == 65, $sformatf("%0d words pushed, expected the header and 64", pushes));
    for (int p = 0; p < 3; p++) begin
      check(bank_accesses[p] > 0, $sformatf("bank %0d never accessed", p));
    end
    check(twiddle_reads[0] > 0 && twiddle_reads[1] > 0, "twiddle tables not both read");
    check(coset_reads > 0, "coset table never read");

    if (errors == 0) begin
      $display("BENCH PASS pass_scheduler (%0d cycles; bank accesses %0d %0d %0d, twiddle reads %0d %0d, coset reads %0d)",
               cycle, bank_accesses[0], bank_accesses[1], bank_accesses[2], twiddle_reads[0], twiddle_reads[1],
               coset_reads);
    end else begin
      $display("BENCH FAIL pass_scheduler: %0d errors", errors);
      $error("pass_scheduler bench failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL pass_scheduler: timeout");
    $error("timeout");
    $finish;
  end

endmodule
