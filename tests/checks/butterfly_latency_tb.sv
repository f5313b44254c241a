// Measures the butterfly latency of a 64-point job from bank read enables to write enables.
module butterfly_latency_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import torun_pkg::*;

  localparam int CORE_PERIOD = 741;
  localparam int FABRIC_PERIOD = 1000;
  localparam int FILE_WORDS = 8192;
  localparam int LOG_N = 6;
  localparam int POINTS = 1 << LOG_N;
  localparam int HALF = POINTS / 2;
  localparam int LIMIT = 3 * SLOT_CYCLES + 12;
  localparam int WATCH_CYCLES = 40000;

  logic         clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [511:0] point_out_data;
  logic         point_out_valid;
  logic [15:0]  scan_out;

  torun_ntt dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (1'b1),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .point_in_data   ('0),
    .point_in_valid  (1'b0),
    .point_out_data  (point_out_data),
    .point_out_valid (point_out_valid),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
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

  // BANK A ACCESSES
  // Read and write enables at the four macro pins of bank A, with the element they address
  logic [3:0]       macro_enable;
  logic [3:0]       macro_write;
  logic [3:0][7:0]  macro_row;

  for (genvar m = 0; m < 4; m++) begin : g_probe
    assign macro_enable[m] = dut.u_bank_array.g_poly[0].g_macro[m].u_sram.chip_enable;
    assign macro_write[m] = dut.u_bank_array.g_poly[0].g_macro[m].u_sram.write_enable;
    assign macro_row[m] = dut.u_bank_array.g_poly[0].g_macro[m].u_sram.address;
  end

  // FIRST STAGE
  // The first stage of the inverse pass pairs elements j and j + n/2. Each butterfly is timed
  // from the first read of its two elements to the last write of its two results.
  int cycle = 0;
  int started = -1;
  int read_cycle [POINTS];
  int write_cycle [POINTS];
  int writes_seen = 0;

  initial begin
    for (int element = 0; element < POINTS; element++) begin
      read_cycle[element] = -1;
      write_cycle[element] = -1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.job_start === 1'b1 && started < 0) begin
      started <= cycle;
    end
    if (started >= 0) begin
      for (int m = 0; m < 4; m++) begin
        if (macro_enable[m] === 1'b1) begin
          int element;
          element = m * 256 + int'(macro_row[m]);
          if (element >= POINTS) begin
            $display("ERROR access to element %0d of a %0d-point job", element, POINTS);
          end else if (macro_write[m] === 1'b0 && read_cycle[element] < 0) begin
            read_cycle[element] = cycle;
          end else if (macro_write[m] === 1'b1 && read_cycle[element] >= 0 && write_cycle[element] < 0) begin
            write_cycle[element] = cycle;
            writes_seen++;
          end
        end
      end
    end
  end

  // STIMULUS
  logic [259:0] file_words [FILE_WORDS];
  string        case_file;

  initial begin
    int longest;
    int shortest;
    int count;

    if (!$value$plusargs("case=%s", case_file)) begin
      $fatal(1, "no +case");
    end
    for (int i = 0; i < FILE_WORDS; i++) begin
      file_words[i] = '0;
    end
    $readmemh(case_file, file_words);

    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (4) @(posedge clk);

    count = 0;
    while (!file_words[count][259] && count < FILE_WORDS) begin
      @(negedge clk);
      s_axis_tdata = file_words[count][255:0];
      s_axis_tlast = file_words[count][256];
      s_axis_tvalid = 1'b1;
      @(posedge clk);
      while (s_axis_tready !== 1'b1) begin
        @(posedge clk);
      end
      count++;
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    $display("SENT %0d words", count);

    while (writes_seen < POINTS && cycle < WATCH_CYCLES) begin
      @(posedge clk);
    end

    longest = -1;
    shortest = 1 << 30;
    for (int j = 0; j < HALF; j++) begin
      int first_read;
      int last_write;
      if (read_cycle[j] < 0 || read_cycle[j + HALF] < 0 || write_cycle[j] < 0 || write_cycle[j + HALF] < 0) begin
        $display("BUTTERFLY %0d incomplete", j);
        continue;
      end
      first_read = read_cycle[j] < read_cycle[j + HALF] ? read_cycle[j] : read_cycle[j + HALF];
      last_write = write_cycle[j] > write_cycle[j + HALF] ? write_cycle[j] : write_cycle[j + HALF];
      if (last_write - first_read > longest) begin
        longest = last_write - first_read;
      end
      if (last_write - first_read < shortest) begin
        shortest = last_write - first_read;
      end
      if (j < 2) begin
        $display("BUTTERFLY %0d: read %0d and %0d, write %0d and %0d (cycles after job start)", j,
                 read_cycle[j] - started, read_cycle[j + HALF] - started,
                 write_cycle[j] - started, write_cycle[j + HALF] - started);
      end
    end
    $display("LATENCY longest %0d shortest %0d package %0d limit %0d butterflies %0d", longest, shortest,
             BFLY_LATENCY, LIMIT, writes_seen / 2);
    $finish;
  end

endmodule
