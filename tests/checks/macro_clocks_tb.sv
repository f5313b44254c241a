// Runs the top-level testbench and checks that each macro clock has an edge exactly in the cycles with its chip enable.
module macro_clocks_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MACROS = 20;
  localparam int SHOWN = 5;                               // faults printed per macro and kind

  torun_ntt_tb bench ();

  // MACRO PINS
  // Index 0 to 11 are macros 0 to 3 of banks A, B and C, 12 to 15 the twiddle macros and 16 to
  // 19 the coset macros.
  logic [MACROS-1:0] macro_clock;
  logic [MACROS-1:0] chip_enable;

  for (genvar p = 0; p < 3; p++) begin : g_poly
    for (genvar m = 0; m < 4; m++) begin : g_macro
      assign macro_clock[4 * p + m] = bench.dut.u_bank_array.g_poly[p].g_macro[m].u_sram.clk;
      assign chip_enable[4 * p + m] = bench.dut.u_bank_array.g_poly[p].g_macro[m].u_sram.chip_enable;
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_twiddle
    assign macro_clock[12 + t] = bench.dut.u_bank_array.g_twiddle[t].u_sram.clk;
    assign chip_enable[12 + t] = bench.dut.u_bank_array.g_twiddle[t].u_sram.chip_enable;
  end

  for (genvar m = 0; m < 4; m++) begin : g_coset
    assign macro_clock[16 + m] = bench.dut.u_bank_array.g_coset[m].u_sram.clk;
    assign chip_enable[16 + m] = bench.dut.u_bank_array.g_coset[m].u_sram.chip_enable;
  end

  logic core_clk;
  logic core_rst;
  logic scan_en;

  assign core_clk = bench.dut.clk;
  assign core_rst = bench.dut.core_rst;
  assign scan_en = bench.dut.scan_en;

  // OPEN GATE
  // A run with +open_gate holds the gate of bank C macro 0 open, a change of power alone that
  // the check must report.
  initial begin
    if ($test$plusargs("open_gate")) begin
      force bench.dut.u_bank_array.g_poly[2].g_macro[0].gate_enable = 1'b1;
    end
  end

  // EDGE RECORD
  // The enables are taken at the core clock edge, before its registers update, which is the
  // value that the macro itself takes. Reset and scan shift open every gate.
  bit                armed = 1'b0;
  bit                cycle_armed;
  bit                gates_open;
  logic [MACROS-1:0] enable_at_edge;
  bit   [MACROS-1:0] edge_seen = '0;

  always @(posedge core_clk) begin
    cycle_armed = armed;
    gates_open = core_rst !== 1'b0 || scan_en !== 1'b0;
    enable_at_edge = chip_enable;
    if (core_rst === 1'b1) begin
      armed = 1'b1;
    end
  end

  for (genvar i = 0; i < MACROS; i++) begin : g_edge
    always @(posedge macro_clock[i]) begin
      edge_seen[i] = 1'b1;
    end
  end

  // CHECKS
  int unsigned cycles = 0;
  int unsigned accesses [MACROS];
  int unsigned extra_edges [MACROS];
  int unsigned missed_edges [MACROS];
  int unsigned unknown_enables [MACROS];
  int unsigned faults = 0;

  initial begin
    for (int i = 0; i < MACROS; i++) begin
      accesses[i] = 0;
      extra_edges[i] = 0;
      missed_edges[i] = 0;
      unknown_enables[i] = 0;
    end
  end

  function automatic string macro_name(int i);
    if (i < 12) begin
      return $sformatf("bank %s macro %0d", i < 4 ? "A" : (i < 8 ? "B" : "C"), i % 4);
    end
    return $sformatf("%s macro %0d", i < 16 ? "twiddle" : "coset", i % 4);
  endfunction

  function automatic void fault(int i, string what, int unsigned count);
    faults++;
    if (count <= SHOWN) begin
      $display("MACRO CLOCK FAULT at %0.3f ns: %s %s", $realtime, macro_name(i), what);
    end
  endfunction

  always @(negedge core_clk) begin
    if (cycle_armed && !gates_open) begin
      cycles++;
      for (int i = 0; i < MACROS; i++) begin
        if ($isunknown(enable_at_edge[i])) begin
          unknown_enables[i]++;
          fault(i, "chip enable unknown", unknown_enables[i]);
        end else if (enable_at_edge[i]) begin
          accesses[i]++;
          if (!edge_seen[i]) begin
            missed_edges[i]++;
            fault(i, "chip enable high with no clock edge", missed_edges[i]);
          end
        end else if (edge_seen[i]) begin
          extra_edges[i]++;
          fault(i, "clock edge with the chip enable low", extra_edges[i]);
        end
      end
    end
    edge_seen = '0;
  end

  // SUMMARY
  // The top-level testbench ends the run, so the verdict follows its own closing line.
  final begin
    int unsigned total;

    total = 0;
    for (int i = 0; i < MACROS; i++) begin
      total += accesses[i];
      if (extra_edges[i] + missed_edges[i] + unknown_enables[i] != 0) begin
        $display("MACRO CLOCKS %s: %0d accesses, %0d edges without access, %0d accesses without edge, %0d unknown",
                 macro_name(i), accesses[i], extra_edges[i], missed_edges[i], unknown_enables[i]);
      end
    end
    $display("MACRO CLOCKS %0d cycles checked, %0d macro accesses, %0d faults", cycles, total, faults);
    if (faults == 0 && total != 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL macro clocks");
      $error("macro_clocks_tb: %0d macro clock faults", faults);
    end
  end

endmodule
