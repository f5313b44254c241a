Eighth layout: clock-path slew limit and stream buffers above the north row
===========================================================================

Release 1.0 left two things open that this layout closes. The clock trees' own pins reached
73.5 ps at SS (``clkbuf_3_1_0_fab_clk/A``), because the constraints set no clock-path limit and
only register and macro clock pins were held to 60 ps. The timing views read the stream inputs'
hold up to 13.7 ps better than the routed block at single ports, because their port nets ran over
the north macros and a Liberty pin holds each one as a single lump.

Both modes' constraints now set ``set_max_transition 60 -clock_path [all_clocks]``, and the
project's slew check holds every pin of both trees to it at SS, TT and FF. On the release 1.0
layout the check fails, as it must:

::

    func slow tree: 1860 pins, worst slew 73.5 ps at clkbuf_3_1_0_fab_clk/A, limit 60, 15 over
      over func slow: tree 72.3 clkbuf_0_macro_clock/A
      over func slow: tree 68.7 clkbuf_1_0__f_clk/A
    FIGURE clock_tree_slew_worst_ps 73.5
    FAIL clock_slew

Tree pins over 60 ps: 15 at SS, 5 at TT and 4 at FF, the same in shift mode. They are the inputs
of trunk buffers that stand 90 to 123 um from their drivers (``clkbuf_1_0__f_clk`` is 121.6 um
from ``clkbuf_0_clk`` at the north edge), the root of the macro branch, and the inputs of leaf
buffers behind a gated clock's root that drives 25 of them.

Clock trees
-----------

Each trial was built from the release netlist (synthesis gave the same netlist with the new
constraints, byte for byte) and routed to the end, and the slew check was run on it.

* With the limit in the constraints alone, the tree builder aimed its leaves at 46.2 ps instead
  of the libraries' 30.1 ps, and the trees came out 14 to 16 ps later at the tree step. The
  leaves are therefore held to 30 ps with ``-max_slew`` (``CTS_ARGS`` in flow/config.mk).
* Trial 1, leaves at 30 ps: 11 tree pins over at SS, the worst 80.8 ps at
  ``clkbuf_1_0__f_clk/A``, the same long trunk wire.
* Trial 2, with a buffer at least every 60 um of trunk: 7 over, the worst 63.5 ps at the leaf
  buffers behind ``clkbuf_8_12__f_clk``, and 25 ps more latency. The builder holds its own nets
  to the clock-path limit by its estimate, and the routed wires came out up to 4 ps slower.
* Trials 4 and 5 built the trees to 48 ps (``set_max_transition 48 -clock_path`` in
  flow/cts_pre.tcl, before the constraints are read again after the tree): 0 over with the 60 um
  buffers (worst 49.4 ps, latency 251 to 266 ps) and 2 over without them (63.1 ps).
* Trials 3, 6 and 7 repeated trials 2, 4 and 5 on the floorplan below. All three met the limit:
  59.4 ps (latency 284 to 301 ps), 49.5 ps (263 to 280 ps) and 54.6 ps (234 to 250 ps). Trial 7
  keeps the trunk as the builder lays it and has the shortest tree, so it was carried on.
  Trial 8 built it to 44 ps (54.1 ps) and to 40 ps (60.5 ps, 1 over), so a tighter build
  target does not give more margin by itself.
* Trial 9 is trial 7 on eight threads in place of three. Its final DEF and netlist are those of
  trial 7 byte for byte. Its clean build (``make signoff`` on commit e62d4a8) gave ``SIGNOFF PASS
  torun_ntt: 27 passed`` with the lock check not applicable, setup +44.8 ps and hold +8.0 ps.

That layout moved pins. The through-bus pins beside the north row are spread over the row's
height, and ``fab_clk`` and ``fab_rst_n`` stand near the top of the band, so the north half of
the through-bus and both fabric pins had come 3.1 um south with the row, and the chip's
neighbours would have had to follow. The pins now keep release 1.0's places
(``pin_north`` and ``pin_band_top`` in flow/block_floorplan.tcl), which still lie beside the
north row.

* Trial 10, trial 9 with the pins back: the slew check passed at 59.0 ps at SS
  (``clkbuf_3_0_0_fab_clk/A``), and the flow's final setup slack was +12.9 ps.
* Trial 11, built to 46 ps: 56.5 ps (``clkbuf_2_1_0__014515_/A``), latency 230.8 to 243.0 ps,
  setup +24.7 ps in the flow. Trial 12, built to 50 ps: 2 over (61.4 ps).

