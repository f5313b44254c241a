First routed layout
===================

The first placement went on through the clock tree, hold repair, global and detailed routing,
fill and the GDS merge, on the netlist before the select copies.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router violations
   * - placement, ideal clocks
     - +5.2 / 0
     - not timed
     - n/a
     - n/a
   * - clock tree
     - -21.1 / -718
     - +1.8 (FF)
     - n/a
     - n/a
   * - global route
     - -52.3 (estimate)
     - +2.4
     - 0
     - n/a
   * - final, extracted
     - -39.1 / -1,035
     - +0.8 (FF)
     - n/a
     - 0

The clock tree was built with the macros off the clock net, and a post-tree hook hung them on
an early branch. ``clk`` registers arrived at 400 ps at SS on average, the macros 56 to 107 ps
earlier, and the port registers within 19 ps of the mean on both clocks. The layout held 57,242
logic cells, 5,710 of them hold buffers, with 28.8% SLVT.

Sign-off, run on this layout with ``--only slack,electrical,clocks,routing``, passed routing and
failed the rest:

- setup at SS: -30.3 ps, ``u_mont_mul.multiplicand_stage[25]`` to ``low_partial_sum[27]``, 55
  endpoints;
- hold at FF: -0.4 ps on one scan link;
- slew: 87 scan-enable pins of the through-bus flops at 390 ps against 320 ps, because repair
  left the scan enable alone while function mode held it constant;
- clocks: no verdict within 30 minutes, and the run was stopped.

The causes went back into the design: the multiplier's low-digit product was rebuilt with
Booth rows, the butterfly's difference stage was split, port inputs were taken off clock gate
enables, and the scan enable is freed before global routing so that repair buffers it.
The stage-balance check gave a 67.2 ps spread on this layout, against 50 ps.
