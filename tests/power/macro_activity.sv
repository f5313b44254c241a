// Access and clock counter for one SRAM macro, bound to every instance of the macro model.
module macro_activity (
  input logic core_clk,
  input logic core_rst,
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  timeunit 1ns;
  timeprecision 1ps;

  // WINDOW
  // Index 0 counts the whole run, index 1 the window of the power analysis. A change counts
  // in the window when its time is after the window's start and no later than its end.
  realtime from_ns = 0.0;
  realtime to_ns = -1.0;

  initial begin
    real value;
    if ($value$plusargs("activity_from_ns=%f", value)) begin
      from_ns = value;
    end
    if ($value$plusargs("activity_to_ns=%f", value)) begin
      to_ns = value;
    end
  end

  function automatic bit counted(int window);
    return window == 0 || ($realtime > from_ns && (to_ns < 0.0 || $realtime <= to_ns));
  endfunction

  // COUNTERS
  longint unsigned read_cycles [2] = '{0, 0};
  longint unsigned write_cycles [2] = '{0, 0};
  longint unsigned clock_rises [2] = '{0, 0};
  longint unsigned clock_falls [2] = '{0, 0};
  longint unsigned power_on_unknown = 0;     // X or Z before the first core reset
  longint unsigned unknown = 0;              // X or Z after it
  realtime         last_unknown_ns = -1.0;

  // Registers hold X until the synchronized core reset has acted at an edge, so an unknown
  // pin is an error only after that edge.
  bit reset_seen = 1'b0;

  function automatic void unknown_seen();
    if (reset_seen) begin
      unknown++;
      last_unknown_ns = $realtime;
    end else begin
      power_on_unknown++;
    end
  endfunction

  // chip enable at the core clock
  always @(posedge core_clk) begin
    for (int w = 0; w < 2; w++) begin
      if (counted(w)) begin
        if (ce_in === 1'b1 && we_in === 1'b0) begin
          read_cycles[w]++;
        end else if (ce_in === 1'b1 && we_in === 1'b1) begin
          write_cycles[w]++;
        end
      end
    end
    if (ce_in !== 1'b0 && !(ce_in === 1'b1 && (we_in === 1'b0 || we_in === 1'b1))) begin
      unknown_seen();
    end
    if (core_rst === 1'b1) begin
      reset_seen = 1'b1;
    end
  end

  // Every change of the clock pin is classed, so a clock that passes through X or Z is
  // counted as unknown and not as an edge. Changes at time 0 only set the start value.
  logic clock_before;

  always @(clk) begin
    if ($realtime > 0) begin
      if (clock_before === 1'b0 && clk === 1'b1) begin
        for (int w = 0; w < 2; w++) begin
          if (counted(w)) begin
            clock_rises[w]++;
          end
        end
      end else if (clock_before === 1'b1 && clk === 1'b0) begin
        for (int w = 0; w < 2; w++) begin
          if (counted(w)) begin
            clock_falls[w]++;
          end
        end
      end else begin
        unknown_seen();
      end
    end
    clock_before = clk;
  end

  // REPORT
  final begin
    $display("MACRO_ACTIVITY %m end_ns=%0.3f from_ns=%0.3f to_ns=%0.3f power_on_unknown=%0d unknown=%0d last_unknown_ns=%0.3f",
             $realtime, from_ns, to_ns, power_on_unknown, unknown, last_unknown_ns);
    for (int w = 0; w < 2; w++) begin
      $display("MACRO_ACTIVITY %m window=%0d reads=%0d writes=%0d rises=%0d falls=%0d",
               w, read_cycles[w], write_cycles[w], clock_rises[w], clock_falls[w]);
    end
  end

endmodule

bind fakeram7_256x256 macro_activity u_activity (
  .core_clk (torun_ntt_tb.dut.clk),
  .core_rst (torun_ntt_tb.dut.core_rst),
  .clk      (clk),
  .ce_in    (ce_in),
  .we_in    (we_in)
);