Trial 11 is the eighth layout. Its clean build is recorded in final_signoff.rst.

Stream buffers above the north row
----------------------------------

In release 1.0 the nearest free row to a stream pin lay below the north macros, 84 um down, so
the stream port nets held 7.1 to 35.8 fF (median 17.1 fF). The driver that the constraints put
on a port took 40.4 ps into that lump (28.7 fF at ``s_axis_tdata[182]``) in the view's small
top, against 19.3 ps into the routed wire, whose resistance hides most of the load. The wire
itself then took 49 ps in the routed block. The error grew with the lump, from under 1 ps below
8 fF to 11 ps on average above 28 fF. A change of the view's pin capacitance cannot mend it:
with 5 fF more on that pin the view's hold moved by 0.24 ps and its setup by 7.7 to 8.9 ps.

The north row now stands 3.1 um below the core's north edge (``north_strip`` in
flow/block_floorplan.tcl), which leaves the rows' 2 um halo and four full-width rows above it.
Each stream input's buffer goes to the row nearest its pin, as every input's buffer already did,
and now stands a few microns under it. On the eighth layout the stream port nets hold 0.8 to
4.0 fF (median 1.1 fF). The logic band lost 3.1 um of its 106.2 um.

Timing views
------------

A views check by port group cannot see a single port, so ``make views_check`` now also times
every input and output alone, at both corners, setup and hold, in the view's small top and in
the routed block without clock credit (``make views_ports``, checks/views_port_detail.py). It
fails when the view reads any port better than the routed block by more than 0.05 ps, or when a
port's slack in the view is negative. The port groups now take in the scan ports and both
resets beside the stream and through-bus ports.

The release 1.0 views fail it. ``make views_ports VIEW_PORTS_OF=raw`` on the release 1.0
layout judges the views as the layout tool writes them, which are byte for byte the release's
hand-off views:

::

    ss     stream_in  hold     259   -13.73 (s_axis_tdata[182]     )    -0.08 (s_axis_tdata[196]     )     0      43.06
    ss     bus_in     hold     513    -3.71 (point_in_data[27]     )    +0.66 (point_in_data[262]    )     0     103.57
    ss     reset      setup      2  -200.95 (rst_n                 )  -200.46 (fab_rst_n             )     0     820.11
    VIEWS PORTS FAIL: 3312 of 6308 port checks are optimistic by more than 0.05 ps or negative in the view

The columns are the least and the most pessimism of the view (routed block minus view) and their
ports. Beyond the stream inputs, the written view is optimistic by up to 3.7 ps on the
through-bus inputs, whose port nets still hold 5 to 17 fF, by 11.2 ps on ``scan_in[8]``, whose
pin stands over the south row, and by up to 1.4 ps on outputs, a difference that was not traced
further. The resets are bounded in the constraints by a maximum delay that ignores clock
latency. The writer turns that bound into a setup arc to the clock pin, and the top times it
with the clock's latency, so the view reads the resets 128 to 201 ps better, about the latency.

The layout fixes the large errors at their cause. What is left is corrected in the view:
flow/views_correct.py moves the arcs of every port that the written view reads within 0.1 ps of
the routed block, or better, so that the view reads exactly 0.1 ps below it. An input's setup or
hold constraint tables are raised. An output has an early and a late arc from its clock, and for
each edge the late table is made later for setup and the early table earlier for hold, divided
by the constraints' cell derate, which the top applies to the view's arcs. On the release 1.0
layout the corrected views pass (``VIEWS PORTS PASS: 6308 port checks``), with moves of up to
13.8 ps on the stream inputs' hold. On the eighth layout the largest moves are 1.6 ps on the
stream ports, 4.4 ps on the through-bus inputs (``point_in_data[506]``, hold, SS), 10.0 ps on
``scan_in[8]`` (hold, SS) and 219 ps (SS) and 136 ps (FF) on the resets.

Before and after
----------------

