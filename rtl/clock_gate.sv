// Clock gate around the library ICG cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic reset,
  output logic gated_clk
);

  // The clock runs while reset is asserted, so a gated register takes its synchronous
  // reset even when its own enable is low.
  logic clock_enable;

  assign clock_enable = enable | reset;

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (clock_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
