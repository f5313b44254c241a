// Unit bench for the through-bus stages and the fabric reset.
module point_pipe_tb;

  logic fab_clk = 1'b0;
  always #5 fab_clk = ~fab_clk;

  logic         fab_rst_n;
  logic         fab_rst;
  logic [511:0] point_in_data;
  logic         point_in_valid;
  logic [511:0] point_out_data;
  logic         point_out_valid;

  reset_sync u_fabric_reset (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (1'b0),
    .rst_out   (fab_rst)
  );

  point_pipe u_dut (
    .fab_clk         (fab_clk),
    .fab_rst         (fab_rst),
    .scan_en         (1'b0),
    .point_in_data   (point_in_data),
    .point_in_valid  (point_in_valid),
    .point_out_data  (point_out_data),
    .point_out_valid (point_out_valid)
  );

  int errors = 0;
  int edge_count = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR edge %0d: %s", edge_count, what);
    end
  endtask

  // SCOREBOARD
  // Each point sampled at edge k must be seen at the output at edge k + 2.
  logic [512:0] sent [int];
  int           received;
  bit           started;           // first synchronized reset seen
  int           valid_percent = 60;

  always @(posedge fab_clk) begin
    edge_count = edge_count + 1;
    if (fab_rst) begin
      check(!point_out_valid, "point out in reset");
      started = 1'b1;
    end else if (started && point_out_valid) begin
      if (!sent.exists(edge_count - 2)) begin
        check(1'b0, "point out without a point in two edges before");
      end else begin
        check(sent[edge_count - 2] == {1'b1, point_out_data}, "point data or latency");
        sent.delete(edge_count - 2);
        received++;
      end
    end
    if (point_in_valid) begin
      sent[edge_count] = {1'b1, point_in_data};
    end
  end

  // Inputs change at the falling edge.
  task automatic drive(input int edges, input bit allow);
    for (int i = 0; i < edges; i++) begin
      point_in_valid = allow && ($urandom_range(0, 99) < valid_percent);
      point_in_data  = {16{$urandom()}};
      @(negedge fab_clk);
    end
  endtask

  task automatic fabric_reset(input int low_edges);
    // a point on the last edge before the fall still leaves
    point_in_valid = 1'b1;
    point_in_data  = {16{32'hcafe_0001}};
    @(negedge fab_clk);
    fab_rst_n      = 1'b0;
    point_in_valid = 1'b0;
    @(negedge fab_clk);
    check(point_out_valid, "point sent before the fall leaves");
    @(negedge fab_clk);
    check(!point_out_valid, "valid low once reset asserts");
    sent.delete();
    repeat (low_edges - 2) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    // quiet for three edges after the rise, then a point at the fourth
    repeat (3) @(negedge fab_clk);
    point_in_valid = 1'b1;
    point_in_data  = {16{32'h5eed_0004}};
    @(negedge fab_clk);
    point_in_valid = 1'b0;
    @(negedge fab_clk);
    check(point_out_valid && point_out_data == {16{32'h5eed_0004}}, "first point after reset");
  endtask

  initial begin
    fab_rst_n      = 1'b0;
    point_in_valid = 1'b0;
    point_in_data  = '0;
    repeat (5) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (3) @(negedge fab_clk);

    drive(200, 1'b1);
    valid_percent = 100;
    drive(50, 1'b1);
    fabric_reset(4);
    valid_percent = 50;
    drive(100, 1'b1);
    fabric_reset(9);
    drive(100, 1'b1);
    drive(3, 1'b0);
    check(sent.size() == 0, "points lost");
    check(received > 200, "too few points");

    if (errors == 0) begin
      $display("BENCH PASS point_pipe (%0d points)", received);
    end else begin
      $display("BENCH FAIL point_pipe: %0d errors", errors);
      $error("point_pipe bench failed");
    end
    $finish;
  end

endmodule
