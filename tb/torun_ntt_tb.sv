module torun_ntt_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import torun_pkg::*;

  // SIZES AND LIMITS
  localparam int FILE_WORDS   = 8192;
  localparam int RESET_CYCLES = 4;        // minimum low time of either reset pin
  localparam int QUIET_EDGES  = 3;        // fab_clk edges after fab_rst_n rises with point_in_valid low
  localparam int JOB64_BOUND  = 1472 * WORD_BITS / DIGIT_BITS + 6000;

  localparam int MARK_NONE       = 0;
  localparam int MARK_LIVE_RESET = 1;     // core reset falls while this word is presented

  localparam int MODE_HOLD = 0;           // reset with the stream idle, as the vector files describe
  localparam int MODE_LIVE = 1;           // reset while the source goes on presenting words

  localparam int PARSE_HEADER  = 0;
  localparam int PARSE_BODY    = 1;
  localparam int PARSE_DISCARD = 2;

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic [3:0]   mark;
  } stream_word_t;

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic [15:0]  line;                   // line of the vector file
  } expected_word_t;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         fab_clk;
  logic         fab_rst_n;
  logic [511:0] point_in_data;
  logic         point_in_valid;
  logic [511:0] point_out_data;
  logic         point_out_valid;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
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
    .m_axis_tready   (m_axis_tready),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .point_in_data   (point_in_data),
    .point_in_valid  (point_in_valid),
    .point_out_data  (point_out_data),
    .point_out_valid (point_out_valid),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RUN SETTINGS
  string       test_name;
  string       case_dir;     // folder of the vector files, tests/cases/ unless +cases= names another
  int          seed;
  int          max_errors;
  int          verbose;
  int          clk_period_ps;
  int          fab_period_ps;
  int          fab_start_ps;
  int unsigned watchdog_cycles;
  int          error_count;
  bit          run_over;

  // CORE DOMAIN STATE
  int unsigned  core_cycle;
  bit           out_stalled;
  logic [255:0] out_stalled_data;
  logic         out_stalled_last;
  bit           core_was_reset;
  bit           tlast_taken_before;  // a tlast word was taken at the edge before
  int unsigned  h_end_cycle;         // cycle whose edge took the last word of an H packet
  int unsigned  release_cycle;
  bit           release_access;
  int unsigned  core_resets;
  int unsigned  release_accesses;
  int unsigned  lost_inbound;
  logic         last_in_tlast;
  int unsigned  taken_at_release [2];     // first-cycle words taken at E3' and at E4'
  int unsigned  out_stall_cycles;
  int unsigned  in_gap_cycles;

  // CLOCKS
  bit clocks_on = 1'b0;            // set before any process runs, even from a random start

  initial begin
    clk = 1'b0;
    wait (clocks_on);
    forever begin
      #((clk_period_ps - clk_period_ps / 2) * 1ps);
      clk = 1'b1;
      #((clk_period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    fab_clk = 1'b0;
    wait (clocks_on);
    #(fab_start_ps * 1ps);
    forever begin
      fab_clk = 1'b1;
      #((fab_period_ps / 2) * 1ps);
      fab_clk = 1'b0;
      #((fab_period_ps - fab_period_ps / 2) * 1ps);
    end
  end

  // ERRORS AND END OF RUN
  // Repeats of one kind of error are counted and shown three times, so a run with a raised
  // +max_errors shows every kind of fault it meets.
  int error_kinds [string];

  function automatic void fail(string message, string kind = "");
    if (run_over) begin
      return;
    end
    if (kind == "") begin
      kind = message;
    end
    if (!error_kinds.exists(kind)) begin
      error_kinds[kind] = 0;
    end
    error_kinds[kind]++;
    if (error_kinds[kind] > 3) begin
      return;
    end
    if (error_kinds[kind] == 1) begin
      error_count++;
    end
    $display("ERROR at %0.3f ns, clk cycle %0d: %s", $realtime / 1ns, core_cycle, message);
    if (error_count >= max_errors) begin
      run_over = 1'b1;
      $display("BENCH FAIL test=%s seed=%0d, %0d errors", test_name, seed, error_count);
      $error("torun_ntt_tb: %s", message);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (verbose > 0) begin
      $display("[%0.3f ns, cycle %0d] %s", $realtime / 1ns, core_cycle, message);
    end
  endfunction

  // PACKET WORDS
  function automatic logic [255:0] header_word(int packet_type, int log_n, int code = 0, int cause = 0, int tag = 0);
    logic [255:0] word;
    word = '0;
    word[255] = 1'b1;
    word[23:16] = 8'(tag);
    word[3:0] = 4'(packet_type);
    word[7:4] = 4'(log_n);
    word[11:8] = 4'(code);
    word[15:12] = 4'(cause);
    return word;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  function automatic logic [511:0] random_point();
    logic [511:0] point;
    for (int i = 0; i < 16; i++) begin
      point[32*i +: 32] = $urandom;
    end
    return point;
  endfunction

  function automatic int random_between(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // RESET MODELS
  // Bench copies of the two-flop synchronizers, from the pins alone.
  logic [1:0] core_sync_model;
  logic [1:0] fab_sync_model;
  bit         core_checks_on;
  bit         fab_checks_on;

  // STREAM IN SOURCE
  stream_word_t source_queue [$];
  bit           source_presenting;
  bit           source_force;
  int           source_gap_percent;
  int unsigned  source_taken;
  event         live_reset_request;

  always @(negedge clk) begin
    if (!source_presenting) begin
      if (source_queue.size() > 0 && (source_force || random_between(0, 99) >= source_gap_percent)) begin
        s_axis_tdata = source_queue[0].data;
        s_axis_tlast = source_queue[0].last;
        s_axis_tvalid = 1'b1;
        source_presenting = 1'b1;
        source_force = 1'b0;
        if (int'(source_queue[0].mark) == MARK_LIVE_RESET) begin
          source_queue[0].mark = 4'(MARK_NONE);
          -> live_reset_request;
        end
      end else begin
        // idle cycles carry junk, header-like at times
        s_axis_tvalid = 1'b0;
        s_axis_tdata = random_word();
        s_axis_tlast = 1'($urandom);
      end
    end
  end

  // STREAM OUT SINK
  int sink_ready_percent;
  bit sink_hold_low;

  always @(negedge clk) begin
    m_axis_tready = !sink_hold_low && random_between(0, 99) < sink_ready_percent;
  end

  // EXPECTED OUTBOUND STREAM
  expected_word_t expected_queue [$];
  string          expected_case;
  int unsigned    outbound_taken;
  int unsigned    h_words_taken;
  int unsigned    h_packets_done;
  int unsigned    status_words_taken;
  bit             out_packet_open;
  logic [3:0]     out_packet_type;
  int             out_packet_words;
  bit             flush_on_reset;

  // PARSER MODEL
  // A copy of the parser rules that predicts job starts and status words, so the bench knows when
  // s_axis_tready must be low or high. Outbound words are checked against the vectors, not this.
  localparam int JOB     = int'(TYPE_JOB);
  localparam int DATA_A  = int'(TYPE_DATA_A);
  localparam int DATA_C  = int'(TYPE_DATA_C);
  localparam int TWIDDLE = int'(TYPE_TWIDDLE_FWD);
  localparam int COSET   = int'(TYPE_COSET);

  int             parse_state;
  int             parse_type;
  int             parse_log_n;
  int             parse_count;
  int             parse_tag;
  bit             job_armed;
  int             job_log_n;
  int             job_tag;
  bit [2:0]       bank_loaded;
  int             bank_length [3];
  bit [2:0]       table_valid;            // forward, inverse, coset
  int             coset_log_n;
  logic [255:0]   predicted_status [$];
  bit             compute_window;
  int unsigned    job_header_cycle;
  int unsigned    started_cycles [$];
  int             started_log_n [$];
  int             started_tag [$];
  int unsigned    jobs_started;
  int unsigned    jobs_refused;
  int unsigned    job64_worst;
  int unsigned    job64_count;
  int unsigned    job_cycles_all [$];

  function automatic bit is_data(int packet_type);
    return packet_type >= DATA_A && packet_type <= DATA_C;
  endfunction

  function automatic bit is_table(int packet_type);
    return packet_type >= TWIDDLE && packet_type <= COSET;
  endfunction

  function automatic void parser_clear_data();
    bank_loaded = '0;
    for (int i = 0; i < 3; i++) begin
      bank_length[i] = 0;
    end
  endfunction

  function automatic void parser_reset();
    parse_state = PARSE_HEADER;
    parse_count = 0;
    job_armed = 1'b0;
    parser_clear_data();
    table_valid = '0;
    predicted_status.delete();
    compute_window = 1'b0;
    started_cycles.delete();
    started_log_n.delete();
    started_tag.delete();
  endfunction

  function automatic void parser_status(logic [3:0] code, int cause, int log_n, int tag = 0);
    predicted_status.push_back(header_word(int'(TYPE_STATUS), log_n, int'(code), cause, tag));
  endfunction

  function automatic void parser_end_packet(logic last);
    parse_state = last ? PARSE_HEADER : PARSE_DISCARD;
  endfunction

  function automatic void parser_data_done(int bank);
    int points;
    bit ready;
    bank_loaded[bank] = 1'b1;
    bank_length[bank] = parse_count;
    if (bank_loaded != 3'b111) begin
      return;
    end
    points = 1 << job_log_n;
    ready = bank_length[0] == points && bank_length[1] == points && bank_length[2] == points
            && table_valid == 3'b111 && coset_log_n == job_log_n;
    job_armed = 1'b0;
    parser_clear_data();
    if (!ready) begin
      parser_status(STATUS_REFUSED, JOB, job_log_n, job_tag);
      jobs_refused++;
      return;
    end
    jobs_started++;
    compute_window = 1'b1;
    started_cycles.push_back(job_header_cycle);
    started_log_n.push_back(job_log_n);
    started_tag.push_back(job_tag);
    note($sformatf("job %0d starts, LOG_N %0d", jobs_started, job_log_n));
  endfunction

  function automatic void parser_header(logic [255:0] word, logic last);
    int packet_type;
    int log_n;
    bit good;
    packet_type = int'(word[3:0]);
    log_n = int'(word[7:4]);
    parse_type = packet_type;
    parse_log_n = log_n;
    parse_tag = int'(word[23:16]);
    parse_count = 0;

    // the TYPE field clears its target even in a malformed header
    if (packet_type == JOB) begin
      job_armed = 1'b0;
      parser_clear_data();
      job_header_cycle = core_cycle;
    end else if (is_data(packet_type)) begin
      bank_loaded[packet_type - DATA_A] = 1'b0;
      bank_length[packet_type - DATA_A] = 0;
    end else if (is_table(packet_type)) begin
      table_valid[packet_type - TWIDDLE] = 1'b0;
    end

    // bits 23:16 are the TAG of a JOB header and reserved in every other one
    good = packet_type >= JOB && packet_type <= COSET && word[254:24] == '0 && word[15:8] == '0;
    good = good && (packet_type == JOB || word[23:16] == '0);
    if (packet_type == JOB || packet_type == COSET) begin
      good = good && log_n >= MIN_LOG_N && log_n <= MAX_LOG_N;
    end else begin
      good = good && log_n == 0;
    end
    if (!good) begin
      parser_status(STATUS_BAD_HEADER, packet_type, log_n);
      parser_end_packet(last);
      return;
    end

    if (is_data(packet_type) && !job_armed) begin
      parser_status(STATUS_NO_JOB, packet_type, 0);
      parser_end_packet(last);
      return;
    end

    if (last) begin
      if (is_data(packet_type)) begin
        parser_data_done(packet_type - DATA_A);
      end else begin
        parser_status(STATUS_BAD_LENGTH, packet_type, log_n);
      end
      parse_state = PARSE_HEADER;
      return;
    end
    parse_state = PARSE_BODY;
  endfunction

  function automatic void parser_body(logic [255:0] word, logic last);
    int index;
    int limit;
    if (word[255] || word[254]) begin
      parser_status(STATUS_BAD_WORD, parse_type, parse_log_n);
      parser_end_packet(last);
      return;
    end
    index = parse_count;
    parse_count++;

    if (parse_type == JOB) begin
      if (!last) begin
        parser_status(STATUS_BAD_LENGTH, parse_type, parse_log_n);
        parse_state = PARSE_DISCARD;
        return;
      end
      job_armed = 1'b1;
      job_log_n = parse_log_n;
      job_tag = parse_tag;
      parse_state = PARSE_HEADER;
      return;
    end

    if (is_data(parse_type)) begin
      limit = 1024;
    end else if (parse_type == COSET) begin
      limit = 1 << parse_log_n;
    end else begin
      limit = 512;
    end
    if (index >= limit) begin
      parser_status(STATUS_BAD_LENGTH, parse_type, parse_log_n);
      parser_end_packet(last);
      return;
    end
    if (!last) begin
      return;
    end

    parse_state = PARSE_HEADER;
    if (is_data(parse_type)) begin
      parser_data_done(parse_type - DATA_A);
    end else if (parse_count == limit) begin
      table_valid[parse_type - TWIDDLE] = 1'b1;
      if (parse_type == COSET) begin
        coset_log_n = parse_log_n;
      end
    end else begin
      parser_status(STATUS_BAD_LENGTH, parse_type, parse_log_n);
    end
  endfunction

  function automatic void parser_take(logic [255:0] word, logic last);
    case (parse_state)
      PARSE_HEADER: begin
        if (word[255]) begin
          parser_header(word, last);
        end
      end
      PARSE_DISCARD: begin
        if (last) begin
          parse_state = PARSE_HEADER;
        end
      end
      default: begin
        parser_body(word, last);
      end
    endcase
  endfunction

  // OUTBOUND WORD CHECK
  function automatic string word_name(logic [255:0] word);
    if (word[255]) begin
      return $sformatf("header type %0d log_n %0d code %0d cause %0d tag %h%s", word[3:0], word[7:4], word[11:8],
                       word[15:12], word[23:16], word[254:24] != '0 ? " (reserved bits set)" : "");
    end
    return $sformatf("%h", word);
  endfunction

  function automatic void outbound_take(logic [255:0] word, logic last);
    expected_word_t expected;
    outbound_taken++;
    if (!out_packet_open) begin
      out_packet_type = word[255] ? word[3:0] : 4'h0;
      out_packet_words = 0;
      if (!word[255]) begin
        fail($sformatf("outbound packet starts with a word without bit 255: %h", word));
      end
    end else if (word[255]) begin
      fail($sformatf("header inside outbound packet (type %0d, word %0d): %s", out_packet_type,
                     out_packet_words, word_name(word)));
    end
    out_packet_words++;
    out_packet_open = !last;

    if (out_packet_type == TYPE_STATUS && out_packet_words == 1) begin
      status_words_taken++;
      if (predicted_status.size() == 0) begin
        fail($sformatf("status word with no status due by the parser rules: %s", word_name(word)));
      end else begin
        if (predicted_status[0] !== word) begin
          fail($sformatf("status word %s, the parser rules give %s", word_name(word),
                         word_name(predicted_status[0])));
        end
        predicted_status.pop_front();
      end
    end
    if (out_packet_type == TYPE_H && out_packet_words > 1) begin
      h_words_taken++;
    end

    // H header TAG
    if (out_packet_type == TYPE_H && out_packet_words == 1) begin
      if (started_tag.size() == 0) begin
        fail("H header with no job started");
      end else begin
        if (int'(word[23:16]) != started_tag[0]) begin
          fail($sformatf("H header tag %h, the job was armed with tag %h", word[23:16], 8'(started_tag[0])));
        end
        void'(started_tag.pop_front());
      end
    end

    if (expected_queue.size() == 0) begin
      fail($sformatf("unexpected outbound word %0d: %s last %0d", outbound_taken, word_name(word), last));
    end else begin
      expected = expected_queue.pop_front();
      if (expected.data !== word || expected.last !== last) begin
        fail($sformatf("%s.out.hex line %0d: expected %s last %0d, got %s last %0d", expected_case,
                       expected.line, word_name(expected.data), expected.last, word_name(word), last));
      end
    end

    if (last && out_packet_type == TYPE_H) begin
      h_packets_done++;
      compute_window = 1'b0;
      h_end_cycle = core_cycle;
      if (started_cycles.size() == 0) begin
        fail("H packet ended with no job started");
      end else begin
        int unsigned cycles;
        int log_n;
        cycles = core_cycle - started_cycles.pop_front();
        log_n = started_log_n.pop_front();
        job_cycles_all.push_back(cycles);
        note($sformatf("H of LOG_N %0d done, %0d cycles from the JOB header", log_n, cycles));
        if (log_n == 6) begin
          job64_count++;
          if (cycles > job64_worst) begin
            job64_worst = cycles;
          end
        end
      end
    end
  endfunction

  // CORE DOMAIN MONITOR
  always @(posedge clk) begin
    bit in_reset;
    bit in_take;
    bit out_take;
    bit ready_due;

    core_cycle++;
    in_reset = core_sync_model[1] === 1'b1;
    in_take = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    out_take = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;

    if (!core_checks_on && in_reset) begin
      core_checks_on = 1'b1;
    end
    if (!in_reset && core_was_reset) begin
      core_was_reset = 1'b0;
      release_cycle = core_cycle - 1;
    end

    if (core_checks_on && !run_over) begin
      // unknowns on control outputs, and on data while valid
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
        fail($sformatf("unknown control output: s_axis_tready %b m_axis_tvalid %b", s_axis_tready,
                       m_axis_tvalid));
      end
      if (m_axis_tvalid === 1'b1 && ($isunknown(m_axis_tdata) || $isunknown(m_axis_tlast))) begin
        fail("unknown m_axis_tdata or m_axis_tlast while m_axis_tvalid is high");
      end

      if (in_reset) begin
        if (s_axis_tready !== 1'b0) begin
          fail("s_axis_tready high while the core is in reset");
        end
        if (m_axis_tvalid !== 1'b0) begin
          fail("m_axis_tvalid high while the core is in reset");
        end
      end else begin
        // s_axis_tready is high except in compute, with a status waiting, in reset
        if (compute_window && s_axis_tready !== 1'b0) begin
          fail("s_axis_tready high while a job computes or unloads", "ready high");
        end
        // ready may also drop for the one cycle after a tlast word, while the packet end is parsed,
        // and comes back one cycle after the last H word has been taken
        ready_due = !compute_window && predicted_status.size() == 0 && core_cycle != release_cycle + 1
                    && !tlast_taken_before && core_cycle != h_end_cycle + 1;
        if (ready_due && s_axis_tready !== 1'b1) begin
          fail($sformatf("s_axis_tready low with no job running, no status waiting and no reset (%0d inbound words taken, last tlast %0d)",
                         source_taken, last_in_tlast), "ready low");
        end

        // AXI4-Stream master rules on the stream out
        if (out_stalled) begin
          if (m_axis_tvalid !== 1'b1) begin
            fail("m_axis_tvalid dropped without a transfer");
          end else if (m_axis_tdata !== out_stalled_data || m_axis_tlast !== out_stalled_last) begin
            fail($sformatf("m_axis word changed while stalled: %s last %0d became %s last %0d",
                           word_name(out_stalled_data), out_stalled_last, word_name(m_axis_tdata), m_axis_tlast));
          end
        end
      end

      // first cycle after a release
      if (release_access && core_cycle == release_cycle + 1) begin
        if (s_axis_tvalid !== 1'b1) begin
          fail("testbench: no word offered in the first cycle after the core reset");
        end
        release_accesses++;
        note($sformatf("first cycle after release: s_axis_tready %b", s_axis_tready));
      end
      if (release_access && in_take && core_cycle <= release_cycle + 2) begin
        taken_at_release[core_cycle - release_cycle - 1]++;
        release_access = 1'b0;
      end
      if (release_access && core_cycle == release_cycle + 2) begin
        fail("word offered in the first cycle after a core reset not taken at E3' or E4'");
        release_access = 1'b0;
      end
    end

    // transfers, once the first reset has acted
    if (!core_checks_on) begin
      in_take = 1'b0;
      out_take = 1'b0;
    end
    tlast_taken_before = in_take && s_axis_tlast === 1'b1;
    if (in_take) begin
      last_in_tlast = s_axis_tlast;
      if (source_queue.size() == 0 || !source_presenting) begin
        fail("testbench: a word was taken that the source did not offer");
      end else begin
        void'(source_queue.pop_front());
      end
      source_presenting = 1'b0;
      source_taken++;
      if (rst_n === 1'b0) begin
        // taken at E1 or E2 of a reset, lost in it
        lost_inbound++;
      end
      parser_take(s_axis_tdata, s_axis_tlast);
    end
    if (out_take) begin
      outbound_take(m_axis_tdata, m_axis_tlast);
    end
    out_stalled = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    if (out_stalled) begin
      out_stall_cycles++;
    end
    if (s_axis_tvalid !== 1'b1 && source_queue.size() > 0 && s_axis_tready === 1'b1) begin
      in_gap_cycles++;
    end
    out_stalled_data = m_axis_tdata;
    out_stalled_last = m_axis_tlast;

    // reset acts from E3 on
    if (in_reset) begin
      parser_reset();
      out_packet_open = 1'b0;
      out_stalled = 1'b0;
      if (!core_was_reset) begin
        core_resets++;
        if (flush_on_reset) begin
          expected_queue.delete();
          flush_on_reset = 1'b0;
        end
      end
      core_was_reset = 1'b1;
    end

    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d clk cycles, %0d expected words still due, %0d inbound words queued",
                     core_cycle, expected_queue.size(), source_queue.size()));
    end

    core_sync_model <= {core_sync_model[0], ~rst_n};
  end

  // THROUGH-BUS DRIVER
  bit          fab_quiet;
  bit          fab_force;
  bit          fab_breaking;              // points sent inside the quiet window on purpose
  int          fab_density;
  int          fab_pattern;
  int unsigned fab_cycle;
  int unsigned points_sent;
  int unsigned points_checked;
  int unsigned first_points;
  bit          first_point_due;
  int unsigned first_point_cycle;

  always @(negedge fab_clk) begin
    if (fab_quiet) begin
      point_in_valid = 1'b0;
    end else if (fab_force) begin
      point_in_valid = 1'b1;
      fab_force = 1'b0;
      first_point_cycle = fab_cycle + 1;
    end else begin
      point_in_valid = random_between(0, 99) < fab_density;
    end
    case (fab_pattern)
      1: point_in_data = {16{32'(fab_cycle)}} ^ {512{fab_cycle[0]}};
      2: point_in_data = 512'b1 << (fab_cycle % 512);
      3: point_in_data = ~(512'b1 << (fab_cycle % 512));
      default: point_in_data = random_point();
    endcase
  end

  // THROUGH-BUS MONITOR
  // Reference model of the two register stages with their synchronous reset.
  logic         pipe_valid [2];
  logic [511:0] pipe_data [2];
  int           edges_since_rise;
  int unsigned  point_run;
  int unsigned  longest_point_run;

  always @(posedge fab_clk) begin
    bit in_reset;
    bit expect_valid;

    fab_cycle++;
    in_reset = fab_sync_model[1] === 1'b1;
    if (fab_rst_n !== 1'b1) begin
      edges_since_rise = 0;
    end else if (edges_since_rise < 1000) begin
      edges_since_rise++;
    end
    if (!fab_checks_on && in_reset) begin
      fab_checks_on = 1'b1;
      pipe_valid[0] = 1'b0;
      pipe_valid[1] = 1'b0;
    end

    if (fab_checks_on && !run_over) begin
      expect_valid = pipe_valid[1] && !in_reset;
      if ($isunknown(point_out_valid)) begin
        fail("point_out_valid unknown");
      end else if (point_out_valid !== expect_valid) begin
        fail($sformatf("point_out_valid %b at fab_clk edge %0d, the two-stage model gives %b%s", point_out_valid,
                       fab_cycle, expect_valid, in_reset ? " (fabric in reset)" : ""));
      end else if (expect_valid && point_out_data !== pipe_data[1]) begin
        fail($sformatf("point_out_data at fab_clk edge %0d: expected %h, got %h", fab_cycle, pipe_data[1],
                       point_out_data));
      end else if (expect_valid) begin
        points_checked++;
        if (first_point_due && fab_cycle == first_point_cycle + 2) begin
          first_points++;
          first_point_due = 1'b0;
        end
      end
      if (first_point_due && fab_cycle >= first_point_cycle + 2) begin
        fail("first point after a fabric reset not seen two cycles after it was sent");
      end
      if (point_in_valid === 1'b1 && !fab_breaking && (fab_rst_n !== 1'b1 || edges_since_rise <= QUIET_EDGES)) begin
        fail("testbench: point sent inside the quiet window");
      end
    end

    if (point_in_valid === 1'b1) begin
      point_run++;
      if (point_run > longest_point_run) begin
        longest_point_run = point_run;
      end
    end else begin
      point_run = 0;
    end
    if (point_in_valid === 1'b1 && !in_reset) begin
      points_sent++;
      if (fab_cycle == first_point_cycle) begin
        first_point_due = 1'b1;
      end
    end
    pipe_valid[1] = !in_reset && pipe_valid[0];
    pipe_data[1] = pipe_data[0];
    pipe_valid[0] = !in_reset && point_in_valid === 1'b1;
    pipe_data[0] = point_in_data;

    fab_sync_model <= {fab_sync_model[0], ~fab_rst_n};
  end

  // RESET PULSES
  // Every pulse has the minimum low time, measured in rising edges of its own clock. The pin
  // moves at a chosen offset after a clock edge, never on one.
  task automatic core_reset_pulse(int offset_ps, int cycles = RESET_CYCLES);
    #(offset_ps * 1ps);
    rst_n = 1'b0;
    #(cycles * clk_period_ps * 1ps);
    rst_n = 1'b1;
  endtask

  task automatic fab_reset_pulse(int offset_ps, int cycles = RESET_CYCLES, bit break_window = 1'b0);
    #(offset_ps * 1ps);
    if (break_window) begin
      fab_breaking = 1'b1;
    end else begin
      fab_quiet = 1'b1;
      point_in_valid = 1'b0;
    end
    fab_rst_n = 1'b0;
    #(cycles * fab_period_ps * 1ps);
    fab_rst_n = 1'b1;
    if (break_window) begin
      // points go on up to F2', so only F3' is kept quiet
      repeat (QUIET_EDGES - 1) @(posedge fab_clk);
      fab_quiet = 1'b1;
      @(posedge fab_clk);
      fab_breaking = 1'b0;
    end else begin
      repeat (QUIET_EDGES) @(posedge fab_clk);
    end

    // a point at the first allowed edge, F4'
    fab_force = 1'b1;
    fab_quiet = 1'b0;
  endtask

  function automatic longint now_ps();
    return longint'($realtime / 1ps + 0.5);
  endfunction

  function automatic int edge_distance(longint time_ps, int period_ps, int edge_phase_ps);
    int phase;
    phase = int'((time_ps - longint'(edge_phase_ps)) % longint'(period_ps));
    if (phase < 0) begin
      phase += period_ps;
    end
    return phase < period_ps - phase ? phase : period_ps - phase;
  endfunction

  // Moves a pin change that would land within a few ps of a clock edge.
  function automatic int clk_guard(int offset_ps);
    while (edge_distance(now_ps() + longint'(offset_ps), clk_period_ps, clk_period_ps - clk_period_ps / 2) < 8) begin
      offset_ps += 11;
    end
    return offset_ps;
  endfunction

  function automatic int fab_guard(int offset_ps);
    while (edge_distance(now_ps() + longint'(offset_ps), fab_period_ps, fab_start_ps) < 8
           || edge_distance(now_ps() + longint'(offset_ps), fab_period_ps, fab_start_ps + fab_period_ps / 2) < 8) begin
      offset_ps += 11;
    end
    return offset_ps;
  endfunction

  function automatic int both_guard(int offset_ps);
    int moved;
    moved = offset_ps;
    do begin
      offset_ps = moved;
      moved = fab_guard(clk_guard(offset_ps));
    end while (moved != offset_ps);
    return offset_ps;
  endfunction

  function automatic int clk_offset();
    return clk_guard(random_between(20, clk_period_ps - 20));
  endfunction

  // Waits for E2' of the last core reset, the end of the synchronizer delay.
  task automatic wait_core_release();
    repeat (2) @(posedge clk);
  endtask

  // Core reset with the stream idle, then a word offered in the first cycle after release.
  task automatic core_reset_idle();
    @(posedge clk);
    core_reset_pulse(clk_offset());
    wait_core_release();
    release_access = 1'b1;
    source_force = 1'b1;
  endtask

  // LIVE RESETS
  // The source keeps presenting the rest of its packet across the reset, as an upstream that is
  // not reset would.
  always @(live_reset_request) begin
    @(posedge clk);
    core_reset_pulse(clk_guard(random_between(20, 3 * clk_period_ps)));
    wait_core_release();
    release_access = s_axis_tvalid === 1'b1;
  end

  // VECTOR FILES
  logic [259:0] file_words [FILE_WORDS];

  task automatic load_file(string path, output int count);
    for (int i = 0; i < FILE_WORDS; i++) begin
      file_words[i] = '0;
    end
    $readmemh(path, file_words);
    count = -1;
    for (int i = 0; i < FILE_WORDS; i++) begin
      if (file_words[i][259]) begin
        count = i;
        break;
      end
    end
    if (count < 0) begin
      fail($sformatf("vector file %s has no end marker", path));
    end
  endtask

  task automatic wait_source_empty();
    wait (source_queue.size() == 0 && !source_presenting);
  endtask

  // Every outbound word due so far has left: no job, no status waiting, no packet open.
  task automatic wait_outbound_done();
    int idle;
    idle = 0;
    while (idle < 8) begin
      @(posedge clk);
      if (compute_window || predicted_status.size() > 0 || out_packet_open || m_axis_tvalid === 1'b1) begin
        idle = 0;
      end else begin
        idle++;
      end
    end
  endtask

  task automatic push_word(logic [255:0] data, logic last, int mark = MARK_NONE);
    stream_word_t word;
    word.data = data;
    word.last = last;
    word.mark = 4'(mark);
    source_queue.push_back(word);
  endtask

  task automatic expect_word(logic [255:0] data, logic last, int line = 0);
    expected_word_t word;
    word.data = data;
    word.last = last;
    word.line = 16'(line);
    expected_queue.push_back(word);
  endtask

  // Plays NAME.in.hex and checks against NAME.out.hex. Reset marks are applied in the given mode.
  task automatic play_case(string name, int mode);
    int in_count;
    int out_count;
    string base;
    base = {case_dir, name};
    note($sformatf("case %s", name));

    load_file({base, ".out.hex"}, out_count);
    wait (expected_queue.size() == 0);
    expected_case = name;
    for (int i = 0; i < out_count; i++) begin
      expect_word(file_words[i][255:0], file_words[i][256], i + 2);
    end

    load_file({base, ".in.hex"}, in_count);
    for (int i = 0; i < in_count; i++) begin
      if (file_words[i][257]) begin
        wait_source_empty();
        wait_outbound_done();
        if (mode == MODE_HOLD) begin
          core_reset_idle();
          push_word(file_words[i][255:0], file_words[i][256]);
        end else begin
          push_word(file_words[i][255:0], file_words[i][256], MARK_LIVE_RESET);
          source_force = 1'b1;
        end
      end else begin
        push_word(file_words[i][255:0], file_words[i][256]);
      end
    end
    wait_source_empty();
    wait_outbound_done();
    if (expected_queue.size() != 0) begin
      fail($sformatf("case %s: %0d expected outbound words never came, next %s", name, expected_queue.size(),
                     word_name(expected_queue[0].data)));
      expected_queue.delete();
    end
  endtask

  // PACKETS OF A CASE FILE
  logic [259:0] packet_words [FILE_WORDS];
  int           packet_start [$];

  task automatic load_packets(string name);
    int count;
    load_file({case_dir, name, ".in.hex"}, count);
    packet_start.delete();
    for (int i = 0; i < count; i++) begin
      packet_words[i] = file_words[i];
      if (i == 0 || file_words[i - 1][256]) begin
        packet_start.push_back(i);
      end
    end
    packet_start.push_back(count);
  endtask

  // Pushes the first packet of TYPE at or after packet FROM, and gives its number.
  task automatic push_packet(int packet_type, int from, output int found);
    found = -1;
    for (int k = from; k < packet_start.size() - 1; k++) begin
      if (packet_words[packet_start[k]][3:0] == 4'(packet_type)) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("testbench: no packet of type %0d in the loaded case", packet_type));
      return;
    end
    for (int i = packet_start[found]; i < packet_start[found + 1]; i++) begin
      push_word(packet_words[i][255:0], packet_words[i][256]);
    end
  endtask

  // Pushes a case's inbound words without waiting, for runs that cut it with a reset.
  task automatic start_case(string name);
    int in_count;
    int out_count;
    string base;
    base = {case_dir, name};
    load_file({base, ".out.hex"}, out_count);
    expected_case = name;
    for (int i = 0; i < out_count; i++) begin
      expect_word(file_words[i][255:0], file_words[i][256], i + 2);
    end
    load_file({base, ".in.hex"}, in_count);
    for (int i = 0; i < in_count; i++) begin
      if (file_words[i][257]) begin
        fail($sformatf("case %s has reset marks and cannot be started without waiting", name));
      end
      push_word(file_words[i][255:0], file_words[i][256]);
    end
  endtask

  task automatic finish_case(string name);
    wait_source_empty();
    wait_outbound_done();
    if (expected_queue.size() != 0) begin
      fail($sformatf("case %s: %0d expected outbound words never came", name, expected_queue.size()));
      expected_queue.delete();
    end
  endtask

  // Queues the expected outbound words of a case behind those already due.
  task automatic expect_case(string name);
    int out_count;
    load_file({case_dir, name, ".out.hex"}, out_count);
    expected_case = name;
    for (int i = 0; i < out_count; i++) begin
      expect_word(file_words[i][255:0], file_words[i][256], i + 2);
    end
  endtask

  // Drops queued inbound words after the end of the packet being sent.
  function automatic void cut_source_after_packet();
    int keep;
    keep = source_queue.size();
    for (int i = 0; i < source_queue.size(); i++) begin
      if (source_queue[i].last) begin
        keep = i + 1;
        break;
      end
    end
    while (source_queue.size() > keep) begin
      void'(source_queue.pop_back());
    end
  endfunction

  // Packets whose only outcome is one status word, for accesses right after a reset.
  task automatic push_bad_header();
    logic [255:0] word;
    int packet_type;
    packet_type = random_between(10, 15);
    word = header_word(packet_type, random_between(0, 15));
    push_word(word, 1'b1);
    expect_word(header_word(int'(TYPE_STATUS), int'(word[7:4]), int'(STATUS_BAD_HEADER), packet_type), 1'b1);
  endtask

  task automatic push_no_job();
    int packet_type;
    packet_type = random_between(DATA_A, DATA_C);
    push_word(header_word(packet_type, 0), 1'b0);
    push_word(random_word() >> 2, 1'b0);
    push_word(header_word(JOB, 6) | 256'h5, 1'b1);
    expect_word(header_word(int'(TYPE_STATUS), 0, int'(STATUS_NO_JOB), packet_type), 1'b1);
  endtask

  // A run passes only when it reached what it claims to test.
  function automatic void require(bit condition, string what);
    if (!condition) begin
      fail($sformatf("testbench: scenario not reached: %s", what));
    end
  endfunction

  // JOB TAG
  // Each case starts from a core reset.
  task automatic play_tag_case(string name);
    wait_source_empty();
    wait_outbound_done();
    core_reset_idle();
    play_case(name, MODE_HOLD);
  endtask

  // TAG 0x00 and 0xFF back to back, a job armed again, a refused job, and failed JOB packets
  task automatic tag_jobs();
    int unsigned jobs;
    int unsigned refusals;
    jobs = h_packets_done;
    refusals = jobs_refused;
    play_tag_case("tags");
    require(h_packets_done == jobs + 4 && jobs_refused == refusals + 1, "four tagged H packets and one tagged refusal");
  endtask

  // each of bits 23:16 alone on the six inbound types other than JOB
  task automatic tag_reserved_bits();
    int unsigned statuses;
    statuses = status_words_taken;
    play_tag_case("tag_reserved");
    require(status_words_taken == statuses + 49, "48 BAD_HEADER words and the refusal");
  endtask

  // The REFUSED word waits in the output register with the stream out stalled, while the next
  // JOB header, with another TAG, is taken and that job loads and computes. The word must leave
  // with the refused job's TAG, ahead of the new job's H.
  task automatic tag_held_refusal();
    int unsigned statuses;
    int unsigned refusals;
    int unsigned jobs;
    wait_source_empty();
    wait_outbound_done();
    @(negedge clk);
    sink_hold_low = 1'b1;
    core_reset_idle();
    statuses = status_words_taken;
    refusals = jobs_refused;
    jobs = h_packets_done;
    start_case("tag_held");

    wait (jobs_refused == refusals + 1);
    wait (compute_window);
    repeat (random_between(20, 2000)) @(posedge clk);
    require(compute_window && m_axis_tvalid === 1'b1 && m_axis_tdata[11:8] == STATUS_REFUSED
            && status_words_taken == statuses,
            "a REFUSED word waiting in the output register while the next job computes");
    @(negedge clk);
    sink_hold_low = 1'b0;
    finish_case("tag_held");
    require(status_words_taken == statuses + 1 && h_packets_done == jobs + 1, "the REFUSED word, then the H packet");
  endtask

  // RUNS
  task automatic run_workload();
    source_gap_percent = 0;
    sink_ready_percent = 100;
    fab_density = 50;
    play_case("workload64", MODE_HOLD);
    if (job64_count != 4) begin
      fail($sformatf("workload: %0d 64-point jobs finished, 4 expected", job64_count));
    end
    $display("FIGURE job64_cycles %0d", job64_worst);
    $display("FIGURE digit_bits %0d", DIGIT_BITS);
    $display("FIGURE cycles %0d", job64_worst);
    foreach (job_cycles_all[i]) begin
      $display("job %0d: %0d cycles from the JOB header to the last H word", i + 1, job_cycles_all[i]);
    end
    if (job64_worst > JOB64_BOUND) begin
      fail($sformatf("64-point job took %0d cycles, over the bound of %0d", job64_worst, JOB64_BOUND));
    end
  endtask

  task automatic run_stalls();
    source_gap_percent = 30;
    sink_ready_percent = 50;
    fab_density = 30;
    fork
      play_case("job128", MODE_HOLD);
      begin
        // now and then a long stall on the stream out
        while (!run_over && h_packets_done == 0) begin
          repeat (random_between(20, 300)) @(negedge clk);
          sink_hold_low = 1'b1;
          repeat (random_between(1, 40)) @(negedge clk);
          sink_hold_low = 1'b0;
        end
      end
    join
    require(out_stall_cycles > 50, "back-pressure on the stream out");
    require(in_gap_cycles > 100, "idle cycles on the stream in");
    require(h_packets_done == 1, "one 128-point H packet");

    // zero, one and r - 1 words, and a zero multiplicand in many products
    play_case("edge_values", MODE_HOLD);
    require(h_packets_done == 2, "the H packet of the edge values");

    // products whose unreduced value lies just below or just above r, in both pointwise multiplies
    play_case("near_modulus", MODE_HOLD);
    require(h_packets_done == 3, "the H packet of the products near r");
  endtask

  task automatic play_cases(string names [$]);
    foreach (names[i]) begin
      if (i > 0) begin
        // each case starts from reset
        wait_source_empty();
        wait_outbound_done();
        core_reset_idle();
      end
      play_case(names[i], MODE_HOLD);
    end
  endtask

  task automatic run_errors();
    source_gap_percent = 10;
    sink_ready_percent = 80;
    fab_density = 20;
    play_cases('{"bad_header", "bad_length", "bad_word", "no_job", "stray_words"});
    tag_reserved_bits();
  endtask

  task automatic run_refusals();
    int found;
    source_gap_percent = 10;
    sink_ready_percent = 80;
    fab_density = 20;
    play_cases('{"refused_lengths", "header_effects", "stale_data", "refused"});

    // a second JOB header leaves A and B of the first job not loaded
    wait_source_empty();
    wait_outbound_done();
    core_reset_idle();
    load_packets("job64");
    for (int packet_type = TWIDDLE; packet_type <= COSET; packet_type++) begin
      push_packet(packet_type, 0, found);
    end
    push_packet(JOB, 0, found);
    push_packet(DATA_A, 0, found);
    push_packet(DATA_A + 1, 0, found);
    push_packet(JOB, 0, found);
    push_packet(DATA_C, 0, found);
    push_bad_header();
    wait_source_empty();
    wait_outbound_done();
    if (jobs_started != h_packets_done) begin
      fail("testbench: the parser rules started a job on data loaded before the JOB header");
    end
    tag_jobs();
  endtask

  // A status word waits on the stalled stream out while the next job loads and computes.
  // Its transfer must not end the job, so the stream in stays closed until the H packet.
  task automatic status_across_job();
    int found;
    int unsigned statuses;
    int unsigned jobs;
    wait_source_empty();
    wait_outbound_done();
    load_packets("job64");
    for (int packet_type = TWIDDLE; packet_type <= COSET; packet_type++) begin
      push_packet(packet_type, 0, found);
    end
    wait_source_empty();
    @(negedge clk);
    sink_hold_low = 1'b1;
    statuses = status_words_taken;
    jobs = h_packets_done;
    push_bad_header();
    for (int packet_type = JOB; packet_type <= DATA_C; packet_type++) begin
      push_packet(packet_type, 0, found);
    end
    expect_case("job64");

    wait (compute_window);
    repeat (random_between(20, 2000)) @(posedge clk);
    require(compute_window && m_axis_tvalid === 1'b1 && status_words_taken == statuses,
            "a status word waiting on the stream out while a job computes");
    @(negedge clk);
    sink_hold_low = 1'b0;
    finish_case("job64");
    require(status_words_taken == statuses + 1 && h_packets_done == jobs + 1,
            "the waiting status word, then the H packet");
  endtask

  task automatic run_compute_wait();
    source_gap_percent = 20;
    sink_ready_percent = 70;
    fab_density = 40;
    play_cases('{"during_compute", "reload"});
    status_across_job();
    tag_held_refusal();
  endtask

  // Core reset inside packets, with the source going on across the reset.
  task automatic run_reset_packet();
    source_gap_percent = 5;
    sink_ready_percent = 90;
    fab_density = 50;
    play_case("reset_mid_packet", MODE_LIVE);
    require(core_resets == 3, "two core resets inside packets after the power-on reset");
    require(release_accesses == 2, "a word offered in the first cycle after each reset");
  endtask

  // Core reset while a job computes, then in H with the stream out stalled.
  task automatic run_reset_unload();
    int unsigned cut_at;
    source_gap_percent = 0;
    sink_ready_percent = 100;
    fab_density = 50;

    // computing
    start_case("job64");
    wait (compute_window);
    repeat (random_between(100, 5000)) @(posedge clk);
    require(compute_window && h_words_taken == 0, "core reset while a job computes");
    flush_on_reset = 1'b1;
    core_reset_pulse(clk_offset());
    wait_core_release();
    repeat (2) @(posedge clk);
    if (h_words_taken != 0) begin
      fail("H words after a reset during compute");
    end
    repeat (200) @(posedge clk);

    // unloading, stream out held low into the reset
    start_case("job64");
    wait (compute_window);
    cut_at = h_words_taken + random_between(3, 50);
    wait (h_words_taken >= cut_at);
    @(negedge clk);
    sink_hold_low = 1'b1;
    repeat (random_between(8, 20)) @(posedge clk);
    require(out_packet_open && out_stalled && out_packet_words > 3, "core reset inside H with the stream out stalled");
    flush_on_reset = 1'b1;
    core_reset_pulse(clk_offset());
    wait_core_release();

    // first cycle after release: sink ready, and the next job's header offered
    sink_hold_low = 1'b0;
    start_case("job64");
    release_access = 1'b1;
    source_force = 1'b1;
    finish_case("job64");
    require(h_packets_done == 1 && jobs_started == 3, "two cut jobs and one whole job");
  endtask

  // Fabric resets across every cycle of a point's transfer while the core runs a job.
  task automatic run_reset_fabric();
    source_gap_percent = 0;
    sink_ready_percent = 90;
    fab_density = 70;
    fork
      play_case("job64", MODE_HOLD);
      begin
        int step;
        int offset;
        int cycle_hits [3];
        step = 0;
        cycle_hits = '{0, 0, 0};
        while (h_packets_done == 0 && !run_over) begin
          // a point captured at edge k, then fab_rst_n falls in cycle k, k + 1 or k + 2
          repeat (random_between(2, 12)) @(posedge fab_clk);
          fab_force = 1'b1;
          @(posedge fab_clk);
          offset = fab_guard(20 + (step * 97) % (3 * fab_period_ps - 40));
          if (offset < 3 * fab_period_ps) begin
            cycle_hits[offset / fab_period_ps]++;
          end

          // every fourth reset breaks the quiet window, which must still give no point in reset
          fab_reset_pulse(offset, RESET_CYCLES, step % 4 == 3);
          step++;
        end
        $display("fabric resets: %0d, falling in cycle k %0d, k + 1 %0d, k + 2 %0d times", step, cycle_hits[0],
                 cycle_hits[1], cycle_hits[2]);
        require(cycle_hits[0] > 20 && cycle_hits[1] > 20 && cycle_hits[2] > 20,
                "fabric resets in every cycle of a transfer");
      end
    join
    require(h_packets_done == 1, "the core job finished across the fabric resets");
  endtask

  // Both resets at their minimum length, together, from a random start.
  task automatic run_reset_both();
    int cut_loads;
    source_gap_percent = 5;
    sink_ready_percent = 90;
    fab_density = 60;
    cut_loads = 0;
    for (int round = 0; round < 12; round++) begin
      int shape;
      shape = round % 3;
      @(posedge clk);
      if (round % 4 == 3) begin
        // cut a job's data load
        start_case("job64");
        wait (source_taken > 0 && parse_state == PARSE_BODY && parse_type == DATA_A + 1 && parse_count > 4);
        flush_on_reset = 1'b1;
        cut_source_after_packet();
        cut_loads++;
      end
      begin
        int start;
        int core_delay;
        start = both_guard(random_between(1, 1000));
        core_delay = shape == 1 ? RESET_CYCLES * (fab_period_ps - clk_period_ps) : 0;
        if (shape == 2) begin
          core_delay = random_between(0, 1500);
        end
        core_delay = clk_guard(start + core_delay) - start;
        #(start * 1ps);
        fork
          core_reset_pulse(core_delay);
          fab_reset_pulse(0);
        join
      end
      if (round % 4 == 3) begin
        wait_source_empty();
        repeat (4) @(posedge clk);
        expected_queue.delete();
      end
      @(posedge clk);
      wait_outbound_done();
      core_reset_idle();
      if (round % 2 == 0) begin
        push_bad_header();
      end else begin
        push_no_job();
      end
      wait_source_empty();
      wait_outbound_done();
    end
    play_case("job64", MODE_HOLD);
    require(cut_loads == 3 && core_resets == 25 && release_accesses == 12 && first_points == 13,
            "twelve rounds of both resets, three inside a data load, each with first accesses");
  endtask

  // Core resets swept over the phase of fab_clk, with the through-bus busy.
  task automatic run_reset_phases();
    source_gap_percent = 0;
    sink_ready_percent = 100;
    fab_density = 95;
    for (int step = 0; step < 24; step++) begin
      @(posedge fab_clk);
      core_reset_pulse(clk_guard(5 + step * (fab_period_ps - 10) / 24));
      wait_core_release();
      release_access = 1'b1;
      source_force = 1'b1;
      if (step % 3 == 2) begin
        push_no_job();
      end else begin
        push_bad_header();
      end
      wait_source_empty();
      wait_outbound_done();
    end
    fab_density = 60;
    play_case("job64", MODE_HOLD);
    require(core_resets == 25 && release_accesses == 24, "24 core resets over one fab_clk period");
  endtask

  // Through-bus traffic at every rate and in several data patterns beside a core job.
  task automatic run_throughbus();
    source_gap_percent = 0;
    sink_ready_percent = 100;
    fork
      play_case("job64", MODE_HOLD);
      begin
        int phase;
        phase = 0;
        while (h_packets_done == 0 && !run_over) begin
          fab_pattern = phase % 4;
          case (phase % 5)
            0: fab_density = 100;
            1: fab_density = 50;
            2: fab_density = 10;
            3: fab_density = 90;
            default: fab_density = 0;
          endcase
          repeat (random_between(200, 2000)) @(posedge fab_clk);
          phase++;
        end
        require(phase >= 10, "every rate and pattern of points");
      end
    join
    require(longest_point_run >= 200, "points in every cycle for a long stretch");
  endtask

  task automatic run_job1024();
    source_gap_percent = 0;
    sink_ready_percent = 100;
    fab_density = 20;
    play_case("job1024", MODE_HOLD);
  endtask

  // MAIN
  initial begin
    int period_ns_found;
    real period_ns;

    // drive everything before the clocks start, because variables may start random
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    point_in_valid = 1'b0;
    point_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_sync_model = 2'b00;
    fab_sync_model = 2'b00;
    core_checks_on = 1'b0;
    fab_checks_on = 1'b0;
    error_count = 0;
    run_over = 1'b0;
    source_queue.delete();
    source_presenting = 1'b0;
    source_force = 1'b0;
    source_taken = 0;
    sink_hold_low = 1'b0;
    sink_ready_percent = 100;
    source_gap_percent = 0;
    expected_queue.delete();
    expected_case = "";
    outbound_taken = 0;
    h_words_taken = 0;
    h_packets_done = 0;
    status_words_taken = 0;
    out_packet_open = 1'b0;
    out_packet_type = '0;
    out_packet_words = 0;
    flush_on_reset = 1'b0;
    jobs_started = 0;
    jobs_refused = 0;
    job64_worst = 0;
    job64_count = 0;
    job_cycles_all.delete();
    job_header_cycle = 0;
    coset_log_n = '0;
    job_log_n = '0;
    job_tag = 0;
    parse_tag = 0;
    parse_type = '0;
    parse_log_n = '0;
    parser_reset();
    core_cycle = 0;
    out_stalled = 1'b0;
    out_stalled_data = '0;
    out_stalled_last = 1'b0;
    core_was_reset = 1'b0;
    release_cycle = 0;
    release_access = 1'b0;
    core_resets = 0;
    release_accesses = 0;
    lost_inbound = 0;
    last_in_tlast = 1'b0;
    taken_at_release[0] = 0;
    taken_at_release[1] = 0;
    out_stall_cycles = 0;
    in_gap_cycles = 0;
    fab_quiet = 1'b1;
    fab_force = 1'b0;
    fab_breaking = 1'b0;
    fab_density = 0;
    fab_pattern = 0;
    fab_cycle = 0;
    points_sent = 0;
    points_checked = 0;
    first_points = 0;
    first_point_due = 1'b0;
    first_point_cycle = 0;
    edges_since_rise = 0;
    point_run = 0;
    longest_point_run = 0;
    pipe_valid[0] = 1'b0;
    pipe_valid[1] = 1'b0;
    pipe_data[0] = '0;
    pipe_data[1] = '0;

    // plusargs
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/";
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 1;
    end
    if (!$value$plusargs("verbose=%d", verbose)) begin
      verbose = 0;
    end
    period_ns_found = $value$plusargs("period_ns=%f", period_ns);
    clk_period_ps = period_ns_found != 0 ? int'(period_ns * 1000.0) : 741;
    fab_period_ps = 1000;
    void'($urandom(seed));
    if (!$value$plusargs("fab_start_ps=%d", fab_start_ps)) begin
      fab_start_ps = random_between(1, fab_period_ps - 1);
    end
    watchdog_cycles = test_name == "job1024" ? 3000000 : 400000;
    $display("test=%s seed=%0d clk %0d ps, fab_clk %0d ps from %0d ps, DIGIT_BITS %0d", test_name, seed,
             clk_period_ps, fab_period_ps, fab_start_ps, DIGIT_BITS);

    // power-on: both resets at their minimum length from the random start state
    clocks_on = 1'b1;
    fork
      begin
        #((RESET_CYCLES * clk_period_ps) * 1ps);
        rst_n = 1'b1;
      end
      begin
        #((RESET_CYCLES * fab_period_ps) * 1ps);
        fab_rst_n = 1'b1;
        repeat (QUIET_EDGES) @(posedge fab_clk);
        fab_force = 1'b1;
        fab_quiet = 1'b0;
      end
    join
    wait_core_release();

    case (test_name)
      "workload":      run_workload();
      "stalls":        run_stalls();
      "errors":        run_errors();
      "refusals":      run_refusals();
      "compute_wait":  run_compute_wait();
      "reset_packet":  run_reset_packet();
      "reset_unload":  run_reset_unload();
      "reset_fabric":  run_reset_fabric();
      "reset_both":    run_reset_both();
      "reset_phases":  run_reset_phases();
      "throughbus":    run_throughbus();
      "job1024":       run_job1024();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    // settle and report
    repeat (50) @(posedge clk);
    if (expected_queue.size() != 0) begin
      fail($sformatf("%0d expected outbound words never came", expected_queue.size()));
    end
    if (source_queue.size() != 0) begin
      fail($sformatf("%0d inbound words never taken", source_queue.size()));
    end
    if (first_point_due) begin
      fail("a first point after a fabric reset never came out");
    end
    $display("summary: %0d clk cycles, %0d inbound words (%0d lost in resets), %0d outbound words, %0d H packets, %0d status words",
             core_cycle, source_taken, lost_inbound, outbound_taken, h_packets_done, status_words_taken);
    $display("summary: %0d jobs started, %0d refused, %0d core resets, %0d first-cycle accesses (taken at E3' %0d, E4' %0d)",
             jobs_started, jobs_refused, core_resets, release_accesses, taken_at_release[0], taken_at_release[1]);
    $display("summary: %0d points sent, %0d checked, %0d first points after a fabric reset",
             points_sent, points_checked, first_points);
    foreach (error_kinds[kind]) begin
      $display("error kind seen %0d times: %s", error_kinds[kind], kind);
    end
    if (error_count == 0 && !run_over) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s seed=%0d, %0d errors", test_name, seed, error_count);
      $error("torun_ntt_tb: %0d errors", error_count);
    end
    $finish;
  end

endmodule
