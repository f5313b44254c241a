Fifth layout: through-bus clock, port buffers, outline and scan order
=====================================================================

The fourth layout failed sign-off on the clock-pin slew of 126 through-bus flops (80.4 ps at TT
against 60) and on a missing input buffer at ``m_axis_tready``. Its die was 1.3286 wide for
high, and the broadcast-load check had stopped on a deep buffer chain. Each of these was traced
on the fourth layout's databases; four trial layouts (A to D) from the same netlist judged
the fixes, and the fifth layout (E) took all of them.

Through-bus clock
-----------------

The records of the second to fourth layouts put the slow edges down to full middle channels.
That was wrong. The bus flops' placement region held 1,211 cells in 1,183 um2 of the north
channel and used 18% of its area. Every leaf buffer of a bus flop stood just outside the
channel's end, at y = 86.7 to 88.0 um in the south and 189.0 to 189.8 um in the north, up to
80 um from its flops:

::

    clkbuf_leaf_1_fab_clk   BUFx24  at 179.55  87.21  sinks 15  box 179.01-182.30 x   7.83- 14.04
    clkbuf_leaf_44_fab_clk  BUFx16f at 177.44 189.27  sinks 13  box 179.66-183.55 x 260.55-268.65

The legalizer keeps every cell outside a region's group out of the region, and the tree's
buffers join no group, so each one was pushed to the nearest legal site outside. The flops are
placed by the time the tree is built, so flow/cts_pre.tcl now removes the regions ahead of the
tree. On every trial layout the leaf buffers then stood among their flops, and the worst bus
clock pin measured 30.6 to 39.3 ps at SS.

Leaves of 12 um and 16 sinks had been chosen to work round the slow bus edges. With the cause
gone they were compared with 20 um and 24 sinks on the same netlist (the project's clock slew
script and the layout tool's power report at SS with the default activity):

.. list-table::
   :header-rows: 1

   * - Figure
     - 12 um, 16 sinks (A, C)
     - 20 um, 24 sinks (B, D)
   * - Core tree buffers (tree builder)
     - 1,239
     - 811
   * - Bus tree buffers (tree builder)
     - 113 to 121
     - 69 to 74
   * - Clock power at SS
     - 6.3 mW (C)
     - 5.6 mW (D)
   * - Worst bus clock pin at SS
     - 30.6 ps (C)
     - 39.3 ps (D)
   * - Register clock pins over 60 ps at SS
     - none
     - none
   * - Flow's final setup slack
     - +11.4 ps (A), -10.3 ps (C)
     - +14.6 ps (B), +13.5 ps (D)

Both settings kept the registers within the limit, and the larger leaves cost fewer buffers
and less power, so both trees now use 20 um and 24 sinks. Layout C missed setup on one path
into an SRAM's write data, through three hold buffers and an ``INVx1`` that repair had left on
a 17 fF load. That is a repair outcome rather than a tree figure, and D, with the same scripts,
met setup.

Macro clock pins
----------------

The project's clock slew script had measured nothing, because the constraints set no
clock-path limit. It now holds every register, latch and macro clock pin to 60 ps at SS, TT
and FF in both modes. On the fourth layout the macros' clock pins were the slowest of the
block (116 ps at SS, 106 ps at TT), which sign-off does not count among its clock pins.

* The two inverse-twiddle macros face the middle channel, whose rows reach up to their clock
  pins, but their leaf buffers stood below the macro row. In E a macro with cell rows beside
  its clock pin has its own leaf buffer there, which took the worst of them from 137 ps to
  within 60 ps at SS. Every south macro now has its own buffer beside its pin too.
* The eight other north macros have their clock pins 84 um up a facing channel, which holds
  no rows. A leaf wire of three times the width (a non-default rule on M5 to M7) made no
  difference on layout C: the router drew every segment at the default width (TAPER). In E
  these pins have BUFx24 leaf buffers, and they still measure 70 to 104 ps at SS. Turning
  these macros upside down, so that their clock pins face the logic, closed it in the sixth
  layout (sixth_layout.rst).

Port buffers
------------

The repair after the tree had folded the input buffer of ``m_axis_tready`` into the gate
behind it, because the buffers were held only from global routing. A hook after global
placement (flow/place_post.tcl) now holds every buffer that the flow puts on a port, and the
scan stitch gives each unread scan input its own buffer. Held at its first size beside the
last flop of its chain, a scan output buffer left ``scan_out[12]`` at -116 ps after the tree on
the first try of A, so the scan port buffers now stand at their ports. Setup repair may still
put an inverter pair between a port and its held buffer; the routing hook accepts that and
stops the flow on any other cell.

Hold buffers and the deep chain
-------------------------------

The deep chain that the broadcast-load check met was not a chain of hold buffers behind a
multiplier copy. It was 22 ``load_slew`` buffers, from the slew repair after placement, behind
the read select copy ``u_bank_array.g_poly[1].read_macro_copy[1][0]`` (47 sinks, +47.3 ps of
setup and +409 ps of hold at SS). It was already in the placed design, which has no hold
buffers. Every multiplier broadcast tree was at most four levels deep.

The fourth layout had 6,121 hold buffers (506 um2). 4,926 of them fed scan inputs, mostly on
links between flops under different clock gates: such a link's two clock paths part one level
below the root, so the 5% derate acts on about 125 ps of each branch at FF, while the real skew
was under 8 ps. 80% of the 4,706 links between gates had hold buffers, against 1.4% of the links
under one leaf buffer. The stitch now takes each domain gate by gate. That left 1,339 (C), 1,453
(D) and 1,007 (E) hold buffers, 84 um2 in E.

Outline
-------

The floorplan now takes the frozen core, 366.066 x 274.320 um from (2.052, 2.160), and a die of
371.456 x 278.592 um (103,485 um2, exactly 4:3), with margins chosen per side. The floorplan
check fails a die whose sides are not 4:3 to the nanometre; on the fourth layout it reports
``die is 370.124 x 278.593 um, ratio 1.32855, not 4:3 long west to east``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth layout
     - Fifth layout (E)
   * - Worst register clock pin, TT (project script)
     - 80.4 ps (sign-off)
     - within 60 ps
   * - Worst macro clock pin, SS (project script)
     - 116.0 ps
     - 104.4 ps (8 pins over 60)
   * - Hold buffers
     - 6,121 (506.3 um2)
     - 1,007 (84.0 um2)
   * - Clock buffers of the core tree (tree builder)
     - not recorded
     - 770
   * - Flow's final setup slack
     - +7.7 ps
     - +9.7 ps
   * - Router violations
     - 0
     - 0
   * - Die
     - 370.124 x 278.593 um
     - 371.456 x 278.592 um

The sign-off figures of the fifth layout are in final_signoff.rst.
