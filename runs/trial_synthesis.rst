Trial synthesis and the digit width
===================================

The first synthesis of the whole RTL at D = 16 ran at the slow corner with the LVT, RVT and SLVT
libraries, every register kept and flops without a scan twin barred.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 39,864
   * - Registers
     - 9,033
   * - Area, macros included
     - 61,250 um2
   * - Standard-cell area
     - about 5,390 um2
   * - Multiplier alone
     - 18,886 cells, 2,808 registers

The multiplier came out near 19,000 cells against the plan's 53,000, because stage P selects
0, x, 2x or 3x for each pair of digit bits (eight rows at D = 16) and the q m term is built from
four constant tables of four quotient bits each. The block is therefore about half the
80,000 cells that the specification estimates.

``DIGIT_BITS`` stays at 16. Of the two widths in the allowed range that divide 256, 16 gives
the larger design and so the one nearest 80,000 cells. D = 8 would take cells away and double
the multiplier's cycles. The design was not padded to reach the estimate.

Loops of the multiplier
-----------------------

The two one-cycle loops were timed in the multiplier's own trial synthesis (RVT only, layout
estimate of the synthesis tool, 741 ps, 25 ps uncertainty, 5% late derate):

.. list-table::
   :header-rows: 1

   * - Loop
     - Worst path
     - Slack, all Vt
     - Slack, RVT only
   * - Stage A
     - ``quotient_copy`` to ``acc_sum``
     - +6 ps
     - -8.5 ps
   * - Quotient
     - ``acc_sum[5]`` to ``quotient_copy[1][8]``
     - +3 ps
     - +30 ps

The quotient loop is two levels of 3:2 compression and a 32-bit adder, because everything that
does not depend on the loop is folded into a look-ahead word registered one step early. Stage A
adds eight operands in four levels of 3:2 compression.

The synthesis tool's own report of the whole block before any repair, with ideal clocks and
wire load by fan-out alone, gives -168.7 ps. That figure is not a layout estimate and was not
used to judge the design.
