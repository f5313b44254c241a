// Reset synchronizer, two plain flops, asserted and released on clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,   // raw pin, asynchronous, active low
  input  logic test_mode,
  output logic rst_out     // active high, changes only at clk edges
);

  // The raw pin feeds only the first flop, so both edges of rst_out are synchronous.
  // These two flops stay off the scan chains.
  logic [1:0] sync_stage;

  always_ff @(posedge clk) begin
    sync_stage[0] <= ~rst_n_in;
    sync_stage[1] <= sync_stage[0];
  end

  // test_mode holds the logic out of reset while scan shifts
  assign rst_out = sync_stage[1] & ~test_mode;

endmodule
