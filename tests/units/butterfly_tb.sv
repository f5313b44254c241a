// Unit bench for the butterfly unit's operand registers, modular add and subtract, and output word.
module butterfly_tb;
  import torun_pkg::*;

  // r as given in TORUN-NTT interface, section Field elements
  localparam logic [256:0] FIELD_MODULUS =
    257'h30644e72e131a029b85045b68181585d2833e84879b9709143e1f593f0000001;
  localparam int RANDOM_SLOTS  = 3000;
  localparam int WIDE_CYCLES   = 600;
  localparam int MINIMUM_LOADS = 20;   // for every select code of every register

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst;
  logic [255:0] read_a;
  logic [255:0] read_b;
  logic [255:0] read_c;
  logic [255:0] read_twiddle;
  logic [255:0] read_coset;
  logic [255:0] job_z;
  logic [255:0] product;
  logic [3:0]   job_log_n;
  logic [7:0]   job_tag;
  logic         x_load;
  logic [SELECT_COPIES-1:0][1:0] x_select;
  logic         y_load;
  logic [SELECT_COPIES-1:0][1:0] y_select;
  logic         a_load;
  logic [SELECT_COPIES-1:0][1:0] a_select;
  logic         b_load;
  logic [SELECT_COPIES-1:0][1:0] b_select;
  logic         add_run;
  logic [SELECT_COPIES-1:0] out_header;
  logic [255:0] operand_x;
  logic [255:0] operand_y;
  logic [255:0] sum;
  logic [255:0] diff;
  logic [255:0] out_data;

  butterfly u_dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .read_a       (read_a),
    .read_b       (read_b),
    .read_c       (read_c),
    .read_twiddle (read_twiddle),
    .read_coset   (read_coset),
    .job_z        (job_z),
    .product      (product),
    .job_log_n    (job_log_n),
    .job_tag      (job_tag),
    .x_load       (x_load),
    .x_select     (x_select),
    .y_load       (y_load),
    .y_select     (y_select),
    .a_load       (a_load),
    .a_select     (a_select),
    .b_load       (b_load),
    .b_select     (b_select),
    .add_run      (add_run),
    .out_header   (out_header),
    .operand_x    (operand_x),
    .operand_y    (operand_y),
    .sum          (sum),
    .diff         (diff),
    .out_data     (out_data)
  );

  int errors = 0;
  int cycle = 0;
  int seed = 11;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // VALUES
  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [255:0] random_element();
    return 256'(257'(random_word()) % FIELD_MODULUS);
  endfunction

  // columns of one select copy
  function automatic logic [255:0] group_mask(input int copy);
    return ((256'd1 << select_width(copy)) - 256'd1) << (copy * SELECT_COLUMNS);
  endfunction

  // H header word by field: mark, TAG, LOG_N and TYPE, the rest 0
  function automatic logic [255:0] h_header(input logic [3:0] log_n, input logic [7:0] tag);
    logic [255:0] word;
    word = '0;
    word[255] = 1'b1;
    word[23:16] = tag;
    word[7:4] = log_n;
    word[3:0] = TYPE_H;
    return word;
  endfunction

  // REFERENCE MODEL
  // Registers as the port description defines them, updated at the rising edge from the
  // inputs of the cycle before.
  logic [255:0] model_x;
  logic [255:0] model_y;
  logic [255:0] model_a;
  logic [255:0] model_b;
  logic [255:0] model_sum;
  logic [255:0] model_diff;
  bit           x_known;
  bit           y_known;
  bit           a_known;
  bit           b_known;
  bit           result_known;
  int           adds;
  int           sum_wraps;
  int           diff_wraps;
  int           x_loads [SELECT_COPIES][4];   // by copy and select code
  int           y_loads [SELECT_COPIES][4];
  int           a_loads [SELECT_COPIES][4];
  int           b_loads [SELECT_COPIES][4];
  int           mixed_loads;
  int           header_copies [SELECT_COPIES];

  function automatic logic [255:0] x_source(input logic [1:0] code);
    case (code)
      OPERAND_A: return read_a;
      OPERAND_B: return read_b;
      OPERAND_C: return read_c;
      default: return model_diff;
    endcase
  endfunction

  function automatic logic [255:0] y_source(input logic [1:0] code);
    case (code)
      OPERAND_TWIDDLE: return read_twiddle;
      OPERAND_COSET: return read_coset;
      OPERAND_Y_B: return read_b;
      default: return job_z;
    endcase
  endfunction

  function automatic logic [255:0] add_source(input logic [1:0] code);
    case (code)
      OPERAND_A: return read_a;
      OPERAND_B: return read_b;
      OPERAND_C: return read_c;
      default: return product;
    endcase
  endfunction

  always @(posedge clk) begin
    logic [255:0] x_next;
    logic [255:0] y_next;
    logic [255:0] a_next;
    logic [255:0] b_next;
    logic [256:0] total;

    cycle = cycle + 1;
    x_next = '0;
    y_next = '0;
    a_next = '0;
    b_next = '0;
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      x_next |= x_source(x_select[copy]) & group_mask(copy);
      y_next |= y_source(y_select[copy]) & group_mask(copy);
      a_next |= add_source(a_select[copy]) & group_mask(copy);
      b_next |= add_source(b_select[copy]) & group_mask(copy);
    end

    if (rst) begin
      x_known <= 1'b0;
      y_known <= 1'b0;
      a_known <= 1'b0;
      b_known <= 1'b0;
      result_known <= 1'b0;
    end else begin
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        x_loads[copy][x_select[copy]] += x_load;
        y_loads[copy][y_select[copy]] += y_load;
        a_loads[copy][a_select[copy]] += a_load;
        b_loads[copy][b_select[copy]] += b_load;
      end
      if (x_load) begin
        model_x <= x_next;
        x_known <= 1'b1;
      end
      if (y_load) begin
        model_y <= y_next;
        y_known <= 1'b1;
      end
      if (a_load) begin
        model_a <= a_next;
        a_known <= 1'b1;
      end
      if (b_load) begin
        model_b <= b_next;
        b_known <= 1'b1;
      end
      if (add_run) begin
        check(a_known && b_known && 257'(model_a) < FIELD_MODULUS && 257'(model_b) < FIELD_MODULUS,
              "bench fault: add without both operands loaded below r");
        total = 257'(model_a) + 257'(model_b);
        model_sum <= (total >= FIELD_MODULUS) ? 256'(total - FIELD_MODULUS) : 256'(total);
        model_diff <= (model_a >= model_b) ? model_a - model_b : 256'(257'(model_a) + FIELD_MODULUS - 257'(model_b));
        result_known <= 1'b1;
        adds++;
        sum_wraps += (total >= FIELD_MODULUS);
        diff_wraps += (model_a < model_b);
      end
    end
  end

  // Outputs are compared at every falling edge, and inputs change one time unit later, so
  // a register that changes without its load shows at once.
  always @(negedge clk) begin
    logic [255:0] header;
    logic [255:0] expected_out;

    if (!rst) begin
      if (x_known) begin
        check(operand_x === model_x, $sformatf("operand_x %h, expected %h", operand_x, model_x));
      end
      if (y_known) begin
        check(operand_y === model_y, $sformatf("operand_y %h, expected %h", operand_y, model_y));
      end
      if (result_known) begin
        check(sum === model_sum, $sformatf("sum %h, expected %h (a %h, b %h)", sum, model_sum, model_a, model_b));
        check(diff === model_diff, $sformatf("diff %h, expected %h (a %h, b %h)", diff, model_diff, model_a, model_b));
      end

      header = h_header(job_log_n, job_tag);
      expected_out = '0;
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        expected_out |= (out_header[copy] ? header : model_x) & group_mask(copy);
      end
      if (x_known || &out_header) begin
        check(out_data === expected_out, $sformatf("out_data %h, expected %h (header copies %b)", out_data,
                                                   expected_out, out_header));
      end
    end
  end

  // STIMULUS
  // Every source carries a fresh element in every cycle. A loaded operand is spread over the
  // sources that its select copies name, one column group each, so a copy that steers the
  // wrong columns gives a wrong value.
  bit wide_sources;    // sources take any 256-bit word, no add runs
  bit mixed_selects;   // select copies may differ from one another

  function automatic logic [255:0] source_word();
    return wide_sources ? random_word() : random_element();
  endfunction

  function automatic logic [SELECT_COPIES-1:0][1:0] random_select();
    logic [SELECT_COPIES-1:0][1:0] codes;
    logic [1:0] common;
    common = 2'($urandom_range(0, 3));
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      codes[copy] = mixed_selects ? 2'($urandom_range(0, 3)) : common;
    end
    return codes;
  endfunction

  task automatic place(input logic [1:0] code, input int copy, input logic [255:0] value);
    logic [255:0] mask;
    mask = group_mask(copy);
    case (code)
      OPERAND_A: read_a = (read_a & ~mask) | (value & mask);
      OPERAND_B: read_b = (read_b & ~mask) | (value & mask);
      OPERAND_C: read_c = (read_c & ~mask) | (value & mask);
      default: product = (product & ~mask) | (value & mask);
    endcase
  endtask

  // One cycle. An add operand is placed after the sources are drawn. When a and b load
  // together, each copy of b's select names a source other than a's, so the two do not
  // overwrite each other.
  task automatic step(input bit add, input bit take_a, input logic [255:0] a_value, input bit take_b,
                      input logic [255:0] b_value);
    read_a = source_word();
    read_b = source_word();
    read_c = source_word();
    read_twiddle = source_word();
    read_coset = source_word();
    job_z = source_word();
    product = source_word();
    if ($urandom_range(0, 63) == 0) begin
      job_log_n = 4'($urandom);
      job_tag = 8'($urandom);
    end

    a_load = take_a;
    a_select = random_select();
    if (take_a) begin
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        place(a_select[copy], copy, a_value);
      end
    end

    b_load = take_b;
    b_select = random_select();
    if (take_b) begin
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        if (take_a && b_select[copy] == a_select[copy]) begin
          b_select[copy] = b_select[copy] + 2'($urandom_range(1, 3));
        end
        place(b_select[copy], copy, b_value);
      end
    end

    // x takes the difference only while one is held and not at an add edge
    x_load = ($urandom_range(0, 3) == 0);
    x_select = random_select();
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      if (x_select[copy] == OPERAND_OTHER && (!result_known || add)) begin
        x_select[copy] = 2'($urandom_range(0, 2));
      end
    end
    y_load = ($urandom_range(0, 3) == 0);
    y_select = random_select();

    if (x_load && x_select != {SELECT_COPIES{x_select[0]}}) begin
      mixed_loads++;
    end

    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      out_header[copy] = mixed_selects ? 1'($urandom) : ($urandom_range(0, 3) == 0);
    end
    if (!mixed_selects) begin
      out_header = {SELECT_COPIES{out_header[0]}};
    end
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      header_copies[copy] += out_header[copy];
    end

    add_run = add;
    @(negedge clk);
    #1;
  endtask

  // One slot of the schedule's add. The add runs at most once in SLOT_CYCLES cycles, and a and
  // b each load once in the SLOT_CYCLES - 1 cycles before it, in either order or together.
  task automatic add_slot(input logic [255:0] a_value, input logic [255:0] b_value);
    int gap;
    int add_at;
    int a_at;
    int b_at;

    gap = $urandom_range(0, 3);
    add_at = SLOT_CYCLES - 1 + gap;
    a_at = $urandom_range(gap, add_at - 1);
    b_at = $urandom_range(gap, add_at - 1);
    mixed_selects = ($urandom_range(0, 1) == 1);
    for (int offset = 0; offset <= add_at; offset++) begin
      step(offset == add_at, offset == a_at, a_value, offset == b_at, b_value);
    end
  endtask

  function automatic logic [255:0] field(input logic [256:0] value);
    return 256'(value % FIELD_MODULUS);
  endfunction

  initial begin
    logic [255:0] value;
    logic [255:0] other;
    logic [255:0] power;
    logic [255:0] last;
    logic [255:0] half;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    rst = 1'b1;
    mixed_selects = 1'b0;
    wide_sources = 1'b0;
    job_log_n = 4'd6;
    job_tag = 8'h00;
    {x_load, y_load, a_load, b_load, add_run} = '0;
    x_select = '0;
    y_select = '0;
    a_select = '0;
    b_select = '0;
    out_header = '0;
    repeat (4) @(negedge clk);
    #1;
    rst = 1'b0;

    // EDGE VALUES
    last = FIELD_MODULUS[255:0] - 256'd1;
    half = FIELD_MODULUS[256:1];   // (r - 1) / 2
    add_slot(0, 0);
    add_slot(0, last);
    add_slot(last, 0);
    add_slot(last, last);
    add_slot(1, last);
    add_slot(last, 1);
    add_slot(0, 1);
    add_slot(1, 0);
    add_slot(1, 1);
    add_slot(last, last - 256'd1);
    add_slot(last - 256'd1, last);
    add_slot(half, half);
    add_slot(half, half + 256'd1);
    add_slot(half + 256'd1, half);
    add_slot(half + 256'd1, half + 256'd1);

    // AROUND POWERS OF TWO
    // a + b lands on r - 1, r and r + 1, and a - b on -1, 0 and 1.
    for (int k = 0; k < 254; k++) begin
      power = 256'd1 << k;
      add_slot(power, 0);
      add_slot(0, power);
      add_slot(power, field(FIELD_MODULUS - power));
      add_slot(power, field(FIELD_MODULUS - power - 1));
      add_slot(power, field(FIELD_MODULUS - power + 1));
      add_slot(power - 256'd1, power);
      add_slot(field(FIELD_MODULUS - power), field(FIELD_MODULUS - power + 1));
    end

    // RANDOM OPERANDS
    for (int index = 0; index < RANDOM_SLOTS; index++) begin
      value = random_element();
      case ($urandom_range(0, 5))
        0: other = value;
        1: other = field(FIELD_MODULUS - value + $urandom_range(0, 4) - 2);
        2: other = field(257'(value) + $urandom_range(0, 4) + FIELD_MODULUS - 2);
        3: begin
          value = field(FIELD_MODULUS - 1 - $urandom_range(0, 1023));
          other = random_element();
        end
        4: begin
          value = 256'($urandom_range(0, 1023));
          other = random_element();
        end
        default: other = random_element();
      endcase
      if ($urandom_range(0, 1) == 1) begin
        add_slot(value, other);
      end else begin
        add_slot(other, value);
      end
    end

    // WIDE WORDS
    // The operand registers and the output word carry any 256-bit word, not only elements.
    wide_sources = 1'b1;
    for (int index = 0; index < WIDE_CYCLES; index++) begin
      mixed_selects = (index % 100 >= 50);
      step(1'b0, 1'b0, '0, 1'b0, '0);
    end

    // SELECT COVERAGE
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      for (int code = 0; code < 4; code++) begin
        check(x_loads[copy][code] >= MINIMUM_LOADS && y_loads[copy][code] >= MINIMUM_LOADS &&
              a_loads[copy][code] >= MINIMUM_LOADS && b_loads[copy][code] >= MINIMUM_LOADS,
              $sformatf("too few loads through select copy %0d with code %0d", copy, code));
      end
      check(header_copies[copy] >= MINIMUM_LOADS, $sformatf("header copy %0d rarely set", copy));
    end
    check(mixed_loads >= MINIMUM_LOADS, "too few x loads with mixed select copies");
    check(adds > 4000 && sum_wraps > adds / 5 && diff_wraps > adds / 5, "too few adds of each kind");

    if (errors == 0) begin
      $display("BENCH PASS butterfly (%0d adds, %0d sums and %0d differences wrapped, %0d cycles, seed %0d)", adds,
               sum_wraps, diff_wraps, cycle, seed);
    end else begin
      $display("BENCH FAIL butterfly: %0d errors, %0d adds, seed %0d", errors, adds, seed);
      $error("butterfly bench failed");
    end
    $finish;
  end

endmodule
