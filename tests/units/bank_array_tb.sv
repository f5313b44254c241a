// Unit bench for the bank array and its macro clock gates.
module bank_array_tb;
  import torun_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst;
  logic scan_en;

  // NEXT-CYCLE REQUESTS
  // The driver sets these on the falling edge, one cycle ahead of the registered requests,
  // as the stream input and the scheduler give them.
  logic            load_next;
  load_target_t    load_target_next;
  logic [9:0]      load_index_next;
  logic [255:0]    load_data_next;
  logic [2:0]      poly_access_next;
  logic [2:0]      poly_write_next;
  logic [2:0][9:0] poly_index_next;
  logic [1:0]      source_next;
  logic            twiddle_read_next;
  logic            twiddle_inverse_next;
  logic [8:0]      twiddle_index_next;
  logic            coset_read_next;
  logic [9:0]      coset_index_next;
  logic [255:0]    sum_next;
  logic [255:0]    diff_next;
  logic [255:0]    product_next;

  // REGISTERED REQUESTS
  logic            load_valid;
  load_target_t    load_target;
  logic [9:0]      load_index;
  logic [255:0]    load_data;
  logic [2:0]      poly_access;
  logic [2:0]      poly_write;
  logic [2:0][9:0] poly_index;
  logic [SELECT_COPIES-1:0][1:0] write_source;
  logic            twiddle_read;
  logic            twiddle_inverse;
  logic [8:0]      twiddle_index;
  logic            coset_read;
  logic [9:0]      coset_index;
  logic [255:0]    sum;
  logic [255:0]    diff;
  logic [255:0]    product;

  always @(posedge clk) begin
    if (rst) begin
      load_valid   <= 1'b0;
      poly_access  <= '0;
      poly_write   <= '0;
      twiddle_read <= 1'b0;
      coset_read   <= 1'b0;
    end else begin
      load_valid   <= load_next;
      poly_access  <= poly_access_next;
      poly_write   <= poly_write_next;
      twiddle_read <= twiddle_read_next;
      coset_read   <= coset_read_next;
    end
    load_target     <= load_target_next;
    load_index      <= load_index_next;
    load_data       <= load_data_next;
    poly_index      <= poly_index_next;
    write_source    <= {SELECT_COPIES{source_next}};
    twiddle_inverse <= twiddle_inverse_next;
    twiddle_index   <= twiddle_index_next;
    coset_index     <= coset_index_next;
    sum             <= sum_next;
    diff            <= diff_next;
    product         <= product_next;
  end

  logic [255:0] read_a;
  logic [255:0] read_b;
  logic [255:0] read_c;
  logic [255:0] read_twiddle;
  logic [255:0] read_coset;

  bank_array u_dut (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .load_valid           (load_valid),
    .load_target          (load_target),
    .load_index           (load_index),
    .load_data            (load_data),
    .load_next            (load_next),
    .load_target_next     (load_target_next),
    .load_index_next      (load_index_next),
    .poly_access_next     (poly_access_next),
    .poly_index_next      (poly_index_next),
    .twiddle_read_next    (twiddle_read_next),
    .twiddle_inverse_next (twiddle_inverse_next),
    .twiddle_index_next   (twiddle_index_next),
    .coset_read_next      (coset_read_next),
    .coset_index_next     (coset_index_next),
    .poly_access          (poly_access),
    .poly_write           (poly_write),
    .poly_index           (poly_index),
    .write_source         (write_source),
    .twiddle_read         (twiddle_read),
    .twiddle_inverse      (twiddle_inverse),
    .twiddle_index        (twiddle_index),
    .coset_read           (coset_read),
    .coset_index          (coset_index),
    .sum                  (sum),
    .diff                 (diff),
    .product              (product),
    .read_a               (read_a),
    .read_b               (read_b),
    .read_c               (read_c),
    .read_twiddle         (read_twiddle),
    .read_coset           (read_coset)
  );

  int errors = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors <= 40) begin
        $display("ERROR cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // MACRO PINS
  // Bench numbering: 4 p + m for macro m of bank p, 12 + t for twiddle macro t (0 and 1
  // forward, 2 and 3 inverse), 16 + m for coset macro m.
  localparam int MACROS = 20;

  logic [MACROS-1:0] macro_clk;
  logic [MACROS-1:0] macro_enable;

  for (genvar p = 0; p < 3; p++) begin : g_poly_probe
    for (genvar m = 0; m < 4; m++) begin : g_macro
      assign macro_clk[4 * p + m]    = u_dut.g_poly[p].g_macro[m].u_sram.clk;
      assign macro_enable[4 * p + m] = u_dut.g_poly[p].g_macro[m].u_sram.chip_enable;
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_twiddle_probe
    assign macro_clk[12 + t]    = u_dut.g_twiddle[t].u_sram.clk;
    assign macro_enable[12 + t] = u_dut.g_twiddle[t].u_sram.chip_enable;
  end

  for (genvar m = 0; m < 4; m++) begin : g_coset_probe
    assign macro_clk[16 + m]    = u_dut.g_coset[m].u_sram.clk;
    assign macro_enable[16 + m] = u_dut.g_coset[m].u_sram.chip_enable;
  end

  int clock_edges [MACROS];

  for (genvar i = 0; i < MACROS; i++) begin : g_edge_count
    always @(posedge macro_clk[i]) clock_edges[i]++;
  end

  function automatic string macro_name(input int i);
    if (i < 12) begin
      return $sformatf("bank %0d macro %0d", i / 4, i % 4);
    end
    if (i < 16) begin
      return $sformatf("twiddle macro %0d", i - 12);
    end
    return $sformatf("coset macro %0d", i - 16);
  endfunction

  // EXPECTED CHIP ENABLES
  // From the address map: entry i of a bank or the coset table is in macro i[9:8], entry i of
  // a twiddle table in macro i[8] of that table.
  function automatic load_target_t bank_target(input int p);
    return p == 0 ? LOAD_A : (p == 1 ? LOAD_B : LOAD_C);
  endfunction

  logic [MACROS-1:0] expected_enable;

  always_comb begin
    expected_enable = '0;
    for (int p = 0; p < 3; p++) begin
      for (int m = 0; m < 4; m++) begin
        expected_enable[4 * p + m] = (load_valid && load_target == bank_target(p) && load_index[9:8] == 2'(m)) ||
                                     (poly_access[p] && poly_index[p][9:8] == 2'(m));
      end
    end
    for (int t = 0; t < 4; t++) begin
      expected_enable[12 + t] = (load_valid && load_target == (t < 2 ? LOAD_TW_FWD : LOAD_TW_INV) &&
                                 load_index[8] == t[0]) ||
                                (twiddle_read && twiddle_inverse == t[1] && twiddle_index[8] == t[0]);
    end
    for (int m = 0; m < 4; m++) begin
      expected_enable[16 + m] = (load_valid && load_target == LOAD_COSET && load_index[9:8] == 2'(m)) ||
                                (coset_read && coset_index[9:8] == 2'(m));
    end
  end

  // REFERENCE CONTENTS
  logic [255:0] bank_words [3][1024];
  logic [255:0] twiddle_words [2][512];
  logic [255:0] coset_words [1024];

  // Read checks: one record a read port, a read register is due two cycles after its request.
  typedef struct {
    bit           valid;
    logic [255:0] value;
    int           index;
  } read_record_t;

  localparam int PORTS = 5;   // A, B, C, twiddle, coset

  read_record_t read_issued [PORTS];
  read_record_t read_due [PORTS];
  int           writes_seen [MACROS];
  int           reads_seen [MACROS];
  int           reads_checked;
  bit           last_bank_read [3];
  bit           last_twiddle_read [2];
  bit           last_coset_read;
  bit           reset_seen = 1'b0;
  bit           clock_check_due = 1'b0;
  logic [MACROS-1:0] enable_checked;
  logic [MACROS-1:0] clock_expected;
  logic              rst_checked;
  logic              scan_checked;

  function automatic string port_name(input int port, input int index);
    case (port)
      0: return $sformatf("read_a index %0d", index);
      1: return $sformatf("read_b index %0d", index);
      2: return $sformatf("read_c index %0d", index);
      3: return $sformatf("read_twiddle %s index %0d", index >= 512 ? "inverse" : "forward", index % 512);
      default: return $sformatf("read_coset index %0d", index);
    endcase
  endfunction

  function automatic logic [255:0] port_value(input int port);
    case (port)
      0: return read_a;
      1: return read_b;
      2: return read_c;
      3: return read_twiddle;
      default: return read_coset;
    endcase
  endfunction

  // The monitor reads every request and pin before the edge updates them.
  always @(posedge clk) begin
    logic [255:0] word;
    cycle++;
    if (reset_seen) begin
      check(macro_enable === expected_enable,
            $sformatf("chip enables %b, expected %b", macro_enable, expected_enable));
      enable_checked  = expected_enable;
      rst_checked     = rst;
      scan_checked    = scan_en;
      clock_expected  = expected_enable | {MACROS{rst | scan_en}};
      clock_check_due = 1'b1;

      // read registers
      for (int port = 0; port < PORTS; port++) begin
        if (read_due[port].valid) begin
          reads_checked++;
          check(port_value(port) === read_due[port].value,
                $sformatf("%s: %h, expected %h", port_name(port, read_due[port].index),
                          port_value(port), read_due[port].value));
          if (port_value(port) === read_due[port].value) begin
            if (port < 3 && read_due[port].index == 1023) begin
              last_bank_read[port] = 1'b1;
            end
            if (port == 4 && read_due[port].index == 1023) begin
              last_coset_read = 1'b1;
            end
            if (port == 3 && read_due[port].index[8:0] == 9'd511) begin
              last_twiddle_read[read_due[port].index >> 9] = 1'b1;
            end
          end
        end
        read_due[port] = read_issued[port];
        read_issued[port].valid = 1'b0;
      end

      // loads
      if (load_valid === 1'b1) begin
        case (load_target)
          LOAD_A, LOAD_B, LOAD_C: begin
            bank_words[int'(load_target)][load_index] = load_data;
            writes_seen[4 * int'(load_target) + load_index[9:8]]++;
          end
          LOAD_TW_FWD: begin
            twiddle_words[0][load_index[8:0]] = load_data;
            writes_seen[12 + load_index[8]]++;
          end
          LOAD_TW_INV: begin
            twiddle_words[1][load_index[8:0]] = load_data;
            writes_seen[14 + load_index[8]]++;
          end
          default: begin
            coset_words[load_index] = load_data;
            writes_seen[16 + load_index[9:8]]++;
          end
        endcase
      end

      // scheduled accesses
      for (int p = 0; p < 3; p++) begin
        if (poly_access[p] === 1'b1 && poly_write[p] === 1'b1) begin
          case (write_source[0])
            SOURCE_SUM: word = sum;
            SOURCE_DIFF: word = diff;
            SOURCE_PRODUCT: word = product;
            default: word = 'x;
          endcase
          bank_words[p][poly_index[p]] = word;
          writes_seen[4 * p + poly_index[p][9:8]]++;
        end else if (poly_access[p] === 1'b1) begin
          check(!$isunknown(bank_words[p][poly_index[p]]),
                $sformatf("bench reads bank %0d index %0d before writing it", p, poly_index[p]));
          read_issued[p] = '{1'b1, bank_words[p][poly_index[p]], int'(poly_index[p])};
          reads_seen[4 * p + poly_index[p][9:8]]++;
        end
      end
      if (twiddle_read === 1'b1) begin
        check(!$isunknown(twiddle_words[twiddle_inverse][twiddle_index]),
              $sformatf("bench reads twiddle %0d index %0d before writing it", twiddle_inverse, twiddle_index));
        read_issued[3] = '{1'b1, twiddle_words[twiddle_inverse][twiddle_index],
                           int'({twiddle_inverse, twiddle_index})};
        reads_seen[12 + 2 * twiddle_inverse + twiddle_index[8]]++;
      end
      if (coset_read === 1'b1) begin
        check(!$isunknown(coset_words[coset_index]),
              $sformatf("bench reads coset index %0d before writing it", coset_index));
        read_issued[4] = '{1'b1, coset_words[coset_index], int'(coset_index)};
        reads_seen[16 + coset_index[9:8]]++;
      end
    end

    // The requests are known from the edge after the first reset on.
    if (rst) begin
      reset_seen = 1'b1;
    end
  end

  // The rising edges of each macro clock are counted over one cycle and compared half a cycle
  // later, away from the edge itself.
  int clock_edges_checked [MACROS];

  always @(negedge clk) begin
    int edges;
    for (int i = 0; i < MACROS; i++) begin
      edges = clock_edges[i] - clock_edges_checked[i];
      clock_edges_checked[i] = clock_edges[i];
      if (clock_check_due) begin
        check(edges == int'(clock_expected[i]),
              $sformatf("%s clock: %0d rising edges, expected %0d (chip enable %b, rst %b, scan_en %b)",
                        macro_name(i), edges, int'(clock_expected[i]), enable_checked[i], rst_checked, scan_checked));
      end
    end
  end

  // DRIVER
  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Index and data fields take random values without a request, since the stream input and
  // the scheduler leave them at any value then.
  task automatic clear_next();
    load_next            = 1'b0;
    load_target_next     = load_target_t'($urandom_range(0, 5));
    load_index_next      = 10'($urandom);
    load_data_next       = random_word();
    poly_access_next     = '0;
    poly_write_next      = '0;
    poly_index_next      = {10'($urandom), 10'($urandom), 10'($urandom)};
    source_next          = SOURCE_BANK;
    twiddle_read_next    = 1'b0;
    twiddle_inverse_next = 1'($urandom);
    twiddle_index_next   = 9'($urandom);
    coset_read_next      = 1'b0;
    coset_index_next     = 10'($urandom);
    sum_next             = random_word();
    diff_next            = random_word();
    product_next         = random_word();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      clear_next();
      @(negedge clk);
    end
  endtask

  // one word a cycle, as a packet arrives from the stream input
  task automatic load_burst(input load_target_t target, input int first, input int last);
    for (int index = first; index <= last; index++) begin
      clear_next();
      load_next        = 1'b1;
      load_target_next = target;
      load_index_next  = 10'(index);
      @(negedge clk);
    end
  endtask

  // Entries loaded and read back: both ends of every macro, each table's last word among them.
  int bank_indices [$] = '{0, 1, 2, 3, 253, 254, 255, 256, 257, 258, 259, 509, 510, 511, 512, 513,
                           514, 515, 765, 766, 767, 768, 769, 770, 771, 1019, 1020, 1021, 1022, 1023};
  int twiddle_indices [$] = '{0, 1, 2, 3, 253, 254, 255, 256, 257, 258, 259, 507, 508, 509, 510, 511};

  task automatic load_indices(input load_target_t target, input int indices [$]);
    int first;
    first = 0;
    for (int k = 1; k <= indices.size(); k++) begin
      if (k == indices.size() || indices[k] != indices[k - 1] + 1) begin
        load_burst(target, indices[first], indices[k - 1]);
        idle($urandom_range(1, 3));
        first = k;
      end
    end
  endtask

  // Every bank, both twiddle tables and the coset table are read in the same cycles.
  task automatic read_all();
    int steps;
    steps = bank_indices.size() > 2 * twiddle_indices.size() ? bank_indices.size() : 2 * twiddle_indices.size();
    for (int k = 0; k < steps; k++) begin
      clear_next();
      if (k < bank_indices.size()) begin
        poly_access_next = 3'b111;
        for (int p = 0; p < 3; p++) begin
          poly_index_next[p] = 10'(bank_indices[(k + 7 * p) % bank_indices.size()]);
        end
        coset_read_next  = 1'b1;
        coset_index_next = 10'(bank_indices[bank_indices.size() - 1 - k]);
      end
      if (k < 2 * twiddle_indices.size()) begin
        twiddle_read_next    = 1'b1;
        twiddle_inverse_next = 1'(k % 2);
        twiddle_index_next   = 9'(twiddle_indices[k / 2]);
      end
      @(negedge clk);
    end
  endtask

  // One bank written a cycle from the sum, difference or product, and the bank written in the
  // cycle before read back at once.
  int write_indices [$] = '{1023, 0, 255, 256, 511, 512, 767, 768, 1022, 3, 258, 1021, 1023, 1023, 1023};

  task automatic write_and_read_back();
    logic [1:0] sources [3] = '{SOURCE_SUM, SOURCE_DIFF, SOURCE_PRODUCT};
    for (int k = 0; k <= write_indices.size(); k++) begin
      clear_next();
      if (k < write_indices.size()) begin
        poly_access_next[k % 3] = 1'b1;
        poly_write_next[k % 3]  = 1'b1;
        poly_index_next[k % 3]  = 10'(write_indices[k]);
        source_next             = sources[(k / 3 + k) % 3];
      end
      if (k > 0) begin
        poly_access_next[(k + 2) % 3] = 1'b1;
        poly_index_next[(k + 2) % 3]  = 10'(write_indices[k - 1]);
      end
      twiddle_read_next    = 1'b1;
      twiddle_inverse_next = 1'(k % 2);
      twiddle_index_next   = 9'(twiddle_indices[k % twiddle_indices.size()]);
      @(negedge clk);
    end
  endtask

  // TESTS
  initial begin
    rst     = 1'b1;
    scan_en = 1'b0;
    clear_next();
    repeat (4) @(negedge clk);

    // a load in the first cycle after reset
    rst = 1'b0;
    load_indices(LOAD_A, bank_indices);
    load_indices(LOAD_B, bank_indices);
    load_indices(LOAD_C, bank_indices);
    load_indices(LOAD_TW_FWD, twiddle_indices);
    load_indices(LOAD_TW_INV, twiddle_indices);
    load_indices(LOAD_COSET, bank_indices);
    idle(3);
    read_all();
    idle(3);
    write_and_read_back();
    idle(3);

    // scan shift with no access
    scan_en = 1'b1;
    idle(3);
    scan_en = 1'b0;
    idle(2);

    // reset in the middle of a coset load, whose word 605 is presented in the reset's first
    // cycle and taken in the first cycle after it
    load_burst(LOAD_COSET, 600, 604);
    rst = 1'b1;
    for (int k = 0; k < 3; k++) begin
      clear_next();
      load_next        = 1'b1;
      load_target_next = LOAD_COSET;
      load_index_next  = 10'd605;
      @(negedge clk);
    end
    rst = 1'b0;
    load_burst(LOAD_COSET, 605, 610);
    idle(2);
    for (int index = 600; index <= 610; index++) begin
      clear_next();
      coset_read_next  = 1'b1;
      coset_index_next = 10'(index);
      @(negedge clk);
    end
    idle(4);

    // coverage of the run
    check(reads_checked > 0, "no read checked");
    for (int i = 0; i < MACROS; i++) begin
      check(writes_seen[i] > 0, $sformatf("%s never written", macro_name(i)));
      check(reads_seen[i] > 0, $sformatf("%s never read", macro_name(i)));
    end
    for (int p = 0; p < 3; p++) begin
      check(last_bank_read[p], $sformatf("bank %0d index 1023 not read back", p));
    end
    check(last_twiddle_read[0], "forward twiddle index 511 not read back");
    check(last_twiddle_read[1], "inverse twiddle index 511 not read back");
    check(last_coset_read, "coset index 1023 not read back");

    if (errors == 0) begin
      $display("BENCH PASS bank_array (%0d cycles, %0d reads checked)", cycle, reads_checked);
    end else begin
      $display("BENCH FAIL bank_array: %0d errors", errors);
      $error("bank_array bench failed");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL bank_array: timeout");
    $error("timeout");
    $finish;
  end

endmodule