The eighth layout is trial 11. Its clean build, ``make signoff`` on commit b799db4, gave
``SIGNOFF PASS torun_ntt: 28 passed`` (runs/final_signoff.rst). Figures are sign-off's unless
the row names the project's checks or the tree builder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (seventh layout)
     - Eighth layout
   * - Tree pins over 60 ps at SS, TT, FF (project check)
     - 15, 5, 4
     - 0, 0, 0
   * - Worst tree pin at SS (project check)
     - 73.5 ps (``clkbuf_3_1_0_fab_clk/A``)
     - 56.5 ps (``clkbuf_2_1_0__014515_/A``)
   * - Worst clock pin at SS (project check)
     - 35.2 ps
     - 35.9 ps
   * - Worst clock pin at TT
     - 22.7 ps
     - 23.8 ps
   * - Tree buffers, ``clk``, ``fab_clk``, macro branch (tree builder)
     - 792, 71, 22
     - 774, 77, 26
   * - Latency at the tree step, ``clk`` (tree builder)
     - 222.4 to 235.0 ps, skew 12.6 ps
     - 230.8 to 243.0 ps, skew 12.3 ps
   * - Latency at the tree step, ``fab_clk`` (tree builder)
     - 226.3 to 230.4 ps, skew 4.1 ps
     - 244.5 to 249.2 ps, skew 4.7 ps
   * - Mean register clock arrival at SS, ``clk`` and ``fab_clk``
     - 230.5 and 221.3 ps
     - 239.9 and 232.5 ps
   * - Clock skew
     - 21.2 ps
     - 23.4 ps
   * - Port-register skew, worst corner, ``clk`` and ``fab_clk``
     - 7.8 (FF) and 9.1 ps (FF)
     - 13.4 (SS) and 5.9 ps (FF)
   * - Clock power at TT, workload run
     - 4.28 mW
     - 4.35 mW
   * - Setup slack, SS, function and shift mode
     - +18.8 and +621.6 ps
     - +33.3 and +631.6 ps
   * - Hold slack, FF and SS
     - +8.2 and +23.1 ps
     - +9.2 and +19.7 ps
   * - Drop on VDD and VSS
     - 1.07% and 1.10%
     - 1.28% and 1.20%
   * - Power at TT, workload run
     - 189.4 mW
     - 189.8 mW
   * - Cell area
     - 8,268 um2
     - 8,340 um2
   * - Stream input port nets
     - 7.1 to 35.8 fF, median 17.1 fF
     - 0.8 to 4.0 fF, median 1.1 fF
   * - Written view, most optimistic port (stream and through-bus)
     - 13.73 ps (``s_axis_tdata[182]``, hold, SS)
     - 4.30 ps (``point_in_data[506]``, hold, SS)
   * - Hand-off view, port checks optimistic by more than 0.05 ps
     - 3,312 of 6,308
     - 0 of 6,308

Several figures are worse than release 1.0's by more than 2%:

* The trees are later: the mean arrival by 9.4 ps (``clk``) and 11.2 ps (``fab_clk``). Built to
  46 ps on their own nets, they are deeper: 8 to 9 levels on ``clk`` (6 to 7 before) and 8 on
  ``fab_clk`` (7). Port budgets count from the mean arrival, so the later tree does not eat
  into them. The clock skew grew by 2.2 ps, and the worst ``clk`` port register
  (``u_butterfly.x_register[189]``) stands 13.4 ps from the mean, within its limit of 37.05 ps.
  The worst clock pin at TT is 1.1 ps slower.
* Hold at SS fell from 23.1 to 19.7 ps. Its worst path is a scan hop between two scheduler
  copies (``u_scheduler.x_select_copy[4][1]`` from ``b_select_copy[5][1]``), which hold repair
  does not touch at SS, since it is far above the flow's 10 ps margin there. Hold at FF, the
  binding corner, rose from 8.2 to 9.2 ps.
* The static drop grew from 1.07% to 1.28% on ``VDD``. Its worst point is now at the south mouth
  of the middle channel (178.96, 86.67 um), where the seventh layout's ``VSS`` drop was worst.
  The analysis was not taken further. The limit is 3%.

Not checked here
----------------

- The slew check reads the flow's own extraction. Sign-off measures clock pins at TT only and no
  tree pins.
- The corrected views are exact at the port environment of the constraints (the ``BUFx4``
  driver and the 4 fF and 10 fF loads). A chip that drives the ports harder or softer sees the
  written view's own error again, which on the eighth layout is at most 4.4 ps on the stream and
  through-bus ports.
- The tree builder's result moves with small changes of the placement: built to 48 ps, the
  trees met the limit by 1.0 to 10.6 ps on four trial layouts and missed it on a fifth, and
  built to 40 or 50 ps they missed it on two others. The slew check on every layout is what
  holds the limit.
- The pessimism beyond 5 ps that stays in the views is listed in doc/integration.rst with its
  cause.
