// Unit bench for the inbound stream parser.
module stream_in_tb;
  import torun_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic         load_valid;
  load_target_t load_target;
  logic [9:0]   load_index;
  logic [255:0] load_data;
  logic         job_start;
  logic [3:0]   job_log_n;
  logic [7:0]   job_tag;
  logic [255:0] job_z;
  logic         job_done;
  logic         status_valid;
  logic [255:0] status_word;
  logic         status_taken;
  logic         load_next;
  load_target_t load_target_next;
  logic [9:0]   load_index_next;

  stream_in u_dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .load_valid    (load_valid),
    .load_target   (load_target),
    .load_index    (load_index),
    .load_data     (load_data),
    .load_next        (load_next),
    .load_target_next (load_target_next),
    .load_index_next  (load_index_next),
    .job_start     (job_start),
    .job_log_n     (job_log_n),
    .job_tag       (job_tag),
    .job_z         (job_z),
    .job_done      (job_done),
    .status_valid  (status_valid),
    .status_word   (status_word),
    .status_taken  (status_taken)
  );

  int errors = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  localparam logic [255:0] BASE_A  = {4'h0, 252'h0a0a_0a0a_1111};
  localparam logic [255:0] BASE_B  = {4'h0, 252'h0b0b_0b0b_2222};
  localparam logic [255:0] BASE_C  = {4'h0, 252'h0c0c_0c0c_3333};
  localparam logic [255:0] BASE_TF = {4'h1, 252'h5555_0000};
  localparam logic [255:0] BASE_TI = {4'h2, 252'h6666_0000};
  localparam logic [255:0] BASE_K  = {4'h3, 252'h7777_0000};
  localparam logic [255:0] Z_WORD  = {4'h2, 252'h1234_5678_9abc};

  // MONITORS
  int           load_count [6];    // writes per target since its last expect_loads
  int           load_total;
  int           start_count;
  int           start_cycle;
  int           last_accept_cycle;
  int           accepts_while_busy;
  bit           busy;
  logic [255:0] status_queue [$];
  int           done_delay;
  int           gap_max = 1;
  bit           final_packet;      // the packet being sent completes a job
  bit           port_closed;       // final word accepted, job not yet done

  function automatic logic [255:0] base_of(input load_target_t target);
    case (target)
      LOAD_A:      base_of = BASE_A;
      LOAD_B:      base_of = BASE_B;
      LOAD_C:      base_of = BASE_C;
      LOAD_TW_FWD: base_of = BASE_TF;
      LOAD_TW_INV: base_of = BASE_TI;
      default:     base_of = BASE_K;
    endcase
  endfunction

  // Outputs are sampled only outside reset, since the start state is random.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (load_valid && !rst) begin
      load_count[load_target] = load_count[load_target] + 1;
      load_total = load_total + 1;
      check(load_data == (base_of(load_target) ^ 256'(load_index)),
            $sformatf("load target %0d index %0d data %h", load_target, load_index, load_data));
    end
    if (job_start && !rst) begin
      start_count = start_count + 1;
      start_cycle = cycle;
      busy        = 1'b1;
    end
    if (s_axis_tvalid && s_axis_tready) begin
      check(!port_closed, "word accepted between the last data word and job_done");
      if (final_packet && s_axis_tlast) begin
        port_closed  = 1'b1;
        final_packet = 1'b0;
      end
      last_accept_cycle = cycle;
      if (busy) begin
        accepts_while_busy = accepts_while_busy + 1;
      end
    end
    if (status_valid && status_taken && !rst) begin
      status_queue.push_back(status_word);
    end
    if (job_done) begin
      busy        = 1'b0;
      port_closed = 1'b0;
    end
  end

  // status sink takes a word after a random wait, job ends a while after its start
  always @(negedge clk) begin
    status_taken <= status_valid && ($urandom_range(0, 2) == 0);
    job_done     <= 1'b0;
    if (busy && !job_done) begin
      if (done_delay == 0) begin
        job_done <= 1'b1;
        done_delay <= 40;
      end else begin
        done_delay <= done_delay - 1;
      end
    end
  end

  // NEXT-CYCLE LOAD
  // load_next, load_target_next and load_index_next must equal load_valid, load_target and
  // load_index one cycle later. An edge in reset clears load_valid, so that cycle is skipped.
  bit           next_held = 1'b0;
  logic         load_next_held;
  load_target_t load_target_next_held;
  logic [9:0]   load_index_next_held;
  int           next_loads_checked = 0;
  bit           next_last_seen [6][1024];

  always @(posedge clk) begin
    if (next_held) begin
      check(load_valid === load_next_held,
            $sformatf("load_valid %b, load_next a cycle before %b", load_valid, load_next_held));
      if (load_next_held === 1'b1 && load_valid === 1'b1) begin
        next_loads_checked = next_loads_checked + 1;
        check(load_target === load_target_next_held && load_index === load_index_next_held,
              $sformatf("load target %0d index %0d, next values a cycle before %0d %0d",
                        load_target, load_index, load_target_next_held, load_index_next_held));
        if (load_target === load_target_next_held && load_index === load_index_next_held) begin
          next_last_seen[load_target][load_index] = 1'b1;
        end
      end
    end
    next_held             = rst === 1'b0;
    load_next_held        = load_next;
    load_target_next_held = load_target_next;
    load_index_next_held  = load_index_next;
  end

  // DRIVER
  function automatic logic [255:0] header(input logic [3:0] kind, input logic [3:0] log_n);
    header = {1'b1, 247'd0, log_n, kind};
  endfunction

  function automatic logic [255:0] data_word(input logic [255:0] base, input int index);
    data_word = base ^ 256'(index);
  endfunction

  task automatic send_word(input logic [255:0] data, input bit last);
    bit taken;
    repeat ($urandom_range(0, gap_max)) @(negedge clk);
    s_axis_tdata  = data;
    s_axis_tlast  = last;
    s_axis_tvalid = 1'b1;
    taken         = 1'b0;
    while (!taken) begin
      taken = s_axis_tready;
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
  endtask

  // Header, then count words of base ^ index, tlast on the last word sent.
  task automatic send_packet(input logic [255:0] head, input int count, input logic [255:0] base);
    send_word(head, count == 0);
    for (int i = 0; i < count; i++) begin
      send_word(data_word(base, i), i == count - 1);
    end
  endtask

  task automatic expect_loads(input load_target_t target);
    load_count[target] = 0;
    load_total         = 0;
  endtask

  task automatic settle();
    repeat (8) @(negedge clk);
  endtask

  task automatic expect_status(input logic [3:0] code, input logic [3:0] cause, input string what,
                               input logic [7:0] tag = 8'h00);
    logic [255:0] word;
    repeat (20) @(negedge clk);
    if (status_queue.size() == 0) begin
      check(1'b0, {what, ": no status"});
    end else begin
      word = status_queue.pop_front();
      // LOG_N of a status repeats the causing header and is checked by the top-level bench
      check({word[255:8], word[3:0]} == {1'b1, 231'd0, tag, cause, code, TYPE_STATUS},
            $sformatf("%s: status %h", what, word));
    end
    check(status_queue.size() == 0, {what, ": extra status"});
  endtask

  task automatic expect_no_status(input string what);
    settle();
    check(status_queue.size() == 0, {what, ": unexpected status"});
    status_queue.delete();
  endtask

  task automatic load_tables(input logic [3:0] coset_log_n);
    expect_loads(LOAD_TW_FWD);
    send_packet(header(TYPE_TWIDDLE_FWD, 4'd0), 512, BASE_TF);
    settle();
    check(load_count[LOAD_TW_FWD] == 512, "forward twiddle loads");
    expect_loads(LOAD_TW_INV);
    send_packet(header(TYPE_TWIDDLE_INV, 4'd0), 512, BASE_TI);
    settle();
    check(load_count[LOAD_TW_INV] == 512, "inverse twiddle loads");
    expect_loads(LOAD_COSET);
    send_packet(header(TYPE_COSET, coset_log_n), 1 << coset_log_n, BASE_K);
    settle();
    check(load_count[LOAD_COSET] == (1 << coset_log_n), "coset loads");
    expect_no_status("tables");
  endtask

  task automatic send_job(input logic [3:0] log_n);
    send_word(header(TYPE_JOB, log_n), 1'b0);
    send_word(Z_WORD, 1'b1);
  endtask

  task automatic send_data(input logic [3:0] kind, input int count);
    load_target_t target;
    logic [255:0] base;
    target = (kind == TYPE_DATA_A) ? LOAD_A : (kind == TYPE_DATA_B) ? LOAD_B : LOAD_C;
    base   = (kind == TYPE_DATA_A) ? BASE_A : (kind == TYPE_DATA_B) ? BASE_B : BASE_C;
    expect_loads(target);
    send_packet(header(kind, 4'd0), count, base);
  endtask

  // Runs a whole job of 2^log_n points and checks start, hold of ready and loads.
  task automatic run_job(input logic [3:0] log_n, input string what);
    int starts;
    starts = start_count;
    send_job(log_n);
    send_data(TYPE_DATA_A, 1 << log_n);
    settle();
    check(load_count[LOAD_A] == (1 << log_n), {what, ": A loads"});
    send_data(TYPE_DATA_B, 1 << log_n);
    settle();
    check(load_count[LOAD_B] == (1 << log_n), {what, ": B loads"});
    final_packet = 1'b1;
    send_data(TYPE_DATA_C, 1 << log_n);
    // a packet offered right behind the last word waits for job_done
    gap_max = 0;
    fork
      send_word(header(TYPE_JOB, 4'd15), 1'b1);
    join_none
    repeat (4) @(negedge clk);
    gap_max = 1;
    check(start_count == starts + 1, {what, ": job_start"});
    check(start_cycle > last_accept_cycle, {what, ": start after last word"});
    check(job_log_n == log_n && job_z == Z_WORD, {what, ": job registers"});
    check(s_axis_tready == 1'b0, {what, ": ready low in compute"});
    wait (busy == 1'b0);
    wait fork;
    check(accepts_while_busy == 0, {what, ": word accepted in compute"});
    check(load_count[LOAD_C] == (1 << log_n), {what, ": C loads"});
    expect_status(STATUS_BAD_HEADER, TYPE_JOB, {what, ": packet after job"});
  endtask

  // TESTS
  initial begin
    rst           = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = '0;
    status_taken  = 1'b0;
    job_done      = 1'b0;
    done_delay    = 40;
    busy          = 1'b0;
    start_count   = 0;
    accepts_while_busy = 0;
    expect_loads(LOAD_A);
    repeat (4) @(negedge clk);
    check(s_axis_tready == 1'b0, "ready low in reset");
    rst = 1'b0;
    @(negedge clk);
    check(s_axis_tready == 1'b1, "ready in first cycle after reset");

    // words outside a packet are dropped silently
    send_word(data_word(BASE_A, 3), 1'b0);
    send_word(data_word(BASE_A, 4), 1'b1);
    expect_no_status("stray words");
    check(load_total == 0, "stray words loaded");

    load_tables(4'd6);
    run_job(4'd6, "job 64");

    // same tables, second job, after the refused packet of the first
    run_job(4'd6, "job 64 again");

    // BAD HEADERS
    expect_loads(LOAD_TW_FWD);
    send_word(header(4'hb, 4'd0), 1'b1);
    expect_status(STATUS_BAD_HEADER, 4'hb, "unknown type");
    send_word(header(TYPE_TWIDDLE_FWD, 4'd0) | (256'd1 << 200), 1'b0);
    send_word(header(TYPE_TWIDDLE_FWD, 4'd0), 1'b0);
    send_word(data_word(BASE_TF, 1), 1'b1);
    expect_status(STATUS_BAD_HEADER, TYPE_TWIDDLE_FWD, "reserved bit");
    send_word(header(TYPE_COSET, 4'd11), 1'b1);
    expect_status(STATUS_BAD_HEADER, TYPE_COSET, "coset log_n 11");
    send_word(header(TYPE_DATA_A, 4'd6), 1'b1);
    expect_status(STATUS_BAD_HEADER, TYPE_DATA_A, "data with log_n");
    check(load_total == 0, "bad header loads");

    // NO JOB: the job was consumed by its start
    send_data(TYPE_DATA_A, 4);
    settle();
    expect_status(STATUS_NO_JOB, TYPE_DATA_A, "data without job");
    check(load_total == 0, "no-job loads");

    // LENGTHS
    send_word(header(TYPE_JOB, 4'd6), 1'b1);
    expect_status(STATUS_BAD_LENGTH, TYPE_JOB, "job header alone");
    send_word(header(TYPE_JOB, 4'd6), 1'b0);
    send_word(Z_WORD, 1'b0);
    send_word(Z_WORD, 1'b1);
    expect_status(STATUS_BAD_LENGTH, TYPE_JOB, "job of three words");
    send_data(TYPE_DATA_A, 4);
    expect_status(STATUS_NO_JOB, TYPE_DATA_A, "job of three words not armed");

    expect_loads(LOAD_TW_INV);
    send_packet(header(TYPE_TWIDDLE_INV, 4'd0), 511, BASE_TI);
    expect_status(STATUS_BAD_LENGTH, TYPE_TWIDDLE_INV, "twiddle 511");
    expect_loads(LOAD_TW_INV);
    send_packet(header(TYPE_TWIDDLE_INV, 4'd0), 513, BASE_TI);
    expect_status(STATUS_BAD_LENGTH, TYPE_TWIDDLE_INV, "twiddle 513");
    check(load_count[LOAD_TW_INV] == 512, "twiddle 513 writes 512");

    // the inverse table is now invalid, so a job is refused
    send_job(4'd6);
    send_data(TYPE_DATA_A, 64);
    send_data(TYPE_DATA_B, 64);
    send_data(TYPE_DATA_C, 64);
    expect_status(STATUS_REFUSED, TYPE_JOB, "invalid twiddle table");
    check(start_count == 2, "refused job started");

    // refusal leaves nothing armed or loaded
    send_data(TYPE_DATA_C, 64);
    expect_status(STATUS_NO_JOB, TYPE_DATA_C, "after refusal");

    expect_loads(LOAD_TW_INV);
    send_packet(header(TYPE_TWIDDLE_INV, 4'd0), 512, BASE_TI);
    expect_no_status("inverse reload");

    // coset for the wrong size
    expect_loads(LOAD_COSET);
    send_packet(header(TYPE_COSET, 4'd7), 129, BASE_K);
    expect_status(STATUS_BAD_LENGTH, TYPE_COSET, "coset 129 of 128");
    expect_loads(LOAD_COSET);
    send_packet(header(TYPE_COSET, 4'd7), 128, BASE_K);
    expect_no_status("coset 128");
    send_job(4'd6);
    send_data(TYPE_DATA_A, 64);
    send_data(TYPE_DATA_B, 64);
    send_data(TYPE_DATA_C, 64);
    expect_status(STATUS_REFUSED, TYPE_JOB, "coset size mismatch");
    check(start_count == 2, "mismatched coset started");

    // short data and a bad word
    load_tables(4'd6);
    send_job(4'd6);
    send_data(TYPE_DATA_A, 64);
    send_data(TYPE_DATA_B, 63);
    send_data(TYPE_DATA_C, 64);
    expect_status(STATUS_REFUSED, TYPE_JOB, "short B");

    send_job(4'd6);
    send_data(TYPE_DATA_A, 64);
    expect_loads(LOAD_B);
    send_word(header(TYPE_DATA_B, 4'd0), 1'b0);
    for (int i = 0; i < 64; i++) begin
      send_word((i == 10) ? (data_word(BASE_B, i) | (256'd1 << 254)) : data_word(BASE_B, i), i == 63);
    end
    expect_status(STATUS_BAD_WORD, TYPE_DATA_B, "bad word in B");
    send_data(TYPE_DATA_C, 64);
    expect_no_status("C without B");
    check(start_count == 2, "started without B");
    send_data(TYPE_DATA_B, 64);
    repeat (4) @(negedge clk);
    check(start_count == 3, "B resent starts the job");
    wait (busy == 1'b0);
    settle();

    // data packet over 1,024 words
    send_job(4'd10);
    expect_loads(LOAD_A);
    send_packet(header(TYPE_DATA_A, 4'd0), 1025, BASE_A);
    expect_status(STATUS_BAD_LENGTH, TYPE_DATA_A, "data 1025");
    check(load_count[LOAD_A] == 1024, "data 1025 writes 1024");

    // reset in the middle of a packet, then a good job
    send_job(4'd6);
    fork
      send_packet(header(TYPE_DATA_A, 4'd0), 64, BASE_A);
    join_none
    repeat (30) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    check(s_axis_tready == 1'b0, "ready low on the first reset cycle");
    repeat (3) @(negedge clk);
    rst = 1'b0;
    wait fork;
    settle();
    check(status_queue.size() == 0, "status after reset");
    status_queue.delete();

    // tables were cleared by the reset
    send_job(4'd6);
    send_data(TYPE_DATA_A, 64);
    send_data(TYPE_DATA_B, 64);
    send_data(TYPE_DATA_C, 64);
    expect_status(STATUS_REFUSED, TYPE_JOB, "job after reset without tables");
    check(start_count == 3, "job after reset used cleared tables");
    load_tables(4'd6);
    run_job(4'd6, "job after reset");

    // JOB TAG
    // A REFUSED word carries the TAG of the refused job, taken with LOG_N at its header.
    send_word(header(TYPE_JOB, 4'd6) | (256'h96 << 16), 1'b0);
    send_word(Z_WORD, 1'b1);
    settle();
    check(job_tag == 8'h96, "tag taken at the job header");
    send_data(TYPE_DATA_A, 64);
    send_data(TYPE_DATA_B, 40);
    send_data(TYPE_DATA_C, 64);
    expect_status(STATUS_REFUSED, TYPE_JOB, "refused job's tag", 8'h96);

    // the next job's header changes the tag after the REFUSED word has been taken
    send_word(header(TYPE_JOB, 4'd6) | (256'h69 << 16), 1'b0);
    send_word(Z_WORD, 1'b1);
    settle();
    check(job_tag == 8'h69, "tag of the next job");

    // a malformed JOB header leaves the tag, and its status has 0 in bits 23:16
    send_word(header(TYPE_JOB, 4'd15) | (256'h5a << 16), 1'b1);
    expect_status(STATUS_BAD_HEADER, TYPE_JOB, "job header with log_n 15 and a tag");
    send_word(header(TYPE_JOB, 4'd6) | (256'hff << 16) | (256'd1 << 24), 1'b1);
    expect_status(STATUS_BAD_HEADER, TYPE_JOB, "job header with a tag and bit 24");
    check(job_tag == 8'h69, "tag after malformed job headers");

    // each bit of 23:16 is reserved in every other inbound header
    for (int kind = int'(TYPE_DATA_A); kind <= int'(TYPE_COSET); kind++) begin
      for (int bit_index = 16; bit_index < 24; bit_index++) begin
        send_word(header(4'(kind), (kind == int'(TYPE_COSET)) ? 4'd6 : 4'd0) | (256'd1 << bit_index), 1'b1);
        expect_status(STATUS_BAD_HEADER, 4'(kind), $sformatf("type %0d with bit %0d", kind, bit_index));
      end
    end

    // a job armed again takes the new tag
    load_tables(4'd6);
    send_word(header(TYPE_JOB, 4'd6) | (256'h3c << 16), 1'b0);
    send_word(Z_WORD, 1'b1);
    send_data(TYPE_DATA_A, 64);
    send_word(header(TYPE_JOB, 4'd6) | (256'hc3 << 16), 1'b0);
    send_word(Z_WORD, 1'b1);
    send_data(TYPE_DATA_A, 64);
    send_data(TYPE_DATA_B, 64);
    send_data(TYPE_DATA_C, 64);
    repeat (4) @(negedge clk);
    check(start_count == 5 && job_tag == 8'hc3, "job armed again starts with the new tag");
    wait (busy == 1'b0);
    expect_no_status("job armed again");

    // next-cycle loads seen up to the last word of each kind of packet
    check(next_loads_checked > 0, "no next-cycle load checked");
    check(next_last_seen[LOAD_TW_FWD][511] && next_last_seen[LOAD_TW_INV][511],
          "next-cycle load of twiddle word 511");
    check(next_last_seen[LOAD_COSET][63] && next_last_seen[LOAD_COSET][127], "next-cycle load of the last coset word");
    check(next_last_seen[LOAD_A][63] && next_last_seen[LOAD_B][63] && next_last_seen[LOAD_C][63],
          "next-cycle load of data word 63");
    check(next_last_seen[LOAD_A][1023], "next-cycle load of data word 1023");

    if (errors == 0) begin
      $display("BENCH PASS stream_in");
    end else begin
      $display("BENCH FAIL stream_in: %0d errors", errors);
      $error("stream_in bench failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL stream_in: timeout");
    $error("timeout");
    $finish;
  end

endmodule
