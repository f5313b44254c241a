// Conversion of the carry-save accumulator to a fully reduced product.
module final_reduction
  import torun_pkg::*;
(
  input  logic [254:0] acc_sum,
  input  logic [254:0] acc_carry,
  input  logic         acc_extra,
  output logic [255:0] product_next
);

  localparam int ACC_BITS = 255;                          // acc < 2r < 2^255

  localparam logic [ACC_BITS-1:0] MODULUS_NEGATED = ACC_BITS'((256'd1 << ACC_BITS) - MODULUS);

  // PLAIN SUM
  logic [ACC_BITS-1:0] plain_sum;
  logic                plain_carry;

  prefix_adder #(
    .WIDTH      (ACC_BITS),
    .OUT_COPIES (1)
  ) u_plain (
    .augend    (acc_sum),
    .addend    (acc_carry),
    .carry_in  (acc_extra),
    .sum       (plain_sum),
    .carry_out (plain_carry)
  );

  // REDUCED SUM
  // A 3:2 row adds 2^255 - r, and the extra bit fills the free slot of the carry row.
  // The top column holds the last carry bit with its propagate term set, so the carry out
  // of the tree is set exactly when acc reaches r.
  // The row is kept, so that the column terms behind it are one NAND2 or NOR2. Left
  // free, synthesis shared it with the column terms of the plain sum, three gates deep.
  (* keep *) logic [ACC_BITS-1:0] reduce_sum;
  (* keep *) logic [ACC_BITS-1:0] reduce_majority;
  logic [ACC_BITS:0]              reduced_sum;
  logic [SELECT_COPIES-1:0]       reduce;   // acc >= r, one copy per column group

  assign reduce_sum = acc_sum ^ acc_carry ^ MODULUS_NEGATED;
  assign reduce_majority = (acc_sum & acc_carry) | (acc_sum & MODULUS_NEGATED) | (acc_carry & MODULUS_NEGATED);

  prefix_adder #(
    .WIDTH          (ACC_BITS + 1),
    .OUT_COPIES     (SELECT_COPIES),
    .LOGIC_OPERANDS (1'b1)
  ) u_reduced (
    .augend    ({1'b1, reduce_sum}),
    .addend    ({reduce_majority, acc_extra}),
    .carry_in  (1'b0),
    .sum       (reduced_sum),
    .carry_out (reduce)
  );

  // RESULT SELECT
  for (genvar column = 0; column < WORD_BITS; column++) begin : g_select
    if (column < ACC_BITS) begin : g_bit
      assign product_next[column] = reduce[column / SELECT_COLUMNS] ? reduced_sum[column] : plain_sum[column];
    end else begin : g_top
      assign product_next[column] = ~reduce[SELECT_COPIES-1] & plain_carry;
    end
  end

endmodule
