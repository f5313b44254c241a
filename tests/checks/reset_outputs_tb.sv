// Four-state check that no control output of the block is unknown once its reset has taken hold.
module reset_outputs_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_PERIOD = 741;
  localparam int FABRIC_PERIOD = 1000;
  localparam int RESET_CYCLES = 4;                        // minimum length of either reset
  localparam int SYNC_EDGES = 2;
  localparam int AFTER_CYCLES = 64;

  logic         clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [511:0] point_out_data;
  logic         point_out_valid;
  logic [15:0]  scan_out;

  // Data inputs stay unknown, so no control output may depend on them while every enable is low.
  torun_ntt dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axis_tdata    ('x),
    .s_axis_tvalid   (1'b0),
    .s_axis_tlast    ('x),
    .s_axis_tready   (s_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (1'b0),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .point_in_data   ('x),
    .point_in_valid  (1'b0),
    .point_out_data  (point_out_data),
    .point_out_valid (point_out_valid),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('x),
    .scan_out        (scan_out)
  );

  always begin
    #(CORE_PERIOD / 2) clk = 1'b1;
    #(CORE_PERIOD - CORE_PERIOD / 2) clk = 1'b0;
  end

  always begin
    #(FABRIC_PERIOD / 2) fab_clk = 1'b1;
    #(FABRIC_PERIOD / 2) fab_clk = 1'b0;
  end

  // RESET
  // Both resets go low together from an unknown state and are held for their minimum length.
  // A run with +skip_reset shows that the check sees unknown outputs.
  bit skip_reset;
  bit core_held = 1'b0;
  bit fabric_held = 1'b0;
  int core_edges = 0;
  int fabric_edges = 0;

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (!skip_reset) begin
      rst_n = 1'b0;
      fab_rst_n = 1'b0;
    end
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge fab_clk);
        fab_rst_n = 1'b1;
      end
    join
  end

  // From the edge on which the synchronized reset asserts, outputs are sampled mid-cycle.
  always @(posedge clk) begin
    core_edges <= core_edges + 1;
    if (core_edges == SYNC_EDGES) begin
      core_held <= 1'b1;
    end
  end

  always @(posedge fab_clk) begin
    fabric_edges <= fabric_edges + 1;
    if (fabric_edges == SYNC_EDGES) begin
      fabric_held <= 1'b1;
    end
  end

  // CHECKS
  int core_samples = 0;
  int fabric_samples = 0;
  int unknown = 0;

  always @(negedge clk) begin
    if (core_held) begin
      core_samples++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out})) begin
        unknown++;
        if (unknown <= 10) begin
          $display("UNKNOWN at %0t: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b scan_out %b",
                   $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out);
        end
      end
    end
  end

  always @(negedge fab_clk) begin
    if (fabric_held) begin
      fabric_samples++;
      if ($isunknown(point_out_valid)) begin
        unknown++;
        if (unknown <= 10) begin
          $display("UNKNOWN at %0t: point_out_valid %b", $time, point_out_valid);
        end
      end
    end
  end

  initial begin
    repeat (RESET_CYCLES + AFTER_CYCLES) @(posedge clk);
    $display("SAMPLES core %0d fabric %0d unknown %0d", core_samples, fabric_samples, unknown);
    if (unknown == 0 && core_samples > AFTER_CYCLES && fabric_samples > AFTER_CYCLES / 2) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
