// Two-stage register pipeline of the fabric point stream through the block.
module point_pipe (
  input  logic         fab_clk,
  input  logic         fab_rst,          // synchronized fabric reset, active high
  input  logic         scan_en,
  input  logic [511:0] point_in_data,
  input  logic         point_in_valid,
  output logic [511:0] point_out_data,
  output logic         point_out_valid
);

  // Both stages of each half of the bus sit in the middle channel of its macro row.
  logic [511:0] stage1_data;
  logic         stage1_valid;
  logic [511:0] stage2_data;
  logic         stage2_valid;

  // VALID STAGES
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= point_in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // DATA STAGES
  // Each stage is clocked only when a valid point enters it. Each stage has a gate for each
  // group of 32 bits, so that every gate stands among its own flops at the leaves of the tree
  // and its clock comes nearly as late as theirs. A single gate of stage 1 near the root left
  // the enable from the west pins about 100 ps short of the 500 ps budget in release 1.0, and a
  // single gate of stage 2 drove a tree through both middle channels with 64 ps edges.
  localparam int GROUP_BITS = 32;
  localparam int GROUPS     = 512 / GROUP_BITS;

  for (genvar group = 0; group < GROUPS; group++) begin : g_stage1
    logic group_clk;

    clock_gate u_cg_stage1 (
      .clk       (fab_clk),
      .enable    (point_in_valid),
      .scan_en   (scan_en),
      .reset     (fab_rst),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      stage1_data[group * GROUP_BITS +: GROUP_BITS] <= point_in_data[group * GROUP_BITS +: GROUP_BITS];
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_stage2
    logic group_clk;

    clock_gate u_cg_stage2 (
      .clk       (fab_clk),
      .enable    (stage1_valid),
      .scan_en   (scan_en),
      .reset     (fab_rst),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      stage2_data[group * GROUP_BITS +: GROUP_BITS] <= stage1_data[group * GROUP_BITS +: GROUP_BITS];
    end
  end

  // OUTPUTS
  assign point_out_data  = stage2_data;
  assign point_out_valid = stage2_valid & ~fab_rst;

endmodule
