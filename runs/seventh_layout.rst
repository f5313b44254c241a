Seventh layout: input buffers beside their pins
===============================================

The timing view of the sixth layout read the through-bus inputs' hold up to 9.70 ps (SS) and
6.78 ps (FF) better than the routed block, against the views check's tolerance of 5 ps
(doc/integration.rst, section Timing views). The cause was the length of the port nets. A
Liberty pin holds one capacitance, so the port net of ``point_in_data[492]``, which ran about
180 um from its pin on the west edge to its buffer near the bus registers, became a lump of
29.9 fF. The driver that the constraints put on the port took 41.70 ps into that lump in the
small top of the check, but 27.33 ps into the routed wire, whose resistance hides much of the
load. The data reached the view's pin late, and its hold looked better.

The inputs enter beside or over the macros: the through-bus on M6 beside the corner macros C0
and A0, the stream on M5 over the north row. The placer had pulled each input's buffer toward
the registers that it feeds. The wire can only be shortened in the layout, so the fix is there:
after global placement, each input's held buffer goes to the free row nearest its pin
(``flow/place_post.tcl``, section Input buffers beside their pins), and detailed placement
legalizes it. The port net is then the run from the pin past the macro, and the long wire to the
registers is driven from inside the block, where the routed block and its view time it alike.
The scan inputs' buffers already stood at their pins, and the clocks have no port buffer.

Two trial layouts from the clean build's netlist (six threads, same netlist as the sixth
layout) judged it, each timed with ``make views_check``:

* Trial G moved only the 513 through-bus input buffers. The through-bus in then agreed within
  0.45 ps (SS) and 0.91 ps (FF), but the stream in hold at SS moved from 3.79 to 5.70 ps
  (``s_axis_tdata[99]``, whose buffer stood 142 um from its pin, 18.2 fF of lump), over the
  tolerance. The flow's final setup slack was +19.9 ps.
* Trial H moved all 774 input buffers (the through-bus, the stream inputs, ``m_axis_tready``
  and both resets). Every group agreed within 1.82 ps at both corners, and the flow's final
  setup slack was +15.2 ps, on the butterfly's subtract stage, away from the moved buffers.

.. list-table:: View minus routed block (no credit), worst slack by port group, ps
   :header-rows: 1

   * - Corner, group, check
     - Sixth layout
     - Trial G
     - Trial H
   * - SS, stream in, setup
     - -4.72
     - -3.69
     - 1.36
   * - SS, stream in, hold
     - 3.79
     - 5.70 (over)
     - 1.09
   * - SS, through-bus in, setup
     - -2.84
     - 0.10
     - -0.24
   * - SS, through-bus in, hold
     - 9.70 (over)
     - 0.45
     - -0.21
   * - FF, stream in, setup
     - -4.77
     - -4.36
     - 0.52
   * - FF, stream in, hold
     - 2.29
     - 4.43
     - 1.82
   * - FF, through-bus in, setup
     - -1.05
     - -1.60
     - -1.68
   * - FF, through-bus in, hold
     - 6.78 (over)
     - 0.91
     - 0.63

The output groups stayed within 1.7 ps of the routed block in both trials, as on the sixth
layout.

The clock tree's library
------------------------

Trial H's clock trees came out 100 ps later than the sixth layout's. At the tree step ``clk``
reached its registers at 329.4 to 344.9 ps (224.2 to 236.6 on the sixth) and ``fab_clk`` at
321.8 to 324.4 ps (224.2 to 226.8), and sign-off's mean arrivals were 343.6 and 319.6 ps (233.8
and 223.9). The trees held 853 RVT buffers where the sixth's held 616 SLVT and 235 LVT ones, and
the core tree was one level deeper. The flow names no library for the tree, so the tree builder
picks one itself, and it aimed at 37.5 ps of slew at the registers on trial H against 33.1 ps on
the sixth. Nothing else in the tree's settings had changed. A clean build of trial H's commit
(28ebc0d, eight threads) gave the same layout byte for byte, so the choice is repeatable, but it
follows small changes of the placement. That build's ``make signoff`` gave ``SIGNOFF PASS
torun_ntt: 28 passed``, and the project's checks passed 7 of 7, with the worst clock pin at
48.3 ps (SS) and a stage spread of 22.8 ps.

A later tree takes more of the 5% derates, gives integration a longer latency to balance, and is
slower than the period needs. The flow therefore names the tree's library,
``CTS_LIB_NAME = asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120`` in ``flow/config.mk``. Trial I, trial H
with that setting, gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth layout
     - Trial H
     - Trial I
   * - ``clk`` latency at the tree step
     - 224.2 to 236.6 ps
     - 329.4 to 344.9 ps
     - 222.4 to 235.0 ps
   * - ``fab_clk`` latency at the tree step
     - 224.2 to 226.8 ps
     - 321.8 to 324.4 ps
     - 226.3 to 230.4 ps
   * - Tree buffers by threshold
     - 616 SLVT, 235 LVT, 38 RVT
     - 853 RVT, 20 SLVT, 2 LVT
     - 883 SLVT, 2 LVT
   * - Flow's final setup slack
     - +20.6 ps
     - +15.2 ps
     - +9.0 ps
   * - Sign-off setup slack, SS, function mode
     - +29.8 ps
     - +22.8 ps
     - +18.8 ps
   * - Sign-off hold slack
     - +8.0 ps
     - +7.3 ps
     - +8.2 ps
   * - Views check, largest difference
     - 9.70 ps (over)
     - 1.82 ps
     - 3.12 ps

The sign-off figures of trials H and I come from ``signoff run --only slack,clocks,electrical``
on trial I and from the whole sign-off of trial H's clean build. The worst setup endpoint is
the butterfly's subtract stage on trial H (``u_butterfly.diff_register[133]``) and the
multiplier's quotient look-ahead word on trial I (``u_mont_mul.low_partial_sum[15]``), as on the
sixth layout. These paths lie in the logic band, whose placement the moved input buffers
disturb, and the slack stays above the 14 ps that the closure asked to keep. The seventh layout
is trial I's flow built from a clean checkout; its sign-off and views figures are in
final_signoff.rst and doc/integration.rst.

Port by port
------------

The views check holds each port group's worst slack. A port-by-port report (``make
views_ports``) then timed every input alone in the same sessions. On the seventh layout every
through-bus input agreed within 3.71 ps (SS) and 3.62 ps (FF), but 103 of the 258 stream inputs
differed by more than 5 ps on hold at SS, the most 13.73 ps (``s_axis_tdata[182]``, optimistic on
hold and pessimistic on setup by as much), and 87 at FF, the most 8.18 ps. The stream pins stand
on M5 over the north row of macros, so each port net runs at least past a macro, and the view
gives the stream inputs 7.1 to 35.8 fF. After legalization their buffers stood a median 94 um
from their pins (the run past the macros is 86 um), the farthest 166 um, because the top row of
the band had no room for all of them where they were put.

Trial J dealt the buffers that share a nearest row over that row and the next three, so that
the legalizer would not push them along the row. It moved them closer (median 90 um, farthest
150 um), but ``s_axis_tdata[249]``, 96 um from its pin, still got 32.0 fF and the largest error
grew to 15.73 ps. The group check failed there (stream in hold at SS, 6.62 ps), and the flow's
final setup slack was +14.5 ps. The lump follows the routed length of the port net over the
congested north row near the middle channel, not the buffer's place, so trial J was not kept.
doc/integration.rst gives the margin that integration must keep on the stream inputs' hold.
