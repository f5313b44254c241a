// Self-checking testbench of the Montgomery multiplier against the vectors of gen_vectors.py.
module tb_mont_mul #(
  parameter int    DIGIT_BITS  = 16,
  parameter string VECTOR_FILE = "tests/cases/mont_mul/vectors.hex"
);

  import torun_pkg::*;

  localparam int SLOT         = WORD_BITS / DIGIT_BITS;
  localparam int LATENCY      = mul_latency(DIGIT_BITS);
  localparam int GAP_BITS     = 8;
  localparam int VECTOR_BITS  = GAP_BITS + 3 * WORD_BITS;
  localparam int MAX_VECTORS  = 2048;
  localparam int AFTER_RESET  = 12;                       // vectors run after the reset in traffic
  localparam int CYCLE_LIMIT  = 400000;

  logic                 clk;
  logic                 rst;
  logic                 scan_en;
  logic                 start;
  logic [WORD_BITS-1:0] operand_x;
  logic [WORD_BITS-1:0] operand_y;
  logic                 done;
  logic [WORD_BITS-1:0] product;

  mont_mul #(
    .DIGIT_BITS (DIGIT_BITS)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .start     (start),
    .operand_x (operand_x),
    .operand_y (operand_y),
    .done      (done),
    .product   (product)
  );

  // CLOCK AND CYCLE COUNT
  int cycle;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
    end
  end

  // EXPECTED RESULTS
  logic [WORD_BITS-1:0] expected_product [$];
  int                   expected_cycle [$];
  int                   errors;
  int                   checked;
  logic                 monitor_on;

  // Outputs are read at the falling edge, where the cycle's values are settled.
  always @(negedge clk) begin
    if (monitor_on) begin
      if ($isunknown(done)) begin
        errors = errors + 1;
        $display("ERROR cycle %0d: done is unknown", cycle);
      end else if (done) begin
        if (expected_cycle.size() == 0) begin
          errors = errors + 1;
          $display("ERROR cycle %0d: done with no product outstanding", cycle);
        end else if (expected_cycle[0] != cycle) begin
          errors = errors + 1;
          $display("ERROR cycle %0d: done, expected at cycle %0d", cycle, expected_cycle[0]);
          void'(expected_cycle.pop_front());
          void'(expected_product.pop_front());
        end else begin
          if (product !== expected_product[0]) begin
            errors = errors + 1;
            $display("ERROR cycle %0d: product %h, expected %h", cycle, product, expected_product[0]);
          end
          checked = checked + 1;
          void'(expected_cycle.pop_front());
          void'(expected_product.pop_front());
        end
      end else if (expected_cycle.size() > 0 && expected_cycle[0] == cycle) begin
        errors = errors + 1;
        $display("ERROR cycle %0d: done missing", cycle);
        void'(expected_cycle.pop_front());
        void'(expected_product.pop_front());
      end
    end
  end

  // STIMULUS
  logic [VECTOR_BITS-1:0] vectors [MAX_VECTORS];
  int                     vector_count;
  int                     last_start;
  string                  vector_path;

  task automatic idle_cycle();
    @(negedge clk);
    start = 1'b0;
    operand_x = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    operand_y = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic issue(input int index, input bit expect_result);
    logic [GAP_BITS-1:0]  gap;
    logic [WORD_BITS-1:0] x;
    logic [WORD_BITS-1:0] y;
    logic [WORD_BITS-1:0] result;
    int                   planned;

    {gap, x, y, result} = vectors[index];
    planned = last_start + SLOT + int'(gap);
    while (cycle + 1 < planned) begin
      idle_cycle();
    end
    @(negedge clk);
    start = 1'b1;
    operand_x = x;
    operand_y = y;
    last_start = cycle;
    if (expect_result) begin
      expected_cycle.push_back(cycle + LATENCY);
      expected_product.push_back(result);
    end
  endtask

  task automatic drain();
    while (expected_cycle.size() > 0 && cycle < CYCLE_LIMIT) begin
      idle_cycle();
    end
  endtask

  initial begin
    errors = 0;
    checked = 0;
    monitor_on = 1'b0;
    scan_en = 1'b0;
    start = 1'b0;
    rst = 1'b1;
    operand_x = '0;
    operand_y = '0;

    for (int index = 0; index < MAX_VECTORS; index++) begin
      vectors[index] = '1;
    end
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      vector_path = VECTOR_FILE;
    end
    $readmemh(vector_path, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count] !== '1) begin
      vector_count = vector_count + 1;
    end
    if (vector_count < AFTER_RESET + 4) begin
      $display("ERROR: only %0d vectors read from %s", vector_count, vector_path);
      errors = errors + 1;
    end

    // Reset from power-up, then the bulk of the vectors
    repeat (4) idle_cycle();
    rst = 1'b0;
    monitor_on = 1'b1;
    last_start = cycle - SLOT + 1;
    for (int index = 0; index < vector_count - AFTER_RESET - 2; index++) begin
      issue(index, 1'b1);
    end
    drain();

    // Reset in traffic: two products in flight are dropped, and a start follows in the
    // first cycle after the reset.
    issue(vector_count - AFTER_RESET - 2, 1'b0);
    issue(vector_count - AFTER_RESET - 1, 1'b0);
    idle_cycle();
    @(negedge clk);
    rst = 1'b1;
    start = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    start = 1'b1;
    operand_x = vectors[vector_count - AFTER_RESET][2 * WORD_BITS +: WORD_BITS];
    operand_y = vectors[vector_count - AFTER_RESET][WORD_BITS +: WORD_BITS];
    last_start = cycle;
    expected_cycle.push_back(cycle + LATENCY);
    expected_product.push_back(vectors[vector_count - AFTER_RESET][0 +: WORD_BITS]);
    for (int index = vector_count - AFTER_RESET + 1; index < vector_count; index++) begin
      issue(index, 1'b1);
    end
    drain();
    repeat (LATENCY + 4) idle_cycle();

    if (cycle >= CYCLE_LIMIT) begin
      errors = errors + 1;
      $display("ERROR: cycle limit reached");
    end
    if (checked != vector_count - 2) begin
      errors = errors + 1;
      $display("ERROR: %0d products checked, %0d expected", checked, vector_count - 2);
    end

    if (errors == 0) begin
      $display("BENCH PASS mont_mul DIGIT_BITS=%0d: %0d products checked, latency %0d", DIGIT_BITS, checked, LATENCY);
    end else begin
      $display("BENCH FAIL mont_mul DIGIT_BITS=%0d: %0d errors, %0d products checked", DIGIT_BITS, errors, checked);
      $fatal(1, "mont_mul bench failed");
    end
    $finish;
  end

endmodule
