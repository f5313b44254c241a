// Unit bench for the reset synchronizer, clock gate and SRAM wrapper.
module wrappers_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  int errors = 0;

  // RESET SYNCHRONIZER
  logic rst_n_in;
  logic test_mode;
  logic rst_out;

  reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_out   (rst_out)
  );

  // CLOCK GATE
  logic enable;
  logic scan_en;
  logic gate_reset;
  logic gated_clk;
  int   gated_edges = 0;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .reset     (gate_reset),
    .gated_clk (gated_clk)
  );

  always @(posedge gated_clk) gated_edges++;

  // SRAM
  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [255:0] write_data;
  logic [255:0] read_data;

  sram_256x256 u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t %s", $time, what);
    end
  endtask

  // Inputs change on the falling edge, so every check reads settled values.
  initial begin
    rst_n_in     = 1'b1;
    test_mode    = 1'b0;
    enable       = 1'b0;
    scan_en      = 1'b0;
    gate_reset   = 1'b0;
    chip_enable  = 1'b0;
    write_enable = 1'b0;
    address      = '0;
    write_data   = '0;
    repeat (3) @(negedge clk);
    check(rst_out == 1'b0, "reset idle");

    // assertion takes two edges
    rst_n_in = 1'b0;
    @(negedge clk);
    check(rst_out == 1'b0, "reset after one edge");
    @(negedge clk);
    check(rst_out == 1'b1, "reset after two edges");
    test_mode = 1'b1;
    #1;
    check(rst_out == 1'b0, "test_mode overrides reset");
    test_mode = 1'b0;
    #1;
    rst_n_in = 1'b1;
    @(negedge clk);
    check(rst_out == 1'b1, "release after one edge");
    @(negedge clk);
    check(rst_out == 1'b0, "release after two edges");

    // gate: enable, reset and scan_en each open it
    gated_edges = 0;
    repeat (4) @(negedge clk);
    check(gated_edges == 0, "gate closed");
    enable = 1'b1;
    repeat (3) @(negedge clk);
    enable = 1'b0;
    check(gated_edges == 3, "gate enabled three edges");
    gate_reset = 1'b1;
    repeat (2) @(negedge clk);
    gate_reset = 1'b0;
    check(gated_edges == 5, "gate open in reset");
    scan_en = 1'b1;
    repeat (2) @(negedge clk);
    scan_en = 1'b0;
    check(gated_edges == 7, "gate open in scan shift");
    repeat (2) @(negedge clk);
    check(gated_edges == 7, "gate closed again");

    // plain write, read latency one, old word on write
    chip_enable  = 1'b1;
    write_enable = 1'b1;
    address      = 8'd17;
    write_data   = {8{32'h1234_5678}};
    @(negedge clk);
    address    = 8'd200;
    write_data = {8{32'hffff_0000}};
    @(negedge clk);
    address    = 8'd17;
    write_data = {8{32'h0000_0001}};
    @(negedge clk);
    check(read_data == {8{32'h1234_5678}}, "write returns old word");
    write_enable = 1'b0;
    @(negedge clk);
    check(read_data == {8{32'h0000_0001}}, "plain write, no OR");
    address = 8'd200;
    @(negedge clk);
    check(read_data == {8{32'hffff_0000}}, "read second address");
    chip_enable = 1'b0;
    @(negedge clk);

    if (errors == 0) begin
      $display("BENCH PASS wrappers");
    end else begin
      $display("BENCH FAIL wrappers: %0d errors", errors);
      $error("wrappers bench failed");
    end
    $finish;
  end

endmodule
