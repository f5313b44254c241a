// Tree of 3:2 compressor rows that reduces a set of words to a sum and a carry word.
module carry_save_tree #(
  parameter int OPERANDS = 3,
  parameter int WIDTH    = 8
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operands,
  output logic [WIDTH-1:0]               sum,
  output logic [WIDTH-1:0]               carry
);

  // Words left after a given number of levels
  function automatic int words_after(input int levels);
    int count;
    count = OPERANDS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = OPERANDS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // The carry out of the top column is dropped, so sum plus carry is exact modulo 2^WIDTH.
  // Callers that need the whole sum size WIDTH so that it fits.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int INPUTS = words_after(level);

    logic [WIDTH-1:0] words [INPUTS];

    if (level == 0) begin : g_input
      for (genvar index = 0; index < OPERANDS; index++) begin : g_word
        assign words[index] = operands[index];
      end
    end else begin : g_compress
      localparam int PREVIOUS = words_after(level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;

        assign a = g_level[level - 1].words[3 * group];
        assign b = g_level[level - 1].words[3 * group + 1];
        assign c = g_level[level - 1].words[3 * group + 2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign words[2 * group] = a ^ b ^ c;
        assign words[2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_pass
        assign words[2 * GROUPS + rest] = g_level[level - 1].words[3 * GROUPS + rest];
      end
    end
  end

  // RESULT
  if (OPERANDS == 1) begin : g_single
    assign sum = g_level[LEVELS].words[0];
    assign carry = '0;
  end else begin : g_pair
    assign sum = g_level[LEVELS].words[0];
    assign carry = g_level[LEVELS].words[1];
  end

endmodule
