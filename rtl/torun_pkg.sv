// Shared sizes, field constants and pipeline latencies of the quotient engine.
package torun_pkg;

  // DATAPATH SIZES
  localparam int WORD_BITS   = 256;
  localparam int DIGIT_BITS  = 16;                      // 8 or 16
  localparam int SLOT_CYCLES = WORD_BITS / DIGIT_BITS;  // cycles per product
  localparam int MAX_LOG_N   = 10;
  localparam int MIN_LOG_N   = 6;
  localparam int INDEX_BITS  = MAX_LOG_N;

  // BN254 SCALAR FIELD
  localparam logic [255:0] MODULUS =
    256'h30644e72e131a029b85045b68181585d2833e84879b9709143e1f593f0000001;

  // PACKET FIELDS
  localparam logic [3:0] TYPE_JOB         = 4'h1;
  localparam logic [3:0] TYPE_DATA_A      = 4'h2;
  localparam logic [3:0] TYPE_DATA_B      = 4'h3;
  localparam logic [3:0] TYPE_DATA_C      = 4'h4;
  localparam logic [3:0] TYPE_TWIDDLE_FWD = 4'h5;
  localparam logic [3:0] TYPE_TWIDDLE_INV = 4'h6;
  localparam logic [3:0] TYPE_COSET       = 4'h7;
  localparam logic [3:0] TYPE_H           = 4'h8;
  localparam logic [3:0] TYPE_STATUS      = 4'h9;

  localparam logic [3:0] STATUS_BAD_HEADER = 4'h1;
  localparam logic [3:0] STATUS_BAD_LENGTH = 4'h2;
  localparam logic [3:0] STATUS_BAD_WORD   = 4'h3;
  localparam logic [3:0] STATUS_NO_JOB     = 4'h4;
  localparam logic [3:0] STATUS_REFUSED    = 4'h5;

  // LOAD TARGETS
  typedef enum logic [2:0] {
    LOAD_A       = 3'd0,
    LOAD_B       = 3'd1,
    LOAD_C       = 3'd2,
    LOAD_TW_FWD  = 3'd3,
    LOAD_TW_INV  = 3'd4,
    LOAD_COSET   = 3'd5
  } load_target_t;

  // MULTIPLIER
  // Cycles from start to done beyond one step a digit: operand staging, the low digits
  // ahead of the quotient, the first quotient and the final reduction.
  localparam int MUL_EXTRA_CYCLES = 4;

  function automatic int mul_latency(input int digit_bits);
    return WORD_BITS / digit_bits + MUL_EXTRA_CYCLES;
  endfunction

  localparam int MUL_LATENCY = mul_latency(DIGIT_BITS);

  // SCHEDULE
  // Every access of a slot sits at a fixed offset from the slot's first read.
  // A forward butterfly spends the read, the read register and the operand
  // register before its product, and the add register, the add stage and two
  // writes after it, so BFLY_LATENCY is MUL_LATENCY plus six.
  localparam int READ_TO_LOAD      = 2;   // access to operand register load
  localparam int BFLY_EXTRA_STAGES = 6;
  localparam int BFLY_LATENCY      = MUL_LATENCY + BFLY_EXTRA_STAGES;
  localparam int RING_SLOTS        = 4;   // slots in flight at once

  // passes
  localparam logic [2:0] PASS_INVERSE = 3'd0;
  localparam logic [2:0] PASS_COSET   = 3'd1;
  localparam logic [2:0] PASS_FORWARD = 3'd2;
  localparam logic [2:0] PASS_PRODUCT = 3'd3;   // A * B - C
  localparam logic [2:0] PASS_SCALE   = 3'd4;   // A * Z

  // actions
  localparam logic [2:0] ACTION_READ   = 3'd0;
  localparam logic [2:0] ACTION_WRITE  = 3'd1;
  localparam logic [2:0] ACTION_LOAD_X = 3'd2;
  localparam logic [2:0] ACTION_LOAD_Y = 3'd3;
  localparam logic [2:0] ACTION_LOAD_A = 3'd4;
  localparam logic [2:0] ACTION_LOAD_B = 3'd5;
  localparam logic [2:0] ACTION_ADD    = 3'd6;
  localparam logic [2:0] ACTION_START  = 3'd7;

  // banks, BANK_POLY is the polynomial of the slot
  localparam logic [2:0] BANK_A       = 3'd0;
  localparam logic [2:0] BANK_B       = 3'd1;
  localparam logic [2:0] BANK_C       = 3'd2;
  localparam logic [2:0] BANK_POLY    = 3'd3;
  localparam logic [2:0] BANK_TWIDDLE = 3'd4;
  localparam logic [2:0] BANK_COSET   = 3'd5;
  localparam logic [2:0] BANK_NONE    = 3'd6;

  // address fields of a slot
  localparam logic [1:0] FIELD_U       = 2'd0;
  localparam logic [1:0] FIELD_V       = 2'd1;
  localparam logic [1:0] FIELD_TWIDDLE = 2'd2;
  localparam logic [1:0] FIELD_COSET   = 2'd3;

  // data sources of writes and register loads
  localparam logic [1:0] SOURCE_BANK    = 2'd0;   // read register of the event's bank
  localparam logic [1:0] SOURCE_SUM     = 2'd1;
  localparam logic [1:0] SOURCE_DIFF    = 2'd2;
  localparam logic [1:0] SOURCE_PRODUCT = 2'd3;

  // Z has no bank, so a y load from BANK_NONE takes Z
  typedef struct packed {
    logic [2:0] pass;
    logic [2:0] action;
    logic [2:0] bank;
    logic [1:0] field;
    logic [1:0] source;
    int         offset;
  } slot_event_t;

  localparam int EVENT_COUNT = 43;

  function automatic slot_event_t make_event(logic [2:0] pass, logic [2:0] action, logic [2:0] bank,
                                             logic [1:0] field, logic [1:0] source, int offset);
    slot_event_t result;
    result.pass   = pass;
    result.action = action;
    result.bank   = bank;
    result.field  = field;
    result.source = source;
    result.offset = offset;
    return result;
  endfunction

  // Event table. The inverse writes u + v early and starts the product of
  // u - v once both are read. The forward pass reads u late, when w * v is due.
  function automatic slot_event_t slot_event(int index, int multiplier_latency, int latency);
    int start;
    start = latency - multiplier_latency;
    case (index)
      // inverse transform
      0:  return make_event(PASS_INVERSE, ACTION_READ,   BANK_POLY,    FIELD_U,       SOURCE_BANK,    0);
      1:  return make_event(PASS_INVERSE, ACTION_READ,   BANK_POLY,    FIELD_V,       SOURCE_BANK,    1);
      2:  return make_event(PASS_INVERSE, ACTION_LOAD_A, BANK_POLY,    FIELD_U,       SOURCE_BANK,    READ_TO_LOAD);
      3:  return make_event(PASS_INVERSE, ACTION_LOAD_B, BANK_POLY,    FIELD_U,       SOURCE_BANK,    1 + READ_TO_LOAD);
      4:  return make_event(PASS_INVERSE, ACTION_ADD,    BANK_NONE,    FIELD_U,       SOURCE_BANK,    2 + READ_TO_LOAD);
      5:  return make_event(PASS_INVERSE, ACTION_WRITE,  BANK_POLY,    FIELD_U,       SOURCE_SUM,     3 + READ_TO_LOAD);
      6:  return make_event(PASS_INVERSE, ACTION_READ,   BANK_TWIDDLE, FIELD_TWIDDLE, SOURCE_BANK,    start - 1 - READ_TO_LOAD);
      7:  return make_event(PASS_INVERSE, ACTION_LOAD_X, BANK_NONE,    FIELD_U,       SOURCE_DIFF,    start - 1);
      8:  return make_event(PASS_INVERSE, ACTION_LOAD_Y, BANK_TWIDDLE, FIELD_U,       SOURCE_BANK,    start - 1);
      9:  return make_event(PASS_INVERSE, ACTION_START,  BANK_NONE,    FIELD_U,       SOURCE_BANK,    start);
      10: return make_event(PASS_INVERSE, ACTION_WRITE,  BANK_POLY,    FIELD_V,       SOURCE_PRODUCT, latency);
      // coset scaling
      11: return make_event(PASS_COSET,   ACTION_READ,   BANK_POLY,    FIELD_U,       SOURCE_BANK,    0);
      12: return make_event(PASS_COSET,   ACTION_READ,   BANK_COSET,   FIELD_COSET,   SOURCE_BANK,    0);
      13: return make_event(PASS_COSET,   ACTION_LOAD_X, BANK_POLY,    FIELD_U,       SOURCE_BANK,    READ_TO_LOAD);
      14: return make_event(PASS_COSET,   ACTION_LOAD_Y, BANK_COSET,   FIELD_U,       SOURCE_BANK,    READ_TO_LOAD);
      15: return make_event(PASS_COSET,   ACTION_START,  BANK_NONE,    FIELD_U,       SOURCE_BANK,    READ_TO_LOAD + 1);
      16: return make_event(PASS_COSET,   ACTION_WRITE,  BANK_POLY,    FIELD_U,       SOURCE_PRODUCT, READ_TO_LOAD + 1 + multiplier_latency);
      // forward transform
      17: return make_event(PASS_FORWARD, ACTION_READ,   BANK_POLY,    FIELD_V,       SOURCE_BANK,    0);
      18: return make_event(PASS_FORWARD, ACTION_READ,   BANK_TWIDDLE, FIELD_TWIDDLE, SOURCE_BANK,    0);
      19: return make_event(PASS_FORWARD, ACTION_LOAD_X, BANK_POLY,    FIELD_U,       SOURCE_BANK,    READ_TO_LOAD);
      20: return make_event(PASS_FORWARD, ACTION_LOAD_Y, BANK_TWIDDLE, FIELD_U,       SOURCE_BANK,    READ_TO_LOAD);
      21: return make_event(PASS_FORWARD, ACTION_START,  BANK_NONE,    FIELD_U,       SOURCE_BANK,    READ_TO_LOAD + 1);
      22: return make_event(PASS_FORWARD, ACTION_LOAD_B, BANK_NONE,    FIELD_U,       SOURCE_PRODUCT, READ_TO_LOAD + 1 + multiplier_latency);
      23: return make_event(PASS_FORWARD, ACTION_READ,   BANK_POLY,    FIELD_U,       SOURCE_BANK,    latency - 3 - READ_TO_LOAD);
      24: return make_event(PASS_FORWARD, ACTION_LOAD_A, BANK_POLY,    FIELD_U,       SOURCE_BANK,    latency - 3);
      25: return make_event(PASS_FORWARD, ACTION_ADD,    BANK_NONE,    FIELD_U,       SOURCE_BANK,    latency - 2);
      26: return make_event(PASS_FORWARD, ACTION_WRITE,  BANK_POLY,    FIELD_U,       SOURCE_SUM,     latency - 1);
      27: return make_event(PASS_FORWARD, ACTION_WRITE,  BANK_POLY,    FIELD_V,       SOURCE_DIFF,    latency);
      // A * B - C, with C read late
      28: return make_event(PASS_PRODUCT, ACTION_READ,   BANK_A,       FIELD_U,       SOURCE_BANK,    0);
      29: return make_event(PASS_PRODUCT, ACTION_READ,   BANK_B,       FIELD_U,       SOURCE_BANK,    0);
      30: return make_event(PASS_PRODUCT, ACTION_LOAD_X, BANK_A,       FIELD_U,       SOURCE_BANK,    READ_TO_LOAD);
      31: return make_event(PASS_PRODUCT, ACTION_LOAD_Y, BANK_B,       FIELD_U,       SOURCE_BANK,    READ_TO_LOAD);
      32: return make_event(PASS_PRODUCT, ACTION_START,  BANK_NONE,    FIELD_U,       SOURCE_BANK,    READ_TO_LOAD + 1);
      33: return make_event(PASS_PRODUCT, ACTION_LOAD_A, BANK_NONE,    FIELD_U,       SOURCE_PRODUCT, READ_TO_LOAD + 1 + multiplier_latency);
      34: return make_event(PASS_PRODUCT, ACTION_READ,   BANK_C,       FIELD_U,       SOURCE_BANK,    1 + multiplier_latency);
      35: return make_event(PASS_PRODUCT, ACTION_LOAD_B, BANK_C,       FIELD_U,       SOURCE_BANK,    1 + multiplier_latency + READ_TO_LOAD);
      36: return make_event(PASS_PRODUCT, ACTION_ADD,    BANK_NONE,    FIELD_U,       SOURCE_BANK,    2 + multiplier_latency + READ_TO_LOAD);
      37: return make_event(PASS_PRODUCT, ACTION_WRITE,  BANK_A,       FIELD_U,       SOURCE_DIFF,    3 + multiplier_latency + READ_TO_LOAD);
      // times Z
      38: return make_event(PASS_SCALE,   ACTION_READ,   BANK_A,       FIELD_U,       SOURCE_BANK,    0);
      39: return make_event(PASS_SCALE,   ACTION_LOAD_X, BANK_A,       FIELD_U,       SOURCE_BANK,    READ_TO_LOAD);
      40: return make_event(PASS_SCALE,   ACTION_LOAD_Y, BANK_NONE,    FIELD_U,       SOURCE_BANK,    READ_TO_LOAD);
      41: return make_event(PASS_SCALE,   ACTION_START,  BANK_NONE,    FIELD_U,       SOURCE_BANK,    READ_TO_LOAD + 1);
      42: return make_event(PASS_SCALE,   ACTION_WRITE,  BANK_A,       FIELD_U,       SOURCE_PRODUCT, READ_TO_LOAD + 1 + multiplier_latency);
      default: return make_event(3'd7,    ACTION_READ,   BANK_NONE,    FIELD_U,       SOURCE_BANK,    0);
    endcase
  endfunction

  function automatic bit is_access(slot_event_t entry);
    return entry.action == ACTION_READ || entry.action == ACTION_WRITE;
  endfunction

  // BANK_POLY can be any of A, B and C
  function automatic bit banks_meet(logic [2:0] first, logic [2:0] second);
    if (first == second) begin
      return 1'b1;
    end
    if (first == BANK_POLY) begin
      return second <= BANK_C;
    end
    if (second == BANK_POLY) begin
      return first <= BANK_C;
    end
    return 1'b0;
  endfunction

  function automatic int latest_offset(int multiplier_latency, int latency);
    int result;
    result = 0;
    for (int index = 0; index < EVENT_COUNT; index++) begin
      if (slot_event(index, multiplier_latency, latency).offset > result) begin
        result = slot_event(index, multiplier_latency, latency).offset;
      end
    end
    return result;
  endfunction

  // an event of the pass with this action and bank, or any bank for BANK_NONE, in [earliest, latest]
  function automatic bit has_event(logic [2:0] pass, logic [2:0] action, logic [2:0] bank,
                                   int earliest, int latest, int multiplier_latency, int latency);
    slot_event_t entry;
    for (int index = 0; index < EVENT_COUNT; index++) begin
      entry = slot_event(index, multiplier_latency, latency);
      if (entry.pass == pass && entry.action == action && (bank == BANK_NONE || entry.bank == bank) &&
          entry.offset >= earliest && entry.offset <= latest) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Checks a schedule at one digit width. Accesses of one pass that can meet on
  // a macro must fall on distinct phases of the slot, and every register must be
  // loaded after its data arrives and used before the next slot reloads it.
  function automatic bit schedule_fits(int slot_cycles, int multiplier_latency, int latency);
    slot_event_t entry;
    slot_event_t other;
    if (latency > 3 * slot_cycles + 12) begin
      return 1'b0;
    end
    if (latest_offset(multiplier_latency, latency) >= RING_SLOTS * slot_cycles) begin
      return 1'b0;
    end

    // the next stage of a polynomial starts two steps after its last one
    if (latest_offset(multiplier_latency, latency) >= (1 << MIN_LOG_N) * slot_cycles) begin
      return 1'b0;
    end
    for (int index = 0; index < EVENT_COUNT; index++) begin
      entry = slot_event(index, multiplier_latency, latency);
      if (entry.offset < 0) begin
        return 1'b0;
      end

      // one access per macro and cycle
      for (int later = index + 1; later < EVENT_COUNT; later++) begin
        other = slot_event(later, multiplier_latency, latency);
        if (is_access(entry) && is_access(other) && entry.pass == other.pass && banks_meet(entry.bank, other.bank) &&
            entry.offset % slot_cycles == other.offset % slot_cycles) begin
          return 1'b0;
        end
      end

      // bank data is in the read register exactly READ_TO_LOAD after the read
      if (!is_access(entry) && entry.action != ACTION_ADD && entry.action != ACTION_START && entry.source == SOURCE_BANK &&
          entry.bank != BANK_NONE &&
          !has_event(entry.pass, ACTION_READ, entry.bank, entry.offset - READ_TO_LOAD, entry.offset - READ_TO_LOAD,
                     multiplier_latency, latency)) begin
        return 1'b0;
      end

      // the product is taken in the cycle of the multiplier's done
      if (entry.action != ACTION_START && entry.source == SOURCE_PRODUCT &&
          !has_event(entry.pass, ACTION_START, BANK_NONE, entry.offset - multiplier_latency, entry.offset - multiplier_latency,
                     multiplier_latency, latency)) begin
        return 1'b0;
      end

      // sum and difference live from the add stage until the next slot's add
      if ((entry.source == SOURCE_SUM || entry.source == SOURCE_DIFF) &&
          !has_event(entry.pass, ACTION_ADD, BANK_NONE, entry.offset - slot_cycles, entry.offset - 1,
                     multiplier_latency, latency)) begin
        return 1'b0;
      end

      // both add operands loaded within a slot before the add
      if (entry.action == ACTION_ADD &&
          (!has_event(entry.pass, ACTION_LOAD_A, BANK_NONE, entry.offset - slot_cycles + 1, entry.offset - 1,
                      multiplier_latency, latency) ||
           !has_event(entry.pass, ACTION_LOAD_B, BANK_NONE, entry.offset - slot_cycles + 1, entry.offset - 1,
                      multiplier_latency, latency))) begin
        return 1'b0;
      end

      // both multiplier operands loaded in the cycle before the start
      if (entry.action == ACTION_START &&
          (!has_event(entry.pass, ACTION_LOAD_X, BANK_NONE, entry.offset - 1, entry.offset - 1, multiplier_latency, latency) ||
           !has_event(entry.pass, ACTION_LOAD_Y, BANK_NONE, entry.offset - 1, entry.offset - 1, multiplier_latency, latency))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Slots left empty at a change of pass, so that every access of the old pass
  // ends before the new pass reads.
  localparam int DRAIN_SLOTS = latest_offset(MUL_LATENCY, BFLY_LATENCY) / SLOT_CYCLES;

  // Checked at both digit widths, whichever is built. The scheduler reports a
  // clash with $error, which Verilator takes for a warning, so a clash also
  // leaves this array without elements, which every tool rejects.
  localparam bit SCHEDULE_FITS =
    schedule_fits(WORD_BITS / 16, mul_latency(16), mul_latency(16) + BFLY_EXTRA_STAGES) &&
    schedule_fits(WORD_BITS / 8, mul_latency(8), mul_latency(8) + BFLY_EXTRA_STAGES) &&
    schedule_fits(SLOT_CYCLES, MUL_LATENCY, BFLY_LATENCY);
  localparam bit SCHEDULE_CHECK [SCHEDULE_FITS ? 1 : 0] = '{1'b1};

  // operand selects of the butterfly unit
  localparam logic [1:0] OPERAND_A     = 2'd0;
  localparam logic [1:0] OPERAND_B     = 2'd1;
  localparam logic [1:0] OPERAND_C     = 2'd2;
  localparam logic [1:0] OPERAND_OTHER = 2'd3;   // x: difference, add inputs: product
  localparam logic [1:0] OPERAND_TWIDDLE = 2'd0;   // y register
  localparam logic [1:0] OPERAND_COSET   = 2'd1;
  localparam logic [1:0] OPERAND_Y_B     = 2'd2;
  localparam logic [1:0] OPERAND_Z       = 2'd3;

  // Copies of every select of a 256-bit mux, one copy a column group of at
  // most 43 columns, so no copy drives more than 48 loads.
  localparam int SELECT_COPIES  = 6;
  localparam int SELECT_COLUMNS = (WORD_BITS + SELECT_COPIES - 1) / SELECT_COPIES;

  function automatic int select_width(int copy);
    return copy == SELECT_COPIES - 1 ? WORD_BITS - copy * SELECT_COLUMNS : SELECT_COLUMNS;
  endfunction

endpackage
