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
  logic         stage2_clk;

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
  // Stage 1 takes the bus in every cycle. Gating it on point_in_valid put a port input, after
  // 180 um of wire from the west pins, on a clock gate enable whose clock runs early, and that
  // path missed the 500 ps budget by about 100 ps. Stage 2 is clocked only when a valid point
  // enters it, so point_out_data still changes only with a new point.
  always_ff @(posedge fab_clk) begin
    stage1_data <= point_in_data;
  end

  clock_gate u_cg_stage2 (
    .clk       (fab_clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .reset     (fab_rst),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  // OUTPUTS
  assign point_out_data  = stage2_data;
  assign point_out_valid = stage2_valid & ~fab_rst;

endmodule
