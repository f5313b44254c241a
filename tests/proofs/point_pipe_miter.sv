// The through-bus pipeline beside a changed copy, with its outputs compared where the interface specifies them.
module point_pipe_miter (
  input  logic         fab_clk,
  input  logic         fab_rst,
  input  logic [511:0] point_in_data,
  input  logic         point_in_valid
);

  logic [511:0] data;
  logic         valid;
  logic [511:0] changed_data;
  logic         changed_valid;

  point_pipe u_original (
    .fab_clk         (fab_clk),
    .fab_rst         (fab_rst),
    .scan_en         (1'b0),
    .point_in_data   (point_in_data),
    .point_in_valid  (point_in_valid),
    .point_out_data  (data),
    .point_out_valid (valid)
  );

  point_pipe_mutant u_changed (
    .fab_clk         (fab_clk),
    .fab_rst         (fab_rst),
    .scan_en         (1'b0),
    .point_in_data   (point_in_data),
    .point_in_valid  (point_in_valid),
    .point_out_data  (changed_data),
    .point_out_valid (changed_valid)
  );

  // Both start in a fabric reset, and no point is sent while it lasts, as the interface asks.
  // point_out_data is specified only while point_out_valid is high.
  logic reset_seen = 1'b0;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (fab_rst);
    end
    if (fab_rst) begin
      assume (!point_in_valid);
    end
    if (reset_seen && !fab_rst) begin
      assert (valid == changed_valid);
      assert (!valid || data == changed_data);
    end
  end

endmodule
