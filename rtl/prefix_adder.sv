// Sum of two words and a carry, with the carries from a Han-Carlson prefix tree.
module prefix_adder #(
  parameter int WIDTH          = 256,
  parameter int OUT_COPIES     = 1,
  parameter bit LOGIC_OPERANDS = 1'b0   // operands come out of logic, not registers
) (
  input  logic [WIDTH-1:0]      augend,
  input  logic [WIDTH-1:0]      addend,
  input  logic                  carry_in,
  output logic [WIDTH-1:0]      sum,
  output logic [OUT_COPIES-1:0] carry_out
);

  // Odd columns pass through a Kogge-Stone tree of ODD_LEVELS levels. An even column
  // has no join of its own: its sum bit is chosen between two early values by the carry
  // of the odd column below, so every sum bit is one gate behind the tree.
  localparam int TOP_ODD    = (WIDTH % 2 == 0) ? WIDTH - 1 : WIDTH - 2;
  localparam int ODD_LEVELS = $clog2(TOP_ODD + 1);

  // The nets of the tree are kept, or synthesis folds it into chains of deep complex
  // gates. Their polarity alternates from level to level, so that each join is one
  // AOI21 or OAI21. The flops have only an inverted output, so the column terms of
  // register operands are true and left free. Kept, they became inputs from which
  // synthesis rebuilt the XOR rows of the other adders on the same registers.
  function automatic bit inverted(input int level);
    return (level % 2 == 0) == LOGIC_OPERANDS;
  endfunction

  function automatic logic [WIDTH-1:0] stored(input int level, input logic [WIDTH-1:0] value);
    return value ^ {WIDTH{inverted(level)}};
  endfunction

  // Column sets of the tree and the sum, as masks. Every level is written as one word
  // operation, which the simulator runs much faster than one assign a bit.
  function automatic logic [WIDTH-1:0] columns_from(input int first);
    logic [WIDTH-1:0] mask;

    mask = '0;
    for (int column = first; column < WIDTH; column += 2) begin
      mask[column] = 1'b1;
    end
    return mask;
  endfunction

  // Odd columns that join at a level, and those of them whose group stays clear of
  // column 0 and needs a propagate term. The top column's last join is left out.
  function automatic logic [WIDTH-1:0] joins(input int level, input bit open);
    logic [WIDTH-1:0] mask;

    mask = '0;
    for (int column = 1; column < WIDTH; column += 2) begin
      if (column >= (open ? 2 : 1) << (level - 1) && !(level == ODD_LEVELS && column == WIDTH - 1)) begin
        mask[column] = 1'b1;
      end
    end
    return mask;
  endfunction

  localparam logic [WIDTH-1:0] FIRST_COLUMN = {{(WIDTH - 1){1'b0}}, 1'b1};
  localparam logic [WIDTH-1:0] EVEN_COLUMNS = columns_from(2);   // from column 2
  localparam logic [WIDTH-1:0] ODD_COLUMNS  = columns_from(3);   // from column 3
  localparam logic [WIDTH-1:0] TOP_COLUMN   = (TOP_ODD == WIDTH - 1) ? {1'b1, {(WIDTH - 1){1'b0}}} : '0;

  // COLUMN TERMS
  // The carry in is folded into the generate term of column 0, which then needs no
  // propagate term of its own.
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] generate_term;
  logic [WIDTH-1:0] propagate_term;
  logic [WIDTH-1:0] column_generate;
  logic [WIDTH-1:0] column_propagate;

  assign half_sum = augend ^ addend;
  assign propagate_term = augend | addend;
  assign generate_term = (augend & addend) | (propagate_term & FIRST_COLUMN & {WIDTH{carry_in}});

  if (LOGIC_OPERANDS) begin : g_kept_columns
    (* keep *) logic [WIDTH-1:0] leaf_generate;
    (* keep *) logic [WIDTH-1:0] leaf_propagate;

    assign leaf_generate = stored(0, generate_term);
    assign leaf_propagate = stored(0, propagate_term & ~FIRST_COLUMN);
    assign column_generate = stored(0, leaf_generate);
    assign column_propagate = (stored(0, leaf_propagate) & ~FIRST_COLUMN) | (propagate_term & FIRST_COLUMN);
  end else begin : g_free_columns
    assign column_generate = generate_term;
    assign column_propagate = propagate_term;
  end

  // ODD COLUMNS
  // At level k an odd column joins the group that ends 2^(k-1) columns below it. Group
  // signals are true values, and the kept nets hold them in the polarity of their level.
  for (genvar level = 0; level <= ODD_LEVELS; level++) begin : g_level
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;

    if (level == 0) begin : g_leaf
      assign group_generate = column_generate;
      assign group_propagate = column_propagate;
    end else begin : g_node
      localparam int DISTANCE = 1 << (level - 1);
      localparam logic [WIDTH-1:0] JOINS = joins(level, 1'b0);
      localparam logic [WIDTH-1:0] OPEN  = joins(level, 1'b1);
      localparam logic [WIDTH-1:0] TOP   = (level == ODD_LEVELS) ? TOP_COLUMN : '0;
      localparam logic [WIDTH-1:0] PASS  = ~(JOINS | TOP);

      logic [WIDTH-1:0]            below_generate;
      logic [WIDTH-1:0]            below_propagate;
      logic [WIDTH-1:0]            join_value;
      logic [WIDTH-1:0]            join_group;
      (* keep *) logic [WIDTH-1:0] join_generate;
      (* keep *) logic [WIDTH-1:0] join_propagate;

      assign below_generate = g_level[level - 1].group_generate;
      assign below_propagate = g_level[level - 1].group_propagate;
      assign join_value = below_generate | (below_propagate & (below_generate << DISTANCE));
      assign join_group = below_propagate & (below_propagate << DISTANCE);
      assign join_generate = stored(level, join_value & JOINS);
      assign join_propagate = stored(level, join_group & OPEN);
      assign group_generate = (stored(level, join_generate) & JOINS) | (join_value & TOP) | (below_generate & PASS);
      assign group_propagate = (stored(level, join_propagate) & OPEN) | (join_group & ~OPEN & ~PASS)
                             | (below_propagate & PASS);
    end
  end

  // SUM
  // An even column c takes the carry of odd column c - 1 from the tree. The carry into an
  // odd column c is g | t & G, with g and t of column c - 1 and G of odd column c - 2,
  // so its bit is chosen on that G.
  logic [WIDTH-1:0]            odd_carry;   // carry out of each odd column
  (* keep *) logic [WIDTH-1:0] sum_carried;
  (* keep *) logic [WIDTH-1:0] sum_uncarried;
  (* keep *) logic [WIDTH-1:0] sum_bit;

  assign odd_carry = g_level[ODD_LEVELS].group_generate;
  assign sum_carried = (half_sum ^ (column_propagate << 1)) & ODD_COLUMNS;
  assign sum_uncarried = (half_sum & EVEN_COLUMNS) | ((half_sum ^ (column_generate << 1)) & ODD_COLUMNS);
  assign sum_bit = ((sum_uncarried ^ (odd_carry << 1)) & EVEN_COLUMNS)
                 | ((((odd_carry << 2) & sum_carried) | (~(odd_carry << 2) & sum_uncarried)) & ODD_COLUMNS)
                 | ((half_sum ^ {column_generate[WIDTH-2:0], carry_in}) & ~(EVEN_COLUMNS | ODD_COLUMNS));
  assign sum = sum_bit;

  // CARRY OUT
  // With several copies the last join of the top column is built once for each, so that
  // every copy drives only its own group of loads. The copies are dont_touch because
  // synthesis merges equal kept nets back into one.
  if (OUT_COPIES == 1) begin : g_single_out
    if (TOP_ODD == WIDTH - 1) begin : g_odd_top
      assign carry_out = g_level[ODD_LEVELS].group_generate[WIDTH - 1];
    end else begin : g_even_top
      assign carry_out = column_generate[WIDTH - 1] | (column_propagate[WIDTH - 1] & odd_carry[WIDTH - 2]);
    end
  end else begin : g_copied_out
    localparam int DISTANCE = 1 << (ODD_LEVELS - 1);
    localparam int BELOW = (TOP_ODD == WIDTH - 1) ? WIDTH - 1 : WIDTH - 2;   // odd column of the last join

    (* dont_touch *) logic [OUT_COPIES-1:0] out_copy;
    logic                                   last_join;

    assign last_join = g_level[ODD_LEVELS - 1].group_generate[BELOW]
                     | (g_level[ODD_LEVELS - 1].group_propagate[BELOW]
                        & g_level[ODD_LEVELS - 1].group_generate[BELOW - DISTANCE]);

    for (genvar copy = 0; copy < OUT_COPIES; copy++) begin : g_copy
      if (TOP_ODD == WIDTH - 1) begin : g_odd_top
        assign out_copy[copy] = last_join ^ inverted(ODD_LEVELS);
      end else begin : g_even_top
        assign out_copy[copy] = (column_generate[WIDTH - 1] | (column_propagate[WIDTH - 1] & last_join))
                              ^ inverted(ODD_LEVELS);
      end

      assign carry_out[copy] = out_copy[copy] ^ inverted(ODD_LEVELS);
    end
  end

endmodule
