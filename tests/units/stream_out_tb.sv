// Unit bench for the outbound stream FIFO and status path.
module stream_out_tb;
  import torun_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst;
  logic         out_push;
  logic [255:0] out_data;
  logic         out_last;
  logic [2:0]   out_free;
  logic         status_valid;
  logic [255:0] status_word;
  logic         status_taken;
  logic         job_done;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;

  stream_out u_dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .out_push      (out_push),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_free      (out_free),
    .status_valid  (status_valid),
    .status_word   (status_word),
    .status_taken  (status_taken),
    .job_done      (job_done),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  int errors = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // PORT MONITOR
  logic [256:0] expected [$];      // {last, data} in port order
  int           done_count;
  int           last_h_cycle;
  int           ready_percent = 50;
  int           port_words;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst && m_axis_tvalid && m_axis_tready) begin
      port_words++;
      if (expected.size() == 0) begin
        check(1'b0, $sformatf("unexpected word %h", m_axis_tdata));
      end else begin
        check(expected[0] == {m_axis_tlast, m_axis_tdata},
              $sformatf("word %h last %b, expected %h", m_axis_tdata, m_axis_tlast, expected[0]));
        void'(expected.pop_front());
      end
      if (m_axis_tlast && m_axis_tdata[3:0] != TYPE_STATUS) begin
        last_h_cycle = cycle;
      end
    end
    if (!rst && job_done) begin
      done_count++;
      check(cycle == last_h_cycle + 1, "job_done one cycle after the last H word");
    end
  end

  always @(negedge clk) begin
    m_axis_tready <= ($urandom_range(0, 99) < ready_percent);
  end

  // SCHEDULER SIDE
  // H packet of count words after its header, pushed only into free entries.
  task automatic push_h(input int count, input int seed, input logic [7:0] tag = 8'h00);
    logic [255:0] word;
    for (int i = 0; i <= count; i++) begin
      word = (i == 0) ? {1'b1, 231'd0, tag, 8'd0, 4'd6, TYPE_H} : 256'(seed * 4096 + i);
      while (out_free == 3'd0 || $urandom_range(0, 3) == 0) begin
        @(negedge clk);
      end
      out_push = 1'b1;
      out_data = word;
      out_last = (i == count);
      expected.push_back({i == count, word});
      @(negedge clk);
      out_push = 1'b0;
    end
  endtask

  task automatic send_status(input logic [3:0] code);
    status_word  = {1'b1, 239'd0, 4'd2, code, 4'd0, TYPE_STATUS};
    status_valid = 1'b1;
    expected.push_back({1'b1, status_word});
    #1;
    while (!status_taken) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    status_valid = 1'b0;
  endtask

  task automatic drain(input string what);
    int wait_cycles;
    wait_cycles = 0;
    while (expected.size() != 0 && wait_cycles < 5000) begin
      @(negedge clk);
      wait_cycles++;
    end
    repeat (4) @(negedge clk);
    check(expected.size() == 0, {what, ": words not sent"});
    check(!m_axis_tvalid, {what, ": valid after drain"});
    check(out_free == 3'd4, {what, ": FIFO not empty"});
  endtask

  // TESTS
  initial begin
    rst          = 1'b1;
    out_push     = 1'b0;
    out_data     = '0;
    out_last     = 1'b0;
    status_valid = 1'b0;
    status_word  = '0;
    repeat (4) @(negedge clk);
    check(!m_axis_tvalid && out_free == 3'd4, "idle in reset");
    rst = 1'b0;

    // H packets at several ready rates
    ready_percent = 100;
    push_h(64, 1);
    drain("H at full rate");
    check(done_count == 1, "one job_done");
    ready_percent = 30;
    push_h(64, 2);
    drain("H at 30 percent");
    check(done_count == 2, "second job_done");

    // statuses, alone and ahead of an H packet under back-pressure
    send_status(STATUS_BAD_HEADER);
    send_status(STATUS_REFUSED);
    drain("two statuses");
    check(done_count == 2, "status gave job_done");
    ready_percent = 0;
    send_status(STATUS_NO_JOB);
    fork
      push_h(16, 3);
    join_none
    repeat (30) @(negedge clk);
    check(m_axis_tvalid && m_axis_tdata[3:0] == TYPE_STATUS, "status held at the port");
    check(out_free == 3'd0, "FIFO full behind the status");
    ready_percent = 60;
    wait fork;
    drain("status then H");
    check(done_count == 3, "job_done after status then H");

    // reset with the FIFO full and ready low
    ready_percent = 0;
    fork
      push_h(16, 4);
    join_none
    repeat (20) @(negedge clk);
    rst = 1'b1;
    #1;
    check(!m_axis_tvalid, "valid low in the first reset cycle");
    disable fork;
    out_push = 1'b0;
    expected.delete();
    repeat (3) @(negedge clk);
    check(!m_axis_tvalid && out_free == 3'd4, "FIFO empty in reset");
    rst = 1'b0;
    ready_percent = 100;
    repeat (4) @(negedge clk);
    check(port_words == 64 + 1 + 64 + 1 + 2 + 1 + 17, "words after reset");

    // reset in the middle of an H packet at full rate, then a whole packet
    fork
      push_h(64, 5);
    join_none
    repeat (25) @(negedge clk);
    rst = 1'b1;
    disable fork;
    out_push = 1'b0;
    expected.delete();
    repeat (3) @(negedge clk);
    rst = 1'b0;
    check(done_count == 3, "job_done from a dropped packet");
    // the first cycle after reset takes a push
    push_h(8, 6);
    ready_percent = 70;
    drain("H after reset");
    check(done_count == 4, "job_done after reset");

    // JOB TAG
    // A REFUSED word keeps its tag in the output register while the status input moves on to
    // the next job's tag, and an H header passes its tag through.
    ready_percent = 0;
    repeat (2) @(negedge clk);
    status_word  = {1'b1, 231'd0, 8'h96, 4'd1, STATUS_REFUSED, 4'd6, TYPE_STATUS};
    status_valid = 1'b1;
    expected.push_back({1'b1, status_word});
    #1;
    while (!status_taken) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    status_valid = 1'b0;
    status_word  = {1'b1, 231'd0, 8'h69, 4'd1, STATUS_REFUSED, 4'd6, TYPE_STATUS};
    fork
      push_h(8, 7, 8'h69);
    join_none
    repeat (30) @(negedge clk);
    check(m_axis_tvalid && m_axis_tdata[23:16] == 8'h96, "REFUSED word held with its own tag");
    ready_percent = 60;
    wait fork;
    drain("REFUSED word, then a tagged H");
    check(done_count == 5, "job_done after the tagged H");

    if (errors == 0) begin
      $display("BENCH PASS stream_out");
    end else begin
      $display("BENCH FAIL stream_out: %0d errors", errors);
      $error("stream_out bench failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL stream_out: timeout");
    $error("timeout");
    $finish;
  end

endmodule
