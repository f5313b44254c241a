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

  // acc and acc - r in parallel, chosen by the carry out of the second, which is set when
  // acc >= r. The 3:2 row adds 2^255 - r, and the extra bit fills the free carry slot.
  localparam logic [ACC_BITS-1:0] MODULUS_NEGATED = ACC_BITS'((256'd1 << ACC_BITS) - MODULUS);
  localparam int BORROW_LEVELS  = 8;                      // 2^8 columns
  localparam int BORROW_COPIES  = 6;
  localparam int BORROW_COLUMNS = (WORD_BITS + BORROW_COPIES - 1) / BORROW_COPIES;

  logic [WORD_BITS-1:0] plain_total;
  logic [ACC_BITS-1:0]  reduce_sum;
  logic [ACC_BITS-1:0]  reduce_majority;
  logic [WORD_BITS-1:0] reduced_total;

  assign plain_total = {1'b0, acc_sum} + {1'b0, acc_carry} + WORD_BITS'(acc_extra);
  assign reduce_sum = acc_sum ^ acc_carry ^ MODULUS_NEGATED;
  assign reduce_majority = (acc_sum & acc_carry) | (acc_sum & MODULUS_NEGATED) | (acc_carry & MODULUS_NEGATED);
  assign reduced_total = {1'b0, reduce_sum} + {reduce_majority, acc_extra};

  // Carry out of the reduced sum, as a tree of generate and propagate pairs. The top
  // column holds the last majority bit, which never meets a carry from below, because the
  // reduced sum stays under 2^256.
  logic [WORD_BITS-1:0] borrow_generate;
  logic [WORD_BITS-1:0] borrow_propagate;

  for (genvar column = 0; column < ACC_BITS; column++) begin : g_borrow_column
    if (column == 0) begin : g_first
      assign borrow_generate[column] = reduce_sum[column] & acc_extra;
      assign borrow_propagate[column] = reduce_sum[column] | acc_extra;
    end else begin : g_rest
      assign borrow_generate[column] = reduce_sum[column] & reduce_majority[column - 1];
      assign borrow_propagate[column] = reduce_sum[column] | reduce_majority[column - 1];
    end
  end

  assign borrow_generate[ACC_BITS] = reduce_majority[ACC_BITS-1];
  assign borrow_propagate[ACC_BITS] = 1'b1;

  for (genvar level = 0; level < BORROW_LEVELS; level++) begin : g_borrow_level
    localparam int NODES = WORD_BITS >> level;

    logic [NODES-1:0] group_generate;
    logic [NODES-1:0] group_propagate;

    if (level == 0) begin : g_leaf
      assign group_generate = borrow_generate;
      assign group_propagate = borrow_propagate;
    end else begin : g_node
      for (genvar node = 0; node < NODES; node++) begin : g_pair
        assign group_generate[node] = g_borrow_level[level - 1].group_generate[2 * node + 1]
                                    | (g_borrow_level[level - 1].group_propagate[2 * node + 1]
                                       & g_borrow_level[level - 1].group_generate[2 * node]);
        assign group_propagate[node] = g_borrow_level[level - 1].group_propagate[2 * node + 1]
                                     & g_borrow_level[level - 1].group_propagate[2 * node];
      end
    end
  end

  // The last combine is built once for each group of result columns, so that no copy of
  // the borrow drives more than 48 muxes.
  (* keep *) logic [BORROW_COPIES-1:0] borrow_copy;

  for (genvar copy = 0; copy < BORROW_COPIES; copy++) begin : g_borrow_copy
    assign borrow_copy[copy] = g_borrow_level[BORROW_LEVELS-1].group_generate[1]
                             | (g_borrow_level[BORROW_LEVELS-1].group_propagate[1]
                                & g_borrow_level[BORROW_LEVELS-1].group_generate[0]);
  end

  for (genvar column = 0; column < WORD_BITS; column++) begin : g_select
    if (column < ACC_BITS) begin : g_bit
      assign product_next[column] = borrow_copy[column / BORROW_COLUMNS] ? reduced_total[column] : plain_total[column];
    end else begin : g_top
      assign product_next[column] = ~borrow_copy[column / BORROW_COLUMNS] & plain_total[column];
    end
  end

endmodule
