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

  // Stage 1 is placed at the west edge and stage 2 at the east edge.
  logic [511:0] stage1_data;
  logic         stage1_valid;
  logic [511:0] stage2_data;
  logic         stage2_valid;
  logic         stage1_clk;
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
  // Each data stage is clocked only when a valid point enters it.
  clock_gate u_cg_stage1 (
    .clk       (fab_clk),
    .enable    (point_in_valid),
    .scan_en   (scan_en),
    .reset     (fab_rst),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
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
