// Unit bench for the conversion of the carry-save accumulator to a reduced product.
module final_reduction_tb;

  // r as given in TORUN-NTT interface, section Field elements
  localparam logic [256:0] FIELD_MODULUS =
    257'h30644e72e131a029b85045b68181585d2833e84879b9709143e1f593f0000001;
  localparam logic [256:0] TWICE_MODULUS = FIELD_MODULUS << 1;
  localparam int           RANDOM_CASES  = 6000;

  logic [254:0] acc_sum;
  logic [254:0] acc_carry;
  logic         acc_extra;
  logic [255:0] product_next;

  final_reduction u_dut (
    .acc_sum      (acc_sum),
    .acc_carry    (acc_carry),
    .acc_extra    (acc_extra),
    .product_next (product_next)
  );

  int errors = 0;
  int cases = 0;
  int reduced_cases = 0;
  int seed = 7;

  function automatic logic [256:0] random_bits();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 1'($urandom)};
  endfunction

  function automatic logic [256:0] random_below(input logic [256:0] limit);
    return random_bits() % limit;
  endfunction

  // ONE CASE
  // The expected value comes from plain wide arithmetic on the three parts.
  task automatic apply(input logic [256:0] sum_part, input logic [256:0] carry_part, input logic extra_part,
                       input string what);
    logic [256:0] total;
    logic [256:0] expected;

    total = sum_part + carry_part + 257'(extra_part);
    if (sum_part >> 255 != 0 || carry_part >> 255 != 0 || total >= TWICE_MODULUS) begin
      errors++;
      $display("ERROR bench made a case outside the input range (%s)", what);
      return;
    end
    expected = (total >= FIELD_MODULUS) ? total - FIELD_MODULUS : total;

    acc_sum = sum_part[254:0];
    acc_carry = carry_part[254:0];
    acc_extra = extra_part;
    #1;
    cases++;
    if (total >= FIELD_MODULUS) begin
      reduced_cases++;
    end
    if (product_next !== expected[255:0]) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %s: sum %h carry %h extra %b gives %h, expected %h", what, acc_sum, acc_carry, acc_extra,
                 product_next, expected[255:0]);
      end
    end
  endtask

  // SPLITS OF ONE VALUE
  // Each value goes in whole in either half, with the extra bit, with a long carry chain in
  // either direction, with disjoint bits, and at a random point.
  task automatic apply_splits(input logic [256:0] total, input string what);
    logic [256:0] part;
    logic [256:0] mask;

    apply(total, 0, 1'b0, {what, ", all in sum"});
    apply(0, total, 1'b0, {what, ", all in carry"});
    if (total != 0) begin
      apply(total - 1, 0, 1'b1, {what, ", sum and extra"});
      apply(0, total - 1, 1'b1, {what, ", carry and extra"});
      apply(total - 1, 1, 1'b0, {what, ", ones against one in carry"});
      apply(1, total - 1, 1'b0, {what, ", ones against one in sum"});
    end

    mask = random_bits();
    apply(total & mask, total & ~mask, 1'b0, {what, ", disjoint bits"});

    part = random_below(total + 1);
    apply(part, total - part, 1'b0, {what, ", random split"});
    if (total != 0) begin
      part = random_below(total);
      apply(total - 1 - part, part, 1'b1, {what, ", random split and extra"});
    end
  endtask

  // RANDOM VALUE AND SPLIT
  task automatic apply_random(input int index);
    logic [256:0] total;
    logic [256:0] part;
    logic         extra;
    string        what;

    case ($urandom_range(0, 5))
      0: total = random_below(TWICE_MODULUS);
      1: total = random_below(FIELD_MODULUS);
      2: total = FIELD_MODULUS + random_below(FIELD_MODULUS);
      3: total = FIELD_MODULUS - 257'(1024) + random_below(2048);
      4: total = TWICE_MODULUS - 1 - random_below(1 << 20);
      default: total = random_below(1 << 20);
    endcase

    extra = (total != 0) && $urandom_range(0, 1);
    what = $sformatf("random case %0d", index);
    case ($urandom_range(0, 3))
      0: begin
        part = random_below(total - extra + 1);
        apply(part, total - extra - part, extra, what);
      end
      1: begin
        part = (total - extra) & random_bits();
        apply(part, total - extra - part, extra, what);
      end
      2: begin
        // both halves large, their sum under 2r
        part = random_below(total - extra + 1) | ((total - extra) >> 1);
        if (part > total - extra) begin
          part = total - extra;
        end
        apply(total - extra - part, part, extra, what);
      end
      default: begin
        part = random_below(64);
        if (part > total - extra) begin
          part = total - extra;
        end
        apply(total - extra - part, part, extra, what);
      end
    endcase
  endtask

  initial begin
    logic [256:0] power;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // field constants
    if (257'(torun_pkg::MODULUS) != FIELD_MODULUS) begin
      errors++;
      $display("ERROR package modulus %h differs from r", torun_pkg::MODULUS);
    end

    // VALUES AT THE MODULUS
    apply_splits(0, "0");
    apply_splits(1, "1");
    apply_splits(2, "2");
    apply_splits(FIELD_MODULUS - 2, "r - 2");
    apply_splits(FIELD_MODULUS - 1, "r - 1");
    apply_splits(FIELD_MODULUS, "r");
    apply_splits(FIELD_MODULUS + 1, "r + 1");
    apply_splits(FIELD_MODULUS + 2, "r + 2");
    apply_splits(TWICE_MODULUS - 2, "2r - 2");
    apply_splits(TWICE_MODULUS - 1, "2r - 1");

    // VALUES AROUND POWERS OF TWO
    for (int k = 0; k < 255; k++) begin
      power = 257'(1) << k;
      if (power + 1 < TWICE_MODULUS) begin
        apply_splits(power - 1, $sformatf("2^%0d - 1", k));
        apply_splits(power, $sformatf("2^%0d", k));
        apply_splits(power + 1, $sformatf("2^%0d + 1", k));
      end
      if (power <= FIELD_MODULUS) begin
        apply_splits(FIELD_MODULUS - power, $sformatf("r - 2^%0d", k));
      end
      if (FIELD_MODULUS + power < TWICE_MODULUS) begin
        apply_splits(FIELD_MODULUS + power - 1, $sformatf("r + 2^%0d - 1", k));
        apply_splits(FIELD_MODULUS + power, $sformatf("r + 2^%0d", k));
      end
      if (power < TWICE_MODULUS) begin
        apply_splits(TWICE_MODULUS - power, $sformatf("2r - 2^%0d", k));
      end
    end

    // RANDOM CASES
    for (int index = 0; index < RANDOM_CASES; index++) begin
      apply_random(index);
    end

    if (errors == 0 && reduced_cases > cases / 4 && cases - reduced_cases > cases / 4) begin
      $display("BENCH PASS final_reduction (%0d cases, %0d at or above r, seed %0d)", cases, reduced_cases, seed);
    end else begin
      $display("BENCH FAIL final_reduction: %0d errors in %0d cases, %0d at or above r, seed %0d", errors, cases,
               reduced_cases, seed);
      $error("final_reduction bench failed");
    end
    $finish;
  end

endmodule
