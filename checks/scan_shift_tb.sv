// Shifts random bits through every scan chain of the layout netlist and compares each output.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime HALF_PERIOD = 2ns;                  // 250 MHz on both clocks
  localparam int MARGIN = 64;

  logic               clk = 1'b0;
  logic               fab_clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;
  logic               s_axis_tready;
  logic [255:0]       m_axis_tdata;
  logic               m_axis_tvalid;
  logic               m_axis_tlast;
  logic [511:0]       point_out_data;
  logic               point_out_valid;

  torun_ntt dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .s_axis_tdata    (256'd0),
    .s_axis_tvalid   (1'b0),
    .s_axis_tlast    (1'b0),
    .s_axis_tready   (s_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (1'b0),
    .fab_clk         (fab_clk),
    .fab_rst_n       (1'b1),
    .point_in_data   (512'd0),
    .point_in_valid  (1'b0),
    .point_out_data  (point_out_data),
    .point_out_valid (point_out_valid),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CLOCKS
  // One tester clock drives both domains in shift mode, so the edges are in phase.
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) fab_clk = ~fab_clk;

  // CHAIN LENGTHS
  int lengths [CHAINS];
  int longest;
  int total_cycles;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $fatal(1, "no +length%0d", chain);
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    total_cycles = 3 * longest + MARGIN;
  end

  // SHIFT AND COMPARE
  // Bits go in and are sampled on the falling edge. The bit applied at falling edge n is taken
  // at the next rising edge and reaches scan_out after the chain's L-th rising edge, so it is
  // seen at falling edge n + L. Every SDFH link inverts, so an odd chain returns the complement.
  // The first pass of the longest chain only flushes the unknown start state.
  logic [CHAINS-1:0] applied [$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int flipped [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      flipped[chain] = 0;
    end
    @(negedge clk);
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int delay;
        logic expected;
        delay = lengths[chain];
        if (cycle >= delay) begin
          expected = applied[cycle - delay][chain] ^ logic'(delay % 2);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
          if (scan_out[chain] === ~expected) begin
            flipped[chain]++;
          end
        end
      end
      scan_in = CHAINS'($urandom);
      applied.push_back(scan_in);
      @(negedge clk);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d inverted %0d compared %0d mismatches %0d complemented %0d",
               chain, lengths[chain], lengths[chain] % 2, compared[chain], mismatches[chain], flipped[chain]);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
