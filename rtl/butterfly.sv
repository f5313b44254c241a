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

  // The difference stage would otherwise add three terms, so r - b is formed
  // here, in the cycle that loads b, and the stage adds a to it.
  assign b_raised_next = MODULUS - b_next;

  always_ff @(posedge b_clk) begin
    b_register <= b_next;
    b_raised_register <= b_raised_next;
  end

  assign operand_x = x_register;
  assign operand_y = y_register;

  // ADD AND SUBTRACT
  // Each result forms the plain and the corrected value side by side and
  // picks one on a sign, so a stage holds one carry chain. Inputs are below
  // r, so a + b and a + (r - b) stay below 2^255.
  logic [255:0] sum_plain;
  logic [256:0] sum_reduced;
  logic [256:0] diff_plain;
  logic [255:0] diff_raised;
  logic [255:0] sum_next;
  logic [255:0] diff_next;

  assign sum_plain = a_register + b_register;
  assign sum_reduced = {1'b0, a_register} + {1'b0, b_register} - {1'b0, MODULUS};
  assign diff_plain = {1'b0, a_register} - {1'b0, b_register};
  assign diff_raised = a_register + b_raised_register;
  assign sum_next = sum_reduced[256] ? sum_plain : sum_reduced[255:0];
  assign diff_next = diff_plain[256] ? diff_raised : diff_plain[255:0];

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
