// Pass and slot sequencer of a job, with fixed-latency write-back and the unload of H.
module pass_scheduler
  import torun_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // job
  input  logic            job_start,
  input  logic [3:0]      job_log_n,

  // polynomial banks
  output logic [2:0]      poly_access,
  output logic [2:0]      poly_write,
  output logic [2:0][9:0] poly_index,
  output logic [SELECT_COPIES-1:0][1:0] write_source,

  // tables
  output logic            twiddle_read,
  output logic            twiddle_inverse,
  output logic [8:0]      twiddle_index,
  output logic            coset_read,
  output logic [9:0]      coset_index,

  // the requests of the next cycle, for the macro clock gates' enables
  output logic [2:0]      poly_access_next,
  output logic [2:0][9:0] poly_index_next,
  output logic            twiddle_read_next,
  output logic            twiddle_inverse_next,
  output logic [8:0]      twiddle_index_next,
  output logic            coset_read_next,
  output logic [9:0]      coset_index_next,

  // datapath
  output logic            x_load,
  output logic [SELECT_COPIES-1:0][1:0] x_select,
  output logic            y_load,
  output logic [SELECT_COPIES-1:0][1:0] y_select,
  output logic            a_load,
  output logic [SELECT_COPIES-1:0][1:0] a_select,
  output logic            b_load,
  output logic [SELECT_COPIES-1:0][1:0] b_select,
  output logic            add_run,
  output logic            mul_start,
  input  logic            mul_done,     // read by assertions only

  // unload
  output logic            out_push,
  output logic [SELECT_COPIES-1:0] out_header,
  output logic            out_last,
  input  logic [2:0]      out_free
);

  localparam int PHASE_BITS = $clog2(SLOT_CYCLES);
  localparam logic [PHASE_BITS-1:0] LAST_PHASE = PHASE_BITS'(SLOT_CYCLES - 1);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SLOTS,
    STATE_UNLOAD
  } state_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] pass;
    logic [1:0] poly;
    logic [9:0] u;
    logic [9:0] v;
    logic [8:0] twiddle;
    logic [9:0] coset;
  } slot_record_t;

  state_t                state;
  logic [PHASE_BITS-1:0] phase;
  logic [3:0]            log_n;
  logic [2:0]            pass;
  logic [1:0]            poly;
  logic [3:0]            level;     // log2 of the butterfly half-size
  logic [9:0]            element;   // butterfly or element within the step
  logic [1:0]            drain;     // empty slots still to go
  logic                  finished;
  slot_record_t          records [RING_SLOTS];

  // SLOT ADDRESSES
  logic        slot_end;
  logic        transform;
  logic [9:0]  half;
  logic [9:0]  low_mask;
  logic [9:0]  butterfly_u;
  logic [9:0]  element_reversed;
  logic [9:0]  last_element;
  logic        step_last;
  slot_record_t next_record;

  assign slot_end = state == STATE_SLOTS && phase == LAST_PHASE;
  assign transform = pass == PASS_INVERSE || pass == PASS_FORWARD;
  assign half = 10'd1 << level;
  assign low_mask = half - 10'd1;
  assign butterfly_u = ((element & ~low_mask) << 1) | (element & low_mask);
  assign last_element = transform ? (10'd1 << (log_n - 4'd1)) - 10'd1 : (10'd1 << log_n) - 10'd1;
  assign step_last = element == last_element;

  always_comb begin
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      element_reversed[bit_index] = element[9 - bit_index];
    end
  end

  always_comb begin
    next_record.valid = drain == 2'd0 && !finished;
    next_record.pass = pass;
    next_record.poly = poly;
    next_record.u = transform ? butterfly_u : element;
    next_record.v = butterfly_u | half;
    next_record.twiddle = 9'((element & low_mask) << (4'd9 - level));
    next_record.coset = element_reversed >> (4'd10 - log_n);
  end

  // UNLOAD
  // Word 0 is the header and word w > 0 is A[w - 1]. A word counts against the
  // free entries of the output queue from its read until its push.
  logic [10:0] word;
  logic [10:0] word_count;
  logic [2:0]  in_flight;
  logic        unload_issue;
  logic        unload_done;
  logic [3:1]  unload_valid;   // bit k: issued k cycles ago
  logic [3:1]  unload_header;
  logic [3:1]  unload_last;

  assign word_count = 11'd1 << log_n;
  assign unload_issue = state == STATE_UNLOAD && word <= word_count && in_flight < out_free;
  assign unload_done = out_push && out_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      word <= 11'd0;
      in_flight <= 3'd0;
      unload_valid <= '0;
    end else begin
      if (state != STATE_UNLOAD) begin
        word <= 11'd0;
      end else if (unload_issue) begin
        word <= word + 11'd1;
      end
      in_flight <= in_flight + 3'(unload_issue) - 3'(out_push);
      unload_valid <= {unload_valid[2:1], unload_issue};
    end
  end

  always_ff @(posedge clk) begin
    unload_header <= {unload_header[2:1], word == 11'd0};
    unload_last <= {unload_last[2:1], word == word_count};
  end

  // STEP SEQUENCE
  // Transform stages run polynomial by polynomial inside each level, so a
  // stage of one polynomial follows the same polynomial's previous stage by
  // two whole steps and needs no drain. Only a change of pass drains.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      phase <= '0;
      log_n <= 4'd0;
      pass <= PASS_INVERSE;
      poly <= 2'd0;
      level <= 4'd0;
      element <= 10'd0;
      drain <= 2'd0;
      finished <= 1'b0;
      for (int slot = 0; slot < RING_SLOTS; slot++) begin
        records[slot].valid <= 1'b0;
      end
    end else if (state == STATE_IDLE) begin
      if (job_start) begin
        state <= STATE_SLOTS;
        phase <= LAST_PHASE;
        log_n <= job_log_n;
        pass <= PASS_INVERSE;
        poly <= 2'd0;
        level <= job_log_n - 4'd1;
        element <= 10'd0;
        drain <= 2'd0;
        finished <= 1'b0;
        for (int slot = 0; slot < RING_SLOTS; slot++) begin
          records[slot].valid <= 1'b0;
        end
      end
    end else if (state == STATE_SLOTS) begin
      phase <= phase + PHASE_BITS'(1);
      if (slot_end) begin
        records[0] <= next_record;
        for (int slot = 1; slot < RING_SLOTS; slot++) begin
          records[slot] <= records[slot - 1];
        end

        if (finished && drain == 2'd0) begin
          state <= STATE_UNLOAD;
        end else if (drain != 2'd0) begin
          drain <= drain - 2'd1;
        end else if (!step_last) begin
          element <= element + 10'd1;
        end else begin
          element <= 10'd0;
          poly <= poly == 2'd2 ? 2'd0 : poly + 2'd1;
          case (pass)
            PASS_INVERSE: begin
              if (poly == 2'd2) begin
                if (level == 4'd0) begin
                  pass <= PASS_COSET;
                  drain <= 2'(DRAIN_SLOTS);
                end else begin
                  level <= level - 4'd1;
                end
              end
            end
            PASS_COSET: begin
              if (poly == 2'd2) begin
                pass <= PASS_FORWARD;
                level <= 4'd0;
                drain <= 2'(DRAIN_SLOTS);
              end
            end
            PASS_FORWARD: begin
              if (poly == 2'd2) begin
                if (level == log_n - 4'd1) begin
                  pass <= PASS_PRODUCT;
                  poly <= 2'd0;
                  drain <= 2'(DRAIN_SLOTS);
                end else begin
                  level <= level + 4'd1;
                end
              end
            end
            PASS_PRODUCT: begin
              pass <= PASS_SCALE;
              poly <= 2'd0;
              drain <= 2'(DRAIN_SLOTS);
            end
            default: begin
              poly <= 2'd0;
              finished <= 1'b1;
              drain <= 2'(DRAIN_SLOTS);
            end
          endcase
        end
      end
    end else if (unload_done) begin
      state <= STATE_IDLE;
    end
  end

  // SLOT EVENTS
  logic [EVENT_COUNT-1:0]      fire;
  logic [EVENT_COUNT-1:0]      access;
  logic [EVENT_COUNT-1:0]      writes;
  logic [EVENT_COUNT-1:0][2:0] action;
  logic [EVENT_COUNT-1:0][2:0] target;
  logic [EVENT_COUNT-1:0][9:0] address;
  logic [EVENT_COUNT-1:0][1:0] source;
  logic [EVENT_COUNT-1:0][1:0] select;
  logic [EVENT_COUNT-1:0]      inverse;

  for (genvar index = 0; index < EVENT_COUNT; index++) begin : g_event
    localparam slot_event_t EVENT = slot_event(index, MUL_LATENCY, BFLY_LATENCY);
    localparam int DEPTH = EVENT.offset / SLOT_CYCLES;
    localparam logic [PHASE_BITS-1:0] EVENT_PHASE = PHASE_BITS'(EVENT.offset % SLOT_CYCLES);

    slot_record_t record;

    assign record = records[DEPTH];
    assign fire[index] = state == STATE_SLOTS && phase == EVENT_PHASE && record.valid && record.pass == EVENT.pass;
    assign access[index] = is_access(EVENT);
    assign writes[index] = EVENT.action == ACTION_WRITE;
    assign action[index] = EVENT.action;
    assign target[index] = EVENT.bank == BANK_POLY ? {1'b0, record.poly} : EVENT.bank;
    assign source[index] = EVENT.source;
    assign inverse[index] = EVENT.pass == PASS_INVERSE;

    always_comb begin
      case (EVENT.field)
        FIELD_U: address[index] = record.u;
        FIELD_V: address[index] = record.v;
        FIELD_TWIDDLE: address[index] = {1'b0, record.twiddle};
        default: address[index] = record.coset;
      endcase
    end

    // operand selects, the y register has its own codes
    always_comb begin
      if (EVENT.action == ACTION_LOAD_Y) begin
        case (EVENT.bank)
          BANK_TWIDDLE: select[index] = OPERAND_TWIDDLE;
          BANK_COSET: select[index] = OPERAND_COSET;
          BANK_B: select[index] = OPERAND_Y_B;
          default: select[index] = OPERAND_Z;
        endcase
      end else if (EVENT.source == SOURCE_DIFF || EVENT.source == SOURCE_PRODUCT) begin
        select[index] = OPERAND_OTHER;
      end else begin
        select[index] = target[index][1:0];
      end
    end
  end

  // REQUESTS
  logic [2:0]      poly_write_next;
  logic [1:0]      write_source_next;
  logic            x_load_next;
  logic [1:0]      x_select_next;
  logic            y_load_next;
  logic [1:0]      y_select_next;
  logic            a_load_next;
  logic [1:0]      a_select_next;
  logic            b_load_next;
  logic [1:0]      b_select_next;
  logic            add_run_next;
  logic            mul_start_next;

  always_comb begin
    poly_access_next = '0;
    poly_write_next = '0;
    poly_index_next = '0;
    write_source_next = '0;
    twiddle_read_next = 1'b0;
    twiddle_inverse_next = 1'b0;
    twiddle_index_next = '0;
    coset_read_next = 1'b0;
    coset_index_next = '0;
    x_load_next = 1'b0;
    x_select_next = '0;
    y_load_next = 1'b0;
    y_select_next = '0;
    a_load_next = 1'b0;
    a_select_next = '0;
    b_load_next = 1'b0;
    b_select_next = '0;
    add_run_next = 1'b0;
    mul_start_next = 1'b0;

    for (int index = 0; index < EVENT_COUNT; index++) begin
      if (fire[index]) begin
        for (int bank = 0; bank < 3; bank++) begin
          if (access[index] && target[index] == 3'(bank)) begin
            poly_access_next[bank] = 1'b1;
            poly_write_next[bank] = poly_write_next[bank] | writes[index];
            poly_index_next[bank] = poly_index_next[bank] | address[index];
            if (writes[index]) begin
              write_source_next = write_source_next | source[index];
            end
          end
        end
        if (access[index] && target[index] == BANK_TWIDDLE) begin
          twiddle_read_next = 1'b1;
          twiddle_inverse_next = twiddle_inverse_next | inverse[index];
          twiddle_index_next = twiddle_index_next | address[index][8:0];
        end
        if (access[index] && target[index] == BANK_COSET) begin
          coset_read_next = 1'b1;
          coset_index_next = coset_index_next | address[index];
        end
        if (action[index] == ACTION_LOAD_X) begin
          x_load_next = 1'b1;
          x_select_next = x_select_next | select[index];
        end
        if (action[index] == ACTION_LOAD_Y) begin
          y_load_next = 1'b1;
          y_select_next = y_select_next | select[index];
        end
        if (action[index] == ACTION_LOAD_A) begin
          a_load_next = 1'b1;
          a_select_next = a_select_next | select[index];
        end
        if (action[index] == ACTION_LOAD_B) begin
          b_load_next = 1'b1;
          b_select_next = b_select_next | select[index];
        end
        if (action[index] == ACTION_ADD) begin
          add_run_next = 1'b1;
        end
        if (action[index] == ACTION_START) begin
          mul_start_next = 1'b1;
        end
      end
    end

    // unload reads A into the x register, which feeds the output queue
    if (unload_issue && word != 11'd0) begin
      poly_access_next[0] = 1'b1;
      poly_index_next[0] = 10'(word - 11'd1);
    end
    if (unload_valid[2] && !unload_header[2]) begin
      x_load_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      poly_access <= '0;
      poly_write <= '0;
      twiddle_read <= 1'b0;
      coset_read <= 1'b0;
      x_load <= 1'b0;
      y_load <= 1'b0;
      a_load <= 1'b0;
      b_load <= 1'b0;
      add_run <= 1'b0;
      mul_start <= 1'b0;
      out_push <= 1'b0;
    end else begin
      poly_access <= poly_access_next;
      poly_write <= poly_write_next;
      twiddle_read <= twiddle_read_next;
      coset_read <= coset_read_next;
      x_load <= x_load_next;
      y_load <= y_load_next;
      a_load <= a_load_next;
      b_load <= b_load_next;
      add_run <= add_run_next;
      mul_start <= mul_start_next;
      out_push <= unload_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    poly_index <= poly_index_next;
    twiddle_inverse <= twiddle_inverse_next;
    twiddle_index <= twiddle_index_next;
    coset_index <= coset_index_next;
    out_last <= unload_last[3];
  end

  // SELECT COPIES
  // Each select of a 256-bit mux in the banks and the butterfly unit is
  // registered once for every column group, from the same next value.
  (* keep *) logic [1:0] write_source_copy [SELECT_COPIES];
  (* keep *) logic [1:0] x_select_copy [SELECT_COPIES];
  (* keep *) logic [1:0] y_select_copy [SELECT_COPIES];
  (* keep *) logic [1:0] a_select_copy [SELECT_COPIES];
  (* keep *) logic [1:0] b_select_copy [SELECT_COPIES];
  (* keep *) logic       out_header_copy [SELECT_COPIES];

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      write_source_copy[copy] <= write_source_next;
      x_select_copy[copy] <= x_select_next;
      y_select_copy[copy] <= y_select_next;
      a_select_copy[copy] <= a_select_next;
      b_select_copy[copy] <= b_select_next;
      out_header_copy[copy] <= unload_header[3];
    end
  end

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_select_copy
    assign write_source[copy] = write_source_copy[copy];
    assign x_select[copy] = x_select_copy[copy];
    assign y_select[copy] = y_select_copy[copy];
    assign a_select[copy] = a_select_copy[copy];
    assign b_select[copy] = b_select_copy[copy];
    assign out_header[copy] = out_header_copy[copy];
  end

  // SCHEDULE CHECKS
  if (!SCHEDULE_FITS) begin : g_schedule_clash
    $error("slot schedule clashes at BFLY_LATENCY %0d, MUL_LATENCY %0d", BFLY_LATENCY, MUL_LATENCY);
  end

  logic [EVENT_COUNT-1:0] fired;
  logic [5:0][EVENT_COUNT-1:0] bank_hits;
  logic [EVENT_COUNT-1:0] first_access;
  logic [EVENT_COUNT-1:0][2:0] event_pass;
  logic [7:0] issued;
  logic product_taken;

  always_ff @(posedge clk) begin
    fired <= fire;
  end

  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      for (int index = 0; index < EVENT_COUNT; index++) begin
        bank_hits[bank][index] = fire[index] && access[index] && target[index] == 3'(bank);
      end
    end
  end

  for (genvar index = 0; index < EVENT_COUNT; index++) begin : g_issue
    localparam slot_event_t EVENT = slot_event(index, MUL_LATENCY, BFLY_LATENCY);
    assign first_access[index] = EVENT.offset == 0;
    assign event_pass[index] = EVENT.pass;
  end

  always_comb begin
    issued = '0;
    for (int index = 0; index < EVENT_COUNT; index++) begin
      if (fired[index] && first_access[index]) begin
        issued[event_pass[index]] = 1'b1;
      end
    end
  end

  assign product_taken = (a_load && a_select[0] == OPERAND_OTHER) || (b_load && b_select[0] == OPERAND_OTHER) ||
                         (|poly_write && write_source[0] == SOURCE_PRODUCT);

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

  // one access a bank and cycle, and one write bus for all three banks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) reset_seen |-> $onehot0(poly_write))
    else $error("two polynomial writes in one cycle");

  for (genvar bank = 0; bank < 6; bank++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) reset_seen |-> $onehot0(bank_hits[bank]))
      else $error("two accesses to bank %0d in one cycle", bank);
  end

  // every event lands its planned offset after the first read of its slot
  for (genvar index = 0; index < EVENT_COUNT; index++) begin : g_offset_check
    localparam slot_event_t EVENT = slot_event(index, MUL_LATENCY, BFLY_LATENCY);
    if (EVENT.offset > 0 && EVENT.pass != 3'd7) begin : g_late
      assert property (@(posedge clk) disable iff (rst !== 1'b0) reset_seen && fired[index] |-> $past(issued[EVENT.pass], EVENT.offset))
        else $error("event %0d is off its slot", index);
    end
  end

  // the product is taken exactly when the multiplier has it
  assert property (@(posedge clk) disable iff (rst !== 1'b0) reset_seen |-> product_taken == mul_done)
    else $error("product taken off the multiplier's done");

  // at most one product a slot
  for (genvar gap = 1; gap < SLOT_CYCLES; gap++) begin : g_start_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) reset_seen && mul_start |-> !$past(mul_start, gap))
      else $error("multiplier started twice within a slot");
  end
`endif

endmodule
