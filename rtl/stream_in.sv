// Inbound stream parser with the job registers and the load checks.
module stream_in
  import torun_pkg::*;
(
  input  logic         clk,
  input  logic         rst,            // synchronized core reset, active high
  input  logic         scan_en,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic         load_valid,     // one bank or table word
  output load_target_t load_target,
  output logic [9:0]   load_index,
  output logic [255:0] load_data,
  output logic         load_next,      // load_valid, load_target and load_index of the next cycle,
  output load_target_t load_target_next, // for the macro clock gates' enables
  output logic [9:0]   load_index_next,
  output logic         job_start,      // pulse
  output logic [3:0]   job_log_n,      // held from the job header on
  output logic [7:0]   job_tag,        // held from the job header on
  output logic [255:0] job_z,          // held from arming on
  input  logic         job_done,
  output logic         status_valid,
  output logic [255:0] status_word,
  input  logic         status_taken
);

  typedef enum logic [1:0] {
    EXPECT_HEADER = 2'd0,
    DISCARD       = 2'd1,
    JOB_WORD      = 2'd2,
    LOAD_WORDS    = 2'd3
  } parser_state_t;

  localparam logic [10:0] DATA_LIMIT    = 11'd1024;
  localparam logic [10:0] TWIDDLE_LIMIT = 11'd512;

  // INPUT REGISTER
  logic         ready;
  logic         accept;
  logic         in_valid;
  logic         in_last;
  logic [255:0] in_data;
  logic         in_clk;

  // PARSER STATE
  parser_state_t state;
  logic [3:0]    packet_type;     // TYPE of the packet being parsed
  load_target_t  packet_target;
  logic          packet_exact;    // table load, length must match the limit
  logic [10:0]   word_count;
  logic [10:0]   word_limit;

  // JOB AND TABLE STATE
  logic          job_armed;
  logic          job_busy;        // computing or unloading
  logic          check_pending;   // start checks run this cycle
  logic [2:0]    data_loaded;     // A, B, C
  logic [10:0]   data_length [3];
  logic [1:0]    twiddle_valid;   // forward, inverse
  logic          coset_valid;
  logic [3:0]    coset_log_n;

  // STATUS
  logic [3:0]    status_code;
  logic [3:0]    status_cause;
  logic [3:0]    status_log_n;

  // HANDSHAKE
  assign s_axis_tready = ready & ~rst;
  assign accept        = s_axis_tvalid & s_axis_tready;

  clock_gate u_cg_input (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .reset     (rst),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= s_axis_tdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_last  <= 1'b0;
    end else begin
      in_valid <= accept;
      in_last  <= s_axis_tlast;
    end
  end

  // WORD DECODE
  logic [3:0]  header_type;
  logic [3:0]  header_log_n;
  logic [7:0]  header_tag;
  logic        is_header;
  logic        bad_word;
  logic        reserved_clear;
  logic        type_known;
  logic        type_job;
  logic        type_data;
  logic        type_twiddle;
  logic        type_coset;
  logic        log_n_in_range;
  logic        log_n_ok;
  logic        header_good;
  logic [10:0] count_next;
  logic        at_limit;
  logic        length_exact;
  logic [2:0]  header_bank;       // one-hot bank of a data header
  logic [2:0]  packet_bank;       // one-hot bank of the packet being loaded
  load_target_t header_target;
  logic [10:0] header_limit;

  assign header_type    = in_data[3:0];
  assign header_log_n   = in_data[7:4];
  assign header_tag     = in_data[23:16];
  assign is_header      = in_data[255];
  assign bad_word       = in_data[255] | in_data[254];

  // Bits 23:16 are the TAG of a JOB header and reserved in every other header.
  assign reserved_clear = ~|in_data[254:24] & ~|in_data[15:8] & (type_job | ~|in_data[23:16]);

  assign type_job       = (header_type == TYPE_JOB);
  assign type_data      = (header_type == TYPE_DATA_A) | (header_type == TYPE_DATA_B) | (header_type == TYPE_DATA_C);
  assign type_twiddle   = (header_type == TYPE_TWIDDLE_FWD) | (header_type == TYPE_TWIDDLE_INV);
  assign type_coset     = (header_type == TYPE_COSET);
  assign type_known     = type_job | type_data | type_twiddle | type_coset;

  assign log_n_in_range = (header_log_n >= 4'(MIN_LOG_N)) & (header_log_n <= 4'(MAX_LOG_N));
  assign log_n_ok       = (type_job | type_coset) ? log_n_in_range : (header_log_n == 4'd0);
  assign header_good    = type_known & reserved_clear & log_n_ok;

  assign header_bank[0] = (header_type == TYPE_DATA_A);
  assign header_bank[1] = (header_type == TYPE_DATA_B);
  assign header_bank[2] = (header_type == TYPE_DATA_C);

  assign packet_bank[0] = (packet_target == LOAD_A);
  assign packet_bank[1] = (packet_target == LOAD_B);
  assign packet_bank[2] = (packet_target == LOAD_C);

  always_comb begin
    case (header_type)
      TYPE_DATA_A:      header_target = LOAD_A;
      TYPE_DATA_B:      header_target = LOAD_B;
      TYPE_DATA_C:      header_target = LOAD_C;
      TYPE_TWIDDLE_FWD: header_target = LOAD_TW_FWD;
      TYPE_TWIDDLE_INV: header_target = LOAD_TW_INV;
      default:          header_target = LOAD_COSET;
    endcase
  end

  always_comb begin
    if (type_data) begin
      header_limit = DATA_LIMIT;
    end else if (type_twiddle) begin
      header_limit = TWIDDLE_LIMIT;
    end else begin
      header_limit = 11'd1 << header_log_n;
    end
  end

  assign count_next   = word_count + 11'd1;
  assign at_limit     = (word_count == word_limit);
  assign length_exact = (count_next == word_limit);

  // PARSER
  // Events of one parsed word. Everything below is registered, so the port sees
  // none of this logic.
  parser_state_t state_next;
  logic          raise_status;
  logic [3:0]    raise_code;
  logic [3:0]    raise_cause;
  logic [3:0]    raise_log_n;
  logic          start_packet;      // good table or data header
  logic          job_header;        // any header of TYPE JOB
  logic          take_log_n;
  logic          take_z;
  logic          arm_job;
  logic          write_word;
  logic          packet_good_end;
  logic [10:0]   end_length;
  logic [2:0]    end_bank;

  always_comb begin
    state_next      = state;
    raise_status    = 1'b0;
    raise_code      = STATUS_BAD_HEADER;
    raise_cause     = packet_type;
    raise_log_n     = (packet_target == LOAD_COSET) ? coset_log_n : 4'd0;
    start_packet    = 1'b0;
    job_header      = 1'b0;
    take_log_n      = 1'b0;
    take_z          = 1'b0;
    arm_job         = 1'b0;
    write_word      = 1'b0;
    packet_good_end = 1'b0;
    end_length      = count_next;
    end_bank        = packet_bank;

    if (in_valid) begin
      case (state)
        EXPECT_HEADER: begin
          if (is_header) begin
            raise_cause = header_type;
            raise_log_n = header_log_n;
            job_header  = type_job;
            end_length  = 11'd0;
            end_bank    = header_bank;
            if (!header_good) begin
              raise_status = 1'b1;
              raise_code   = STATUS_BAD_HEADER;
              state_next   = in_last ? EXPECT_HEADER : DISCARD;
            end else if (type_job) begin
              take_log_n = 1'b1;
              if (in_last) begin
                raise_status = 1'b1;
                raise_code   = STATUS_BAD_LENGTH;
              end else begin
                state_next = JOB_WORD;
              end
            end else if (type_data && !job_armed) begin
              raise_status = 1'b1;
              raise_code   = STATUS_NO_JOB;
              state_next   = in_last ? EXPECT_HEADER : DISCARD;
            end else if (type_data) begin
              start_packet = 1'b1;
              if (in_last) begin
                packet_good_end = 1'b1;
              end else begin
                state_next = LOAD_WORDS;
              end
            end else begin
              start_packet = 1'b1;
              if (in_last) begin
                raise_status = 1'b1;
                raise_code   = STATUS_BAD_LENGTH;
              end else begin
                state_next = LOAD_WORDS;
              end
            end
          end
        end

        JOB_WORD: begin
          raise_log_n = job_log_n;
          take_z     = 1'b1;
          state_next = in_last ? EXPECT_HEADER : DISCARD;
          if (bad_word) begin
            raise_status = 1'b1;
            raise_code   = STATUS_BAD_WORD;
          end else if (!in_last) begin
            raise_status = 1'b1;
            raise_code   = STATUS_BAD_LENGTH;
          end else begin
            arm_job = 1'b1;
          end
        end

        LOAD_WORDS: begin
          if (in_last) begin
            state_next = EXPECT_HEADER;
          end
          if (bad_word) begin
            raise_status = 1'b1;
            raise_code   = STATUS_BAD_WORD;
            state_next   = in_last ? EXPECT_HEADER : DISCARD;
          end else if (at_limit) begin
            raise_status = 1'b1;
            raise_code   = STATUS_BAD_LENGTH;
            state_next   = in_last ? EXPECT_HEADER : DISCARD;
          end else begin
            write_word = 1'b1;
            if (in_last && packet_exact && !length_exact) begin
              raise_status = 1'b1;
              raise_code   = STATUS_BAD_LENGTH;
            end else if (in_last) begin
              packet_good_end = 1'b1;
            end
          end
        end

        default: begin
          if (in_last) begin
            state_next = EXPECT_HEADER;
          end
        end
      endcase
    end
  end

  // START CHECKS
  // They run one cycle after the last data word, on the registered lengths and flags.
  logic [10:0] job_length;
  logic        start_pass;
  logic        request_check;
  logic        start_now;
  logic        refuse_now;
  logic        clear_data;
  logic        busy_next;

  assign job_length    = 11'd1 << job_log_n;
  assign start_pass    = (data_length[0] == job_length)
                       & (data_length[1] == job_length)
                       & (data_length[2] == job_length)
                       & coset_valid
                       & (coset_log_n == job_log_n)
                       & twiddle_valid[0]
                       & twiddle_valid[1];
  assign request_check = packet_good_end & (&(data_loaded | end_bank)) & (|end_bank);
  assign start_now     = check_pending & start_pass;
  assign refuse_now    = check_pending & ~start_pass;
  assign clear_data    = job_header | check_pending;
  assign busy_next     = (job_busy | start_now) & ~job_done;

  // JOB STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      job_armed     <= 1'b0;
      job_busy      <= 1'b0;
      check_pending <= 1'b0;
      job_start     <= 1'b0;
    end else begin
      if (job_header || check_pending) begin
        job_armed <= 1'b0;
      end else if (arm_job) begin
        job_armed <= 1'b1;
      end
      job_busy      <= busy_next;
      check_pending <= request_check;
      job_start     <= start_now;
    end
  end

  // Header LOG_N and TAG are taken at every good job header, Z at the job's second word.
  always_ff @(posedge clk) begin
    if (take_log_n) begin
      job_log_n <= header_log_n;
      job_tag   <= header_tag;
    end
  end

  logic z_clk;

  clock_gate u_cg_job_z (
    .clk       (clk),
    .enable    (take_z),
    .scan_en   (scan_en),
    .reset     (rst),
    .gated_clk (z_clk)
  );

  always_ff @(posedge z_clk) begin
    job_z <= in_data;
  end

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= EXPECT_HEADER;
      packet_type   <= '0;
      packet_target <= LOAD_A;
      packet_exact  <= 1'b0;
      word_count    <= '0;
      word_limit    <= '0;
    end else begin
      state <= state_next;
      if (in_valid && state == EXPECT_HEADER && is_header) begin
        packet_type <= header_type;
      end
      if (start_packet) begin
        packet_target <= header_target;
        packet_exact  <= ~type_data;
        word_count    <= '0;
        word_limit    <= header_limit;
      end else if (write_word) begin
        word_count <= count_next;
      end
    end
  end

  // BANK FLAGS AND LENGTHS
  // Every header clears its own target, a malformed one too, so a bad repeat never leaves a
  // stale length or table.
  logic clear_target;

  assign clear_target = in_valid & (state == EXPECT_HEADER) & is_header;

  for (genvar b = 0; b < 3; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (rst) begin
        data_loaded[b] <= 1'b0;
        data_length[b] <= '0;
      end else if (clear_data) begin
        data_loaded[b] <= 1'b0;
        data_length[b] <= '0;
      end else if (packet_good_end && end_bank[b]) begin
        data_loaded[b] <= 1'b1;
        data_length[b] <= end_length;
      end else if (clear_target && header_bank[b]) begin
        data_loaded[b] <= 1'b0;
        data_length[b] <= '0;
      end
    end
  end

  // TABLE FLAGS
  // A table header invalidates the table at once, and only a whole good packet sets it.
  logic table_end;

  assign table_end = packet_good_end & (state == LOAD_WORDS);

  always_ff @(posedge clk) begin
    if (rst) begin
      twiddle_valid <= '0;
      coset_valid   <= 1'b0;
    end else begin
      if (clear_target && header_type == TYPE_TWIDDLE_FWD) begin
        twiddle_valid[0] <= 1'b0;
      end else if (table_end && packet_target == LOAD_TW_FWD) begin
        twiddle_valid[0] <= 1'b1;
      end
      if (clear_target && header_type == TYPE_TWIDDLE_INV) begin
        twiddle_valid[1] <= 1'b0;
      end else if (table_end && packet_target == LOAD_TW_INV) begin
        twiddle_valid[1] <= 1'b1;
      end
      if (clear_target && type_coset) begin
        coset_valid <= 1'b0;
      end else if (table_end && packet_target == LOAD_COSET) begin
        coset_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_packet && type_coset) begin
      coset_log_n <= header_log_n;
    end
  end

  // LOAD PORT
  logic load_clk;

  clock_gate u_cg_load (
    .clk       (clk),
    .enable    (write_word),
    .scan_en   (scan_en),
    .reset     (rst),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_target <= packet_target;
    load_index  <= word_count[9:0];
    load_data   <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= write_word;
    end
  end

  // The values that load_valid, load_target and load_index take at the next edge. The bank
  // array forms each macro clock gate's enable from them a cycle ahead of the load's chip enable.
  assign load_next        = write_word;
  assign load_target_next = packet_target;
  assign load_index_next  = word_count[9:0];

  // STATUS
  logic status_next;

  assign status_next = raise_status | refuse_now | (status_valid & ~status_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      status_valid <= 1'b0;
      status_code  <= '0;
      status_cause <= '0;
      status_log_n <= '0;
    end else begin
      status_valid <= status_next;
      if (refuse_now) begin
        status_code  <= STATUS_REFUSED;
        status_cause <= TYPE_JOB;
        status_log_n <= job_log_n;
      end else if (raise_status) begin
        status_code  <= raise_code;
        status_cause <= raise_cause;
        status_log_n <= raise_log_n;
      end
    end
  end

  // A REFUSED word carries the refused job's TAG. The port stays closed from the refusal until
  // the word has entered the output register, so no new JOB header can change the tag before.
  logic [7:0] status_tag;

  assign status_tag  = (status_code == STATUS_REFUSED) ? job_tag : 8'd0;
  assign status_word = {1'b1, 231'd0, status_tag, status_cause, status_code, status_log_n, TYPE_STATUS};

  // READY
  // After a word with tlast, ready drops until that word is parsed, and after the last
  // data word of a job until the start checks are done. Otherwise a second word could
  // enter before a status or the job start had closed the port.
  logic ready_next;

  // The start checks always end in job_start or a refusal, so their cycle closes the port
  // without waiting for their result.
  assign ready_next = ~(accept & s_axis_tlast)
                    & ~raise_status
                    & ~(status_valid & ~status_taken)
                    & ~request_check
                    & ~check_pending
                    & ~(job_busy & ~job_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b1;
    end else begin
      ready <= ready_next;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // Registers start at any value and a disable condition is read after the edge, so each
  // check waits until a reset has acted at an earlier edge. The bit is initialized because a
  // simulator's random start can draw it as 1, which arms every check at power-on.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  one_status: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    reset_seen |-> !((raise_status || refuse_now) && status_valid && !status_taken));

  status_or_start: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    reset_seen |-> !(check_pending && (in_valid || raise_status)));

  no_input_while_busy: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    reset_seen |-> !(job_busy && in_valid));
`endif

endmodule
