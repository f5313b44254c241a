// Digit-serial Montgomery multiplier over the BN254 scalar field.
module mont_mul #(
  parameter int DIGIT_BITS = torun_pkg::DIGIT_BITS
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [255:0] operand_x,
  input  logic [255:0] operand_y,
  output logic         done,
  output logic [255:0] product
);

  import torun_pkg::*;

  // SIZES
  localparam int STEPS             = WORD_BITS / DIGIT_BITS;
  localparam int LATENCY           = mul_latency(DIGIT_BITS);
  localparam int PAIRS             = DIGIT_BITS / 2;
  localparam int SELECT_BITS       = 3 * PAIRS;           // one-hot 1x, 2x, 3x a digit pair
  localparam int MULTIPLICAND_BITS = 254;                 // x < r < 2^254
  localparam int ACC_BITS          = 255;                 // acc < 2r < 2^255
  localparam int PARTIAL_BITS      = DIGIT_BITS + 254;    // x * digit < r * 2^D
  localparam int STEP_BITS         = DIGIT_BITS + 255;    // acc + x * digit + q * r < 2^(D+255)
  localparam int LOOKAHEAD_BITS    = 2 * DIGIT_BITS;
  localparam int DIGIT_COPIES      = 12;
  localparam int DIGIT_COLUMNS     = (PARTIAL_BITS + DIGIT_COPIES - 1) / DIGIT_COPIES;
  localparam int QUOTIENT_GROUP    = 4;                   // quotient bits a tail row
  localparam int QUOTIENT_ROWS     = DIGIT_BITS / QUOTIENT_GROUP;
  localparam int QUOTIENT_COPIES   = 8;
  localparam int QUOTIENT_COLUMNS  = (STEP_BITS + QUOTIENT_COPIES - 1) / QUOTIENT_COPIES;
  localparam int MASK_COPIES       = 12;
  localparam int MASK_COLUMNS      = (ACC_BITS + MASK_COPIES - 1) / MASK_COPIES;

  // MODULUS TAIL
  // r = 1 + m * 2^28, so q * r is q in the low digit plus q * m from column 28 up.
  localparam int TAIL_SHIFT = 28;
  localparam int TAIL_BITS  = 230;                        // 15m < 2^230
  localparam int LOW_TAIL_BITS = LOOKAHEAD_BITS - TAIL_SHIFT;
  localparam logic [TAIL_BITS-1:0] TAIL        = TAIL_BITS'((MODULUS - 256'd1) >> TAIL_SHIFT);

  // Bit b of v * m for every quotient group value v
  function automatic logic [(1 << QUOTIENT_GROUP)-1:0] tail_table(input int position);
    logic [(1 << QUOTIENT_GROUP)-1:0] table_bits;
    logic [TAIL_BITS-1:0]             multiple;
    for (int value = 0; value < (1 << QUOTIENT_GROUP); value++) begin
      multiple = TAIL_BITS'(value) * TAIL;
      table_bits[value] = multiple[position];
    end
    return table_bits;
  endfunction

  // CONTROL
  logic [LATENCY-1:0] start_delay;                        // bit k: start k + 1 cycles ago
  logic               digit_enable;
  logic               array_enable;
  logic               lookahead_first;
  logic               result_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[LATENCY-2:0], start};
    end
  end

  assign digit_enable = start | (|start_delay[STEPS-1:0]);
  assign array_enable = |start_delay[STEPS+1:0];
  assign lookahead_first = start_delay[1];
  assign result_enable = start_delay[LATENCY-2];
  assign done = start_delay[LATENCY-1];

  // CLOCK GATES
  logic operand_clk;
  logic digit_clk;
  logic multiplicand_clk;
  logic array_clk;
  logic product_clk;

  clock_gate u_cg_operand (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .reset     (rst),
    .gated_clk (operand_clk)
  );

  clock_gate u_cg_digit (
    .clk       (clk),
    .enable    (digit_enable),
    .scan_en   (scan_en),
    .reset     (rst),
    .gated_clk (digit_clk)
  );

  clock_gate u_cg_multiplicand (
    .clk       (clk),
    .enable    (start_delay[0]),
    .scan_en   (scan_en),
    .reset     (rst),
    .gated_clk (multiplicand_clk)
  );

  clock_gate u_cg_array (
    .clk       (clk),
    .enable    (array_enable),
    .scan_en   (scan_en),
    .reset     (rst),
    .gated_clk (array_clk)
  );

  clock_gate u_cg_product (
    .clk       (clk),
    .enable    (result_enable),
    .scan_en   (scan_en),
    .reset     (rst),
    .gated_clk (product_clk)
  );

  // OPERAND STAGING
  logic [MULTIPLICAND_BITS-1:0] multiplicand_stage;
  logic [WORD_BITS-1:0]         multiplier_word;

  always_ff @(posedge operand_clk) begin
    multiplicand_stage <= operand_x[MULTIPLICAND_BITS-1:0];
  end

  // Low bits of x for the look-ahead products, from registers of their own so that every
  // bit drives its rows straight from the flop. Each product has one register for its lower
  // rows and one for its upper rows, and the wider product also takes the complement of x.
  logic [LOOKAHEAD_BITS-1:0] low_multiplicand_inverted [2];
  logic [LOOKAHEAD_BITS-1:0] low_multiplicand_true;
  logic [DIGIT_BITS-1:0]     ahead_multiplicand_inverted [2];
  logic [LOOKAHEAD_BITS-1:0] low_multiplicand [2];
  logic [LOOKAHEAD_BITS-1:0] low_multiplicand_complement;
  logic [DIGIT_BITS-1:0]     ahead_multiplicand [2];

  always_ff @(posedge operand_clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      low_multiplicand_inverted[copy] <= ~operand_x[LOOKAHEAD_BITS-1:0];
      ahead_multiplicand_inverted[copy] <= ~operand_x[DIGIT_BITS-1:0];
    end
    low_multiplicand_true <= operand_x[LOOKAHEAD_BITS-1:0];
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_low_multiplicand
    assign low_multiplicand[copy] = ~low_multiplicand_inverted[copy];
    assign ahead_multiplicand[copy] = ~ahead_multiplicand_inverted[copy];
  end

  assign low_multiplicand_complement = ~low_multiplicand_true;

  always_ff @(posedge digit_clk) begin
    if (start) begin
      multiplier_word <= operand_y;
    end else begin
      multiplier_word <= multiplier_word >> DIGIT_BITS;
    end
  end

  // MULTIPLICAND AND ITS TRIPLE
  // The multiplicand is held inverted. The scan flops have only an inverting output, so
  // the partial rows then take x from the flop without an inverter in front of 16 loads.
  logic [MULTIPLICAND_BITS-1:0] multiplicand_inverted;
  logic [WORD_BITS-1:0]         multiplicand_triple;
  logic [WORD_BITS-1:0]         triple_next;
  logic [WORD_BITS-1:0]         multiplicand_single;
  logic [WORD_BITS-1:0]         multiplicand_double;

  always_ff @(posedge multiplicand_clk) begin
    multiplicand_inverted <= ~multiplicand_stage;
    multiplicand_triple <= triple_next;
  end

  assign multiplicand_single = {2'b00, ~multiplicand_inverted};
  assign multiplicand_double = {1'b0, ~multiplicand_inverted, 1'b0};

  // TRIPLE ADDER
  // x + 2x on a sparse tree: a Kogge-Stone tree over groups of four columns gives the carry
  // into each group, and a ripple of three joins inside a group gives its own group terms and
  // the carries of its upper columns. The nets are kept, because synthesis otherwise rebuilds
  // the sum with deeper carry chains, which place slower.
  localparam int TRIPLE_GROUPS = WORD_BITS / 4;
  localparam int TRIPLE_LEVELS = 6;                       // 2^6 groups

  logic [WORD_BITS-1:0]     triple_addend;
  logic [WORD_BITS-1:0]     triple_augend;
  logic [WORD_BITS-1:0]     triple_half;
  logic [WORD_BITS-1:0]     local_generate;              // from the group's first column
  logic [WORD_BITS-1:0]     local_propagate;
  logic [TRIPLE_GROUPS-1:0] group_carry;                 // into each group

  assign triple_augend = {2'b00, multiplicand_stage};
  assign triple_addend = {1'b0, multiplicand_stage, 1'b0};
  assign triple_half = triple_augend ^ triple_addend;

  for (genvar column = 0; column < WORD_BITS; column++) begin : g_triple_column
    (* keep *) logic leaf_generate;
    (* keep *) logic leaf_propagate;

    assign leaf_generate = triple_augend[column] & triple_addend[column];
    assign leaf_propagate = triple_augend[column] | triple_addend[column];

    if (column % 4 == 0) begin : g_group_first
      assign local_generate[column] = leaf_generate;
      assign local_propagate[column] = leaf_propagate;
    end else begin : g_group_rest
      (* keep *) logic join_generate;
      (* keep *) logic join_propagate;

      assign join_generate = leaf_generate | (leaf_propagate & local_generate[column - 1]);
      assign join_propagate = leaf_propagate & local_propagate[column - 1];
      assign local_generate[column] = join_generate;
      assign local_propagate[column] = join_propagate;
    end
  end

  for (genvar level = 0; level < TRIPLE_LEVELS + 1; level++) begin : g_triple_level
    localparam int DISTANCE = (level == 0) ? 0 : 1 << (level - 1);

    logic [TRIPLE_GROUPS-1:0] group_generate;
    logic [TRIPLE_GROUPS-1:0] group_propagate;

    for (genvar group = 0; group < TRIPLE_GROUPS; group++) begin : g_group
      if (level == 0) begin : g_leaf
        assign group_generate[group] = local_generate[4 * group + 3];
        assign group_propagate[group] = local_propagate[4 * group + 3];
      end else if (group >= DISTANCE) begin : g_join
        (* keep *) logic join_generate;
        (* keep *) logic join_propagate;

        assign join_generate = g_triple_level[level - 1].group_generate[group]
                             | (g_triple_level[level - 1].group_propagate[group]
                                & g_triple_level[level - 1].group_generate[group - DISTANCE]);
        assign join_propagate = g_triple_level[level - 1].group_propagate[group]
                              & g_triple_level[level - 1].group_propagate[group - DISTANCE];
        assign group_generate[group] = join_generate;
        assign group_propagate[group] = join_propagate;
      end else begin : g_pass
        assign group_generate[group] = g_triple_level[level - 1].group_generate[group];
        assign group_propagate[group] = g_triple_level[level - 1].group_propagate[group];
      end
    end
  end

  assign group_carry = {g_triple_level[TRIPLE_LEVELS].group_generate[TRIPLE_GROUPS-2:0], 1'b0};

  for (genvar column = 0; column < WORD_BITS; column++) begin : g_triple_sum
    (* keep *) logic sum_bit;

    if (column == 0) begin : g_first
      assign sum_bit = triple_half[column];
    end else if (column % 4 == 0) begin : g_group_first
      assign sum_bit = triple_half[column] ^ group_carry[column / 4];
    end else begin : g_group_rest
      (* keep *) logic carry_bit;

      assign carry_bit = local_generate[column - 1] | (local_propagate[column - 1] & group_carry[column / 4]);
      assign sum_bit = triple_half[column] ^ carry_bit;
    end

    assign triple_next[column] = sum_bit;
  end

  // DIGIT DECODE AND BROADCAST COPIES
  logic [SELECT_BITS-1:0] digit_select;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_decode
    assign digit_select[3 * pair] = multiplier_word[2 * pair] & ~multiplier_word[2 * pair + 1];
    assign digit_select[3 * pair + 1] = ~multiplier_word[2 * pair] & multiplier_word[2 * pair + 1];
    assign digit_select[3 * pair + 2] = multiplier_word[2 * pair] & multiplier_word[2 * pair + 1];
  end

  (* keep *) logic [SELECT_BITS-1:0] digit_copy [DIGIT_COPIES];

  always_ff @(posedge digit_clk) begin
    for (int copy = 0; copy < DIGIT_COPIES; copy++) begin
      digit_copy[copy] <= digit_select;
    end
  end

  // SELECTS AHEAD
  // The look-ahead's low products take their selects from registers, decoded a cycle early
  // from the digit that stage P takes next and from the one after it. A start decodes them
  // from the operand port, because the word register loads in that cycle, and each source is
  // decoded before the choice, so that the late start signal meets only the multiplexer.
  localparam int LOW_ROWS        = PAIRS + 1;
  localparam int BOOTH_BITS      = 3 * PAIRS;
  localparam int LOW_SELECT_BITS = 3 * PAIRS + 1;

  // Radix-4 Booth: one, two and negative for each pair
  function automatic logic [BOOTH_BITS-1:0] booth_select(input logic [DIGIT_BITS-1:0] digit);
    logic [DIGIT_BITS:0]   extended;
    logic [BOOTH_BITS-1:0] select;
    extended = {digit, 1'b0};
    for (int pair = 0; pair < PAIRS; pair++) begin
      select[3 * pair] = extended[2 * pair + 1] ^ extended[2 * pair];
      select[3 * pair + 1] = (extended[2 * pair + 2] & ~extended[2 * pair + 1] & ~extended[2 * pair])
                           | (~extended[2 * pair + 2] & extended[2 * pair + 1] & extended[2 * pair]);
      select[3 * pair + 2] = extended[2 * pair + 2];
    end
    return select;
  endfunction

  // Radix-4 digits of -1 to 2: a pair plus the carry from the pair below is 0, 1 or 2, or
  // 3 or 4 taken as -1 or 0 with a carry up. Per pair the selects are x, 2x and -x, and the
  // carry out of the top pair weights a row of x at column D. A row is then one AND-OR gate.
  function automatic logic [LOW_SELECT_BITS-1:0] signed_select(input logic [DIGIT_BITS-1:0] digit);
    logic                       carry;
    logic [2:0]                 value;
    logic [LOW_SELECT_BITS-1:0] select;
    carry = 1'b0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      value = {1'b0, digit[2 * pair +: 2]} + {2'b00, carry};
      select[3 * pair] = value == 3'd1;
      select[3 * pair + 1] = value == 3'd2;
      select[3 * pair + 2] = value == 3'd3;
      carry = value >= 3'd3;
    end
    select[3 * PAIRS] = carry;
    return select;
  endfunction

  // The selects are held inverted. The wider product has one register for its lower columns
  // and one for its upper columns.
  logic [LOW_SELECT_BITS-1:0] low_select_next;
  logic [BOOTH_BITS-1:0]      ahead_select_next;
  logic [LOW_SELECT_BITS-1:0] low_select_inverted [2];
  logic [LOW_SELECT_BITS-1:0] low_select [2];
  logic [BOOTH_BITS-1:0]      ahead_select_inverted;
  logic [BOOTH_BITS-1:0]      ahead_select;

  assign low_select_next = start ? signed_select(operand_y[DIGIT_BITS-1:0])
                                 : signed_select(multiplier_word[2*DIGIT_BITS-1:DIGIT_BITS]);
  assign ahead_select_next = start ? booth_select(operand_y[2*DIGIT_BITS-1:DIGIT_BITS])
                                   : booth_select(multiplier_word[3*DIGIT_BITS-1:2*DIGIT_BITS]);

  always_ff @(posedge digit_clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      low_select_inverted[copy] <= ~low_select_next;
    end
    ahead_select_inverted <= ~ahead_select_next;
  end

  assign low_select[0] = ~low_select_inverted[0];
  assign low_select[1] = ~low_select_inverted[1];
  assign ahead_select = ~ahead_select_inverted;

  // LOW PRODUCTS AHEAD
  // Low two digits of x times the digit that stage P takes next, and the low digit of x
  // times the digit after it plus the upper digit of the look-ahead constant, both in
  // carry-save. They come a cycle before the look-ahead word that they make.
  localparam logic [LOOKAHEAD_BITS-1:0] LOOKAHEAD_CONSTANT =
      (LOW_TAIL_BITS > 0) ? LOOKAHEAD_BITS'((64'd1 << TAIL_SHIFT) - 64'd1) : {LOOKAHEAD_BITS{1'b1}};
  localparam logic [DIGIT_BITS-1:0] UPPER_CONSTANT = LOOKAHEAD_CONSTANT[LOOKAHEAD_BITS-1:DIGIT_BITS];
  localparam logic [DIGIT_BITS-1:0] LOWER_CONSTANT = LOOKAHEAD_CONSTANT[DIGIT_BITS-1:0];
  localparam logic [DIGIT_BITS-1:0] UPPER_CONSTANT_RAISED = UPPER_CONSTANT + (DIGIT_BITS'(1) << (DIGIT_BITS - 2));

  logic [LOW_ROWS-1:0][LOOKAHEAD_BITS-1:0] low_rows;
  logic [LOOKAHEAD_BITS-1:0]               low_tree_sum;
  logic [LOOKAHEAD_BITS-1:0]               low_tree_carry;
  logic [LOOKAHEAD_BITS-1:0]               low_partial_sum;
  logic [LOOKAHEAD_BITS-1:0]               low_partial_carry;
  logic [LOW_ROWS-1:0][DIGIT_BITS-1:0]     ahead_rows;
  logic [DIGIT_BITS-1:0]                   ahead_tree_sum;
  logic [DIGIT_BITS-1:0]                   ahead_tree_carry;
  logic [DIGIT_BITS-1:0]                   next_low_product [2];   // sum and carry

  // A row of -x holds the complement of x, and its +1 rides in the row above.
  for (genvar row = 0; row < LOW_ROWS; row++) begin : g_low_row
    for (genvar column = 0; column < LOOKAHEAD_BITS; column++) begin : g_column
      localparam int POSITION    = column - 2 * row;
      localparam int ROW_COPY    = (2 * row < LOW_ROWS) ? 0 : 1;    // register of x
      localparam int COLUMN_COPY = (column < DIGIT_BITS) ? 0 : 1;   // register of the selects

      if (row < PAIRS && POSITION == 0) begin : g_first
        assign low_rows[row][column] = (low_select[COLUMN_COPY][3 * row] & low_multiplicand[ROW_COPY][0])
                                     | (low_select[COLUMN_COPY][3 * row + 2] & low_multiplicand_complement[0]);
      end else if (row < PAIRS && POSITION > 0) begin : g_digit_bit
        assign low_rows[row][column] = (low_select[COLUMN_COPY][3 * row] & low_multiplicand[ROW_COPY][POSITION])
                                     | (low_select[COLUMN_COPY][3 * row + 1] & low_multiplicand[ROW_COPY][POSITION - 1])
                                     | (low_select[COLUMN_COPY][3 * row + 2] & low_multiplicand_complement[POSITION]);
      end else if (row == PAIRS && column >= DIGIT_BITS) begin : g_top_bit
        assign low_rows[row][column] =
            low_select[COLUMN_COPY][3 * PAIRS] & low_multiplicand[ROW_COPY][column - DIGIT_BITS];
      end else if (row > 0 && column == 2 * row - 2) begin : g_negative_one
        assign low_rows[row][column] = low_select[COLUMN_COPY][3 * row - 1];
      end else begin : g_zero
        assign low_rows[row][column] = 1'b0;
      end
    end
  end

  carry_save_tree #(
    .OPERANDS (LOW_ROWS),
    .WIDTH    (LOOKAHEAD_BITS)
  ) u_low_tree (
    .operands (low_rows),
    .sum      (low_tree_sum),
    .carry    (low_tree_carry)
  );

  // A negative Booth row is complemented, and its +1 rides in the free low column of the row
  // above. The last row holds the +1 of the last pair and the constant, which fill otherwise
  // empty columns.
  for (genvar row = 0; row < LOW_ROWS; row++) begin : g_ahead_row
    for (genvar column = 0; column < DIGIT_BITS; column++) begin : g_column
      localparam int POSITION = column - 2 * row;
      localparam int ROW_COPY = (2 * row < PAIRS) ? 0 : 1;

      if (row < PAIRS && POSITION == 0) begin : g_first
        assign ahead_rows[row][column] =
            (ahead_select[3 * row] & ahead_multiplicand[ROW_COPY][0]) ^ ahead_select[3 * row + 2];
      end else if (row < PAIRS && POSITION > 0) begin : g_booth_bit
        assign ahead_rows[row][column] =
            ((ahead_select[3 * row] & ahead_multiplicand[ROW_COPY][POSITION])
             | (ahead_select[3 * row + 1] & ahead_multiplicand[ROW_COPY][POSITION - 1]))
          ^ ahead_select[3 * row + 2];
      end else if (row == PAIRS) begin : g_constant
        assign ahead_rows[row][column] = ahead_select[BOOTH_BITS-1] ? UPPER_CONSTANT_RAISED[column] : UPPER_CONSTANT[column];
      end else if (row > 0 && column == 2 * row - 2) begin : g_negative_one
        assign ahead_rows[row][column] = ahead_select[3 * row - 1];
      end else begin : g_zero
        assign ahead_rows[row][column] = 1'b0;
      end
    end
  end

  carry_save_tree #(
    .OPERANDS (LOW_ROWS),
    .WIDTH    (DIGIT_BITS)
  ) u_ahead_tree (
    .operands (ahead_rows),
    .sum      (ahead_tree_sum),
    .carry    (ahead_tree_carry)
  );

  always_ff @(posedge digit_clk) begin
    low_partial_sum <= low_tree_sum;
    low_partial_carry <= low_tree_carry;
    next_low_product[0] <= ahead_tree_sum;
    next_low_product[1] <= ahead_tree_carry;
  end

  // STAGE P
  logic [PAIRS-1:0][PARTIAL_BITS-1:0] partial_rows;
  logic [PARTIAL_BITS-1:0]            partial_tree_sum;
  logic [PARTIAL_BITS-1:0]            partial_tree_carry;
  logic [PARTIAL_BITS-1:0]            partial_sum;
  logic [PARTIAL_BITS-1:0]            partial_carry;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_partial_row
    for (genvar column = 0; column < PARTIAL_BITS; column++) begin : g_column
      localparam int POSITION = column - 2 * pair;
      localparam int COPY = column / DIGIT_COLUMNS;

      if (POSITION >= 0 && POSITION < WORD_BITS) begin : g_bit
        assign partial_rows[pair][column] =
            (digit_copy[COPY][3 * pair] & multiplicand_single[POSITION])
          | (digit_copy[COPY][3 * pair + 1] & multiplicand_double[POSITION])
          | (digit_copy[COPY][3 * pair + 2] & multiplicand_triple[POSITION]);
      end else begin : g_zero
        assign partial_rows[pair][column] = 1'b0;
      end
    end
  end

  carry_save_tree #(
    .OPERANDS (PAIRS),
    .WIDTH    (PARTIAL_BITS)
  ) u_partial_tree (
    .operands (partial_rows),
    .sum      (partial_tree_sum),
    .carry    (partial_tree_carry)
  );

  always_ff @(posedge array_clk) begin
    partial_sum <= partial_tree_sum;
    partial_carry <= partial_tree_carry;
  end

  // QUOTIENT BROADCAST COPIES
  logic [DIGIT_BITS-1:0] quotient_next;

  (* keep *) logic [DIGIT_BITS-1:0] quotient_copy [QUOTIENT_COPIES];

  always_ff @(posedge array_clk) begin
    for (int copy = 0; copy < QUOTIENT_COPIES; copy++) begin
      quotient_copy[copy] <= quotient_next;
    end
  end

  // ACCUMULATOR
  logic [ACC_BITS-1:0] acc_sum;
  logic [ACC_BITS-1:0] acc_carry;
  logic                acc_extra;                         // carry out of the dropped low digit
  logic [ACC_BITS-1:0] acc_sum_masked;
  logic [ACC_BITS-1:0] acc_carry_masked;
  logic                acc_extra_masked;

  // The first step of a product starts from zero while the registers still hold the
  // previous result for the final stage. The mask has copies of its own, because it
  // reaches every accumulator bit in the same cycle as the quotient. The last copy selects
  // the first-step look-ahead.
  (* keep *) logic [MASK_COPIES:0] step_first_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_first_copy <= '0;
    end else begin
      step_first_copy <= {(MASK_COPIES + 1){start_delay[1]}};
    end
  end

  for (genvar column = 0; column < ACC_BITS; column++) begin : g_mask
    assign acc_sum_masked[column] = acc_sum[column] & ~step_first_copy[column / MASK_COLUMNS];
    assign acc_carry_masked[column] = acc_carry[column] & ~step_first_copy[column / MASK_COLUMNS];
  end

  assign acc_extra_masked = acc_extra & ~step_first_copy[MASK_COPIES];

  // STAGE A
  // Row k holds quotient group k times m from column 28 + 4k. The low digit of q rides in
  // row 0 and the accumulator extra bit in row 1, below their first tail column.
  logic [QUOTIENT_ROWS-1:0][STEP_BITS-1:0] quotient_rows;
  logic [QUOTIENT_ROWS+3:0][STEP_BITS-1:0] step_operands;
  logic [STEP_BITS-1:0]                    step_sum;
  logic [STEP_BITS-1:0]                    step_carry;
  logic [ACC_BITS-1:0]                     acc_sum_next;
  logic [ACC_BITS-1:0]                     acc_carry_next;
  logic                                    acc_extra_next;

  for (genvar row = 0; row < QUOTIENT_ROWS; row++) begin : g_quotient_row
    for (genvar column = 0; column < STEP_BITS; column++) begin : g_column
      localparam int POSITION = column - TAIL_SHIFT - QUOTIENT_GROUP * row;
      localparam int COPY = column / QUOTIENT_COLUMNS;

      if (POSITION >= 0 && POSITION < TAIL_BITS) begin : g_tail
        localparam logic [(1 << QUOTIENT_GROUP)-1:0] TABLE = tail_table(POSITION);

        assign quotient_rows[row][column] = TABLE[quotient_copy[COPY][QUOTIENT_GROUP * row +: QUOTIENT_GROUP]];
      end else if (row == 0 && column < DIGIT_BITS) begin : g_digit
        assign quotient_rows[row][column] = quotient_copy[COPY][column];
      end else if (row == 1 && column == 0) begin : g_extra
        assign quotient_rows[row][column] = acc_extra_masked;
      end else begin : g_zero
        assign quotient_rows[row][column] = 1'b0;
      end
    end
  end

  for (genvar row = 0; row < QUOTIENT_ROWS; row++) begin : g_step_operand
    assign step_operands[row] = quotient_rows[row];
  end

  assign step_operands[QUOTIENT_ROWS] = STEP_BITS'(acc_sum_masked);
  assign step_operands[QUOTIENT_ROWS + 1] = STEP_BITS'(acc_carry_masked);
  assign step_operands[QUOTIENT_ROWS + 2] = STEP_BITS'(partial_sum);
  assign step_operands[QUOTIENT_ROWS + 3] = STEP_BITS'(partial_carry);

  carry_save_tree #(
    .OPERANDS (QUOTIENT_ROWS + 4),
    .WIDTH    (STEP_BITS)
  ) u_step_tree (
    .operands (step_operands),
    .sum      (step_sum),
    .carry    (step_carry)
  );

  // The step sum is a multiple of 2^D, so the two low digits add to 0 or 2^D, and they add to
  // 2^D exactly when the low carry digit is not zero. Its bit 0 is always clear. The carry
  // word is taken because it leaves the last adders before the sum.
  assign acc_sum_next = step_sum[STEP_BITS-1:DIGIT_BITS];
  assign acc_carry_next = step_carry[STEP_BITS-1:DIGIT_BITS];
  assign acc_extra_next = |step_carry[DIGIT_BITS-1:1];

  always_ff @(posedge array_clk) begin
    acc_sum <= acc_sum_next;
    acc_carry <= acc_carry_next;
    acc_extra <= acc_extra_next;
  end

  // QUOTIENT LOOK-AHEAD
  // Bits D to 2D-1 of the step sum are the low digit of the next accumulator. The look-ahead
  // word gathers every term that does not depend on the loop: the low two digits of the
  // coming x * digit, the low digit of the one after it shifted up a digit, and a constant.
  // The constant adds 2^D - 1 in place of q, which gives the same carry out of the low digit,
  // and takes 1 off the upper digit so that its complement is the negated sum. At D = 16 the
  // q * m term reaches columns 28 to 31, and there m = -1 (mod 16) makes it the complement of
  // q plus 1, the 1 being folded into the constant as well. The constant's upper digit is
  // added in the next low product's tree, where it fills empty columns.
  logic [LOOKAHEAD_BITS-1:0]      lookahead_word;
  logic [LOOKAHEAD_BITS-1:0]      lookahead_word_next;
  logic [LOOKAHEAD_BITS-1:0]      loop_tail;
  logic [3:0][LOOKAHEAD_BITS-1:0] lookahead_operands;
  logic [LOOKAHEAD_BITS-1:0]      lookahead_sum;
  logic [LOOKAHEAD_BITS-1:0]      lookahead_carry;
  logic [LOOKAHEAD_BITS-1:0]      lookahead_total;
  logic [LOOKAHEAD_BITS-1:0]      opening_total;
  logic [DIGIT_BITS-1:0]          first_total;
  logic [DIGIT_BITS-1:0]          first_quotient;

  assign lookahead_word_next = low_partial_sum + low_partial_carry + {next_low_product[0], LOWER_CONSTANT}
                             + {next_low_product[1], {DIGIT_BITS{1'b0}}};

  always_ff @(posedge array_clk) begin
    lookahead_word <= lookahead_word_next;
  end

  if (LOW_TAIL_BITS > 0) begin : g_low_tail
    assign loop_tail = {~quotient_copy[0][LOW_TAIL_BITS-1:0], {TAIL_SHIFT{1'b0}}};
  end else begin : g_no_low_tail
    assign loop_tail = '0;
  end

  assign lookahead_operands[0] = acc_sum[LOOKAHEAD_BITS-1:0];
  assign lookahead_operands[1] = acc_carry[LOOKAHEAD_BITS-1:0];
  assign lookahead_operands[2] = lookahead_word;
  assign lookahead_operands[3] = loop_tail | LOOKAHEAD_BITS'(acc_extra);

  carry_save_tree #(
    .OPERANDS (4),
    .WIDTH    (LOOKAHEAD_BITS)
  ) u_lookahead_tree (
    .operands (lookahead_operands),
    .sum      (lookahead_sum),
    .carry    (lookahead_carry)
  );

  // The first step starts from a zero accumulator, and the quotient before it is the
  // negated low digit of the first x * digit.
  assign lookahead_total = lookahead_sum + lookahead_carry;
  assign opening_total = lookahead_word + loop_tail;
  assign first_total = low_partial_sum[DIGIT_BITS-1:0] + low_partial_carry[DIGIT_BITS-1:0];
  assign first_quotient = -first_total;

  always_comb begin
    if (lookahead_first) begin
      quotient_next = first_quotient;
    end else if (step_first_copy[MASK_COPIES]) begin
      quotient_next = ~opening_total[LOOKAHEAD_BITS-1:DIGIT_BITS];
    end else begin
      quotient_next = ~lookahead_total[LOOKAHEAD_BITS-1:DIGIT_BITS];
    end
  end

  // FINAL REDUCTION
  logic [WORD_BITS-1:0] product_next;

  final_reduction u_final_reduction (
    .acc_sum      (acc_sum),
    .acc_carry    (acc_carry),
    .acc_extra    (acc_extra),
    .product_next (product_next)
  );

  always_ff @(posedge product_clk) begin
    product <= product_next;
  end

endmodule
