// Operand registers, modular add and subtract, and the word for the output queue.
module butterfly
  import torun_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // read registers and other sources
  input  logic [255:0] read_a,
  input  logic [255:0] read_b,
  input  logic [255:0] read_c,
  input  logic [255:0] read_twiddle,
  input  logic [255:0] read_coset,
  input  logic [255:0] job_z,
  input  logic [255:0] product,
  input  logic [3:0]   job_log_n,
  input  logic [7:0]   job_tag,

  // controls
  input  logic         x_load,
  input  logic [SELECT_COPIES-1:0][1:0] x_select,
  input  logic         y_load,
  input  logic [SELECT_COPIES-1:0][1:0] y_select,
  input  logic         a_load,
  input  logic [SELECT_COPIES-1:0][1:0] a_select,
  input  logic         b_load,
  input  logic [SELECT_COPIES-1:0][1:0] b_select,
  input  logic         add_run,
  input  logic [SELECT_COPIES-1:0] out_header,

  // results
  output logic [255:0] operand_x,
  output logic [255:0] operand_y,
  output logic [255:0] sum,
  output logic [255:0] diff,
  output logic [255:0] out_data
);

  // OPERAND MUXES
  // Every column group takes its own copy of each select.
  logic [255:0] x_next;
  logic [255:0] y_next;
  logic [255:0] a_next;
  logic [255:0] b_next;
  (* dont_touch *) logic [255:0] b_raise_next;   // b_next for r - b only

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_operand_group
    localparam int LOW = copy * SELECT_COLUMNS;
    localparam int WIDTH = select_width(copy);

    logic [WIDTH-1:0] x_group;
    logic [WIDTH-1:0] y_group;
    logic [WIDTH-1:0] a_group;
    logic [WIDTH-1:0] b_group;

    always_comb begin
      case (x_select[copy])
        OPERAND_A: x_group = read_a[LOW +: WIDTH];
        OPERAND_B: x_group = read_b[LOW +: WIDTH];
        OPERAND_C: x_group = read_c[LOW +: WIDTH];
        default: x_group = diff[LOW +: WIDTH];
      endcase
    end

    always_comb begin
      case (y_select[copy])
        OPERAND_TWIDDLE: y_group = read_twiddle[LOW +: WIDTH];
        OPERAND_COSET: y_group = read_coset[LOW +: WIDTH];
        OPERAND_Y_B: y_group = read_b[LOW +: WIDTH];
        default: y_group = job_z[LOW +: WIDTH];
      endcase
    end

    always_comb begin
      case (a_select[copy])
        OPERAND_A: a_group = read_a[LOW +: WIDTH];
        OPERAND_B: a_group = read_b[LOW +: WIDTH];
        OPERAND_C: a_group = read_c[LOW +: WIDTH];
        default: a_group = product[LOW +: WIDTH];
      endcase
    end

    always_comb begin
      case (b_select[copy])
        OPERAND_A: b_group = read_a[LOW +: WIDTH];
        OPERAND_B: b_group = read_b[LOW +: WIDTH];
        OPERAND_C: b_group = read_c[LOW +: WIDTH];
        default: b_group = product[LOW +: WIDTH];
      endcase
    end

    assign x_next[LOW +: WIDTH] = x_group;
    assign y_next[LOW +: WIDTH] = y_group;
    assign a_next[LOW +: WIDTH] = a_group;
    assign b_next[LOW +: WIDTH] = b_group;
    assign b_raise_next[LOW +: WIDTH] = b_group;
  end

  // OPERAND REGISTERS
  logic         x_clk;
  logic         y_clk;
  logic         a_clk;
  logic         b_clk;
  logic [255:0] x_register;
  logic [255:0] y_register;
  logic [255:0] a_register;
  logic [255:0] b_register;
  logic [255:0] b_raised_next;
  logic [255:0] b_raised_register;   // r - b, loaded with b

  clock_gate u_cg_operand_x (
    .clk       (clk),
    .enable    (x_load),
    .scan_en   (scan_en),
    .reset     (rst),
    .gated_clk (x_clk)
  );

  clock_gate u_cg_operand_y (
    .clk       (clk),
    .enable    (y_load),
    .scan_en   (scan_en),
    .reset     (rst),
    .gated_clk (y_clk)
  );

  clock_gate u_cg_add_a (
    .clk       (clk),
    .enable    (a_load),
    .scan_en   (scan_en),
    .reset     (rst),
    .gated_clk (a_clk)
  );

  clock_gate u_cg_add_b (
    .clk       (clk),
    .enable    (b_load),
    .scan_en   (scan_en),
    .reset     (rst),
    .gated_clk (b_clk)
  );

  always_ff @(posedge x_clk) begin
    x_register <= x_next;
  end

  always_ff @(posedge y_clk) begin
    y_register <= y_next;
  end

  always_ff @(posedge a_clk) begin
    a_register <= a_next;
  end

  // The add and difference stages would otherwise add three terms, so r - b is formed
  // here, in the cycle that loads b, and both stages take it. The read words come late
  // from the banks, so r - b has a b multiplexer of its own (dont_touch keeps synthesis
  // from merging the two), and that multiplexer drives the tree alone.
  prefix_adder #(
    .WIDTH      (256),
    .OUT_COPIES (1)
  ) u_raise (
    .augend    (MODULUS),
    .addend    (~b_raise_next),
    .carry_in  (1'b1),
    .sum       (b_raised_next),
    .carry_out ()
  );

  always_ff @(posedge b_clk) begin
    b_register <= b_next;
    b_raised_register <= b_raised_next;
  end

  assign operand_x = x_register;
  assign operand_y = y_register;

  // ADD AND SUBTRACT
  // Each result forms the plain and the corrected value side by side and picks one on a
  // carry out of the same trees. The sum is corrected as a - (r - b), so that both stages
  // add two registered words and need no 3:2 row. Because b is below r, r - b does not
  // wrap, and the carry out of a - (r - b) is set exactly when a + b >= r.
  logic [255:0]             sum_plain;
  logic [255:0]             sum_reduced;
  logic [SELECT_COPIES-1:0] reduce;      // a + b >= r, one copy per column group
  logic [255:0]             diff_plain;
  logic [255:0]             diff_raised;
  logic [SELECT_COPIES-1:0] no_borrow;   // a >= b, one copy per column group
  logic [255:0]             sum_next;
  logic [255:0]             diff_next;

  prefix_adder #(
    .WIDTH      (256),
    .OUT_COPIES (1)
  ) u_add (
    .augend    (a_register),
    .addend    (b_register),
    .carry_in  (1'b0),
    .sum       (sum_plain),
    .carry_out ()
  );

  prefix_adder #(
    .WIDTH      (256),
    .OUT_COPIES (SELECT_COPIES)
  ) u_add_reduced (
    .augend    (a_register),
    .addend    (~b_raised_register),
    .carry_in  (1'b1),
    .sum       (sum_reduced),
    .carry_out (reduce)
  );

  prefix_adder #(
    .WIDTH      (256),
    .OUT_COPIES (SELECT_COPIES)
  ) u_subtract (
    .augend    (a_register),
    .addend    (~b_register),
    .carry_in  (1'b1),
    .sum       (diff_plain),
    .carry_out (no_borrow)
  );

  prefix_adder #(
    .WIDTH      (256),
    .OUT_COPIES (1)
  ) u_subtract_raised (
    .augend    (a_register),
    .addend    (b_raised_register),
    .carry_in  (1'b0),
    .sum       (diff_raised),
    .carry_out ()
  );

  for (genvar column = 0; column < 256; column++) begin : g_select
    assign sum_next[column] = reduce[column / SELECT_COLUMNS] ? sum_reduced[column] : sum_plain[column];
    assign diff_next[column] = no_borrow[column / SELECT_COLUMNS] ? diff_plain[column] : diff_raised[column];
  end

  // RESULT REGISTERS
  logic         result_clk;
  logic [255:0] sum_register;
  logic [255:0] diff_register;

  clock_gate u_cg_result (
    .clk       (clk),
    .enable    (add_run),
    .scan_en   (scan_en),
    .reset     (rst),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    sum_register <= sum_next;
    diff_register <= diff_next;
  end

  assign sum = sum_register;
  assign diff = diff_register;

  // OUTPUT WORD
  // The H header is TYPE_H with the job's LOG_N and TAG and bit 255 set, and the x
  // register carries the data words read from A.
  logic [255:0] header_word;

  assign header_word = {1'b1, 231'd0, job_tag, 8'd0, job_log_n, TYPE_H};

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_out_group
    localparam int LOW = copy * SELECT_COLUMNS;
    localparam int WIDTH = select_width(copy);

    assign out_data[LOW +: WIDTH] = out_header[copy] ? header_word[LOW +: WIDTH] : x_register[LOW +: WIDTH];
  end

endmodule
