TORUN-NTT integration notes
===========================

TORUN-NTT is one flat ASAP7 block, ``torun_ntt``, with 20 SRAM macros, a 741 ps core clock and a
512-bit fabric through-bus on its own 1,000 ps clock. The chip places 48 of them. These notes give
what the chip team needs to place, supply, clock and time the block, and how the hand-off views
are made and checked. Every figure comes from the fifth layout (clean build of commit 0401e8c)
unless it names another run. That layout is not signed off (the README lists its open items), and
its sign-off had not finished when these notes were written.

Hand-off views
--------------

``make views`` writes the views from the final layout in
``build/flow/results/asap7/torun_ntt/base/`` into ``build/views/``, or into the folder that
``VIEWS_DIR`` names. It does not run the flow, so ``make final`` must come first. ``make
views_check`` checks the views against the layout (section Checks). The views are build outputs
and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - File
     - View
     - How it is made
   * - ``torun_ntt.gds``
     - layout
     - copy of the final GDS, the routed block merged with the kit's cell layouts
   * - ``torun_ntt.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers``, with M8 and M9 taken out of the
       obstructions
   * - ``torun_ntt_ss.lib``
     - timing at SS (0.63 V, 100 C), function mode
     - ``write_timing_model`` in a session with the SS libraries only
   * - ``torun_ntt_ff.lib``
     - timing at FF (0.77 V, 0 C), function mode
     - ``write_timing_model`` in a session with the FF libraries only
   * - ``torun_ntt.v``
     - netlist
     - copy of the final netlist, with the scan chains stitched
   * - ``torun_ntt.spef``
     - parasitics for SS and FF
     - copy of the final extraction
   * - ``torun_ntt_func_ss.sdc``, ``torun_ntt_func_ff.sdc``
     - function-mode constraints
     - the function-mode constraints with the port reference resolved at that corner
   * - ``torun_ntt_shift_ss.sdc``, ``torun_ntt_shift_ff.sdc``
     - shift-mode constraints
     - the shift-mode constraints, resolved in the same way

The scripts are ``flow/write_views.tcl`` (timing views and abstract), ``flow/views_sdc.tcl``
(constraints) and, for the checks, ``flow/views_block_timing.tcl``,
``flow/views_model_timing.tcl``, ``flow/views_sdc_timing.tcl``, ``checks/views_lef.py`` and
``checks/views_compare.py``. Each session of the layout tool loads one corner. The logs and
reports stand in ``build/views/work/``.

Layout
~~~~~~

The kit has no layout for the SRAM macro ``fakeram7_256x256``, only its LEF and a typical
Liberty view. The GDS therefore holds an empty cell of that name at each of the 20 macro places,
and the chip must put the memory's own layout there. DRC and LVS of the fifth layout had not
finished, so no result is given for them here. Sign-off of the fourth routed layout passed DRC and
LVS with the macros taken as black boxes with their LEF pins, and its DRC deck ran on 213 of that
die's 1,064 windows.

Abstract
~~~~~~~~

The abstract is 371.456 x 278.592 um. It holds every signal pin as placed (section Pins) and the
``VDD`` and ``VSS`` straps on M8 and M9 as supply pins (section Supplies). M1 to M7 and the
threshold implant layers are obstructed over the whole outline, so the chip routes nothing across
the block below M8.

The writer also obstructs M8 and M9 over the whole outline, because the block uses them. We take
those two layers out of the obstructions in ``flow/write_views.tcl``, because the block has
nothing on them but its supply straps, and the chip must reach the straps and may route between
them.

``checks/views_lef.py`` holds the abstract to the final DEF: the size must equal the die, every
pin must have the DEF's layer and rectangle, ``VDD`` and ``VSS`` must be supply pins on M8 and
M9, M1 to M7 must be obstructed over the outline, and M8 and M9 must be free. It passes on the
abstract of the fifth layout (1,582 signal pins). On the fourth layout's views it failed on the
writer's own output (M8 and M9 obstructed) and on a copy without ``VDD``.

Timing views
~~~~~~~~~~~~

Each corner's view is written in a session of its own, with only that corner's libraries,
because with several corners loaded the fast view takes the slow corner's clock-to-output. The
session reads the final database, the SPEF and a copy of the function-mode constraints without
``set_driving_cell``, so that no arc carries the delay of a driver outside the block. A view
holds setup and hold of every input and clock-to-output of every output against ``clk`` or
``fab_clk``, the port capacitances, the pulse widths, the minimum period and the clock tree path
of each clock.

.. list-table:: Clock figures of the views
   :header-rows: 1
   :widths: 16 14 24 24 22

   * - Clock
     - Corner
     - Minimum period
     - Clock tree path, min to max
     - Pin capacitance
   * - ``clk``
     - SS
     - 727.3 ps (estimate)
     - 215.2 to 329.2 ps
     - 4.7 fF
   * - ``clk``
     - FF
     - 483.8 ps (estimate)
     - 137.8 to 194.5 ps
     - 5.6 fF
   * - ``fab_clk``
     - SS
     - 727.1 ps
     - 276.4 to 334.2 ps
     - 2.3 fF
   * - ``fab_clk``
     - FF
     - 399.4 ps
     - 162.3 to 202.2 ps
     - 2.8 fF

The tree paths are given for a rising clock at a slew of 0. The minimum period of ``clk`` covers the paths
through the macros, whose timing is typical only, so it is an estimate. The constraints give the
macros' own delays 10% either way at every corner.

Note these limits of the views:

- There is no view of shift mode. Shift must be timed flat, with the netlist, the SPEF and the
  shift constraints.
- The writer leaves out path exceptions with ``-through`` or ``-to``. The only such exceptions,
  the bound and the hold exception from ``clk`` to ``fab_clk``, lie on the scan path inside the
  block and touch no port.
- The arcs of ``rst_n``, ``fab_rst_n`` and the scan ports are not compared with the routed
  block.
- Pin capacitances are the whole port net as one lump, which delays the clock at the pin behind a
  weak driver.

Parasitics
~~~~~~~~~~

The kit's extraction rules hold one corner only, so the final extraction serves SS and FF alike.
Sign-off also takes one set of RC rules for both corners. The file is therefore named without a
corner.

Constraints
~~~~~~~~~~~

The project's constraints count the port budgets from the register nearest the mean clock
arrival, which a procedure of the sign-off command finds at run time. Each view of the
constraints names that register for its corner instead, and propagates the clocks, so it reads
without that procedure. The files are in ps and fF. They name registers of the netlist, so they
serve flat timing of the block, not a top that holds the timing view.

.. list-table:: Port reference registers and clock arrivals
   :header-rows: 1
   :widths: 14 12 50 24

   * - Clock
     - Corner
     - Reference register
     - Its arrival, early to late
   * - ``clk``
     - SS
     - ``u_mont_mul.digit_copy[2][13]$_DFF_P_``
     - 290.3 to 345.5 ps
   * - ``clk``
     - FF
     - ``u_butterfly.b_raised_register[208]$_DFF_P_``
     - 163.7 to 191.9 ps
   * - ``fab_clk``
     - SS
     - ``u_point_pipe.stage1_data[202]$_DFF_P_``
     - 296.3 to 343.9 ps
   * - ``fab_clk``
     - FF
     - ``u_point_pipe.stage2_data[227]$_DFF_P_``
     - 172.8 to 200.9 ps

The arrivals count from the clock edge at the input of the ``BUFx4`` driver that the constraints
put on each clock port, with the 5% derate. The chip must clock the neighbours of each port group
about this much later than the block's clock pin, or the port budgets shrink by the difference.

Checks
~~~~~~

``make views_check`` runs three checks, and the timing ones take a session per corner:

- The abstract check above.
- Each mode's resolved constraints time the routed block with its SPEF, and the worst setup and
  hold slack of every port group must equal those of the project's constraints. This passes for
  both modes at SS and FF. On the fourth layout's views, the SS file given at FF failed by 0.8
  to 4.4 ps in every group, because the reference register differs between the corners.
- Each timing view is put in a small top with one register per clock, which stands for the
  neighbours and is clocked at the arrival of the routed block's reference register. The top is
  timed with the function-mode constraints, and its worst slack in each port group is compared
  with the routed block's. A group may differ by at most 5 ps.

The port groups are the stream in (paths from ``s_axis_tdata``, ``s_axis_tvalid`` and
``s_axis_tlast``, and to ``s_axis_tready``), the stream out (to ``m_axis_tdata``,
``m_axis_tvalid`` and ``m_axis_tlast``, and from ``m_axis_tready``), the through-bus in (from
``point_in_*``) and the through-bus out (to ``point_out_*``). In the routed block an output path
gets credit for the clock path that its register shares with the reference register. A neighbour
in the chip shares no path with the block's tree, so the view has no such credit, and the
comparison is made with the routed block timed without it. The table gives both.

.. list-table:: Worst slack by port group in ps, fifth layout (clean build of commit 0401e8c)
   :header-rows: 1
   :widths: 10 16 10 12 14 18 20

   * - Corner
     - Group
     - Check
     - View
     - Routed
     - Routed, no credit
     - View - routed, no credit
   * - SS
     - stream in
     - setup
     - 15.63
     - 20.40
     - 20.40
     - -4.77
   * - SS
     - stream in
     - hold
     - 57.75
     - 54.78
     - 54.78
     - 2.97
   * - SS
     - stream out
     - setup
     - 33.25
     - 32.29
     - 32.29
     - 0.96
   * - SS
     - stream out
     - hold
     - 73.76
     - 78.62
     - 72.58
     - 1.18
   * - SS
     - through-bus in
     - setup
     - 65.64
     - 67.07
     - 67.07
     - -1.43
   * - SS
     - through-bus in
     - hold
     - 51.18
     - 47.27
     - 47.27
     - 3.91
   * - SS
     - through-bus out
     - setup
     - 20.75
     - 41.03
     - 22.51
     - -1.76
   * - SS
     - through-bus out
     - hold
     - 110.23
     - 127.84
     - 109.31
     - 0.92
   * - FF
     - stream in
     - setup
     - 188.28
     - 194.05
     - 194.05
     - -5.77 (over)
   * - FF
     - stream in
     - hold
     - 36.65
     - 33.55
     - 33.55
     - 3.10
   * - FF
     - stream out
     - setup
     - 177.04
     - 176.82
     - 176.82
     - 0.22
   * - FF
     - stream out
     - hold
     - 35.84
     - 42.09
     - 34.97
     - 0.87
   * - FF
     - through-bus in
     - setup
     - 225.88
     - 229.74
     - 229.74
     - -3.86
   * - FF
     - through-bus in
     - hold
     - 34.71
     - 30.99
     - 30.99
     - 3.72
   * - FF
     - through-bus out
     - setup
     - 202.72
     - 225.83
     - 203.46
     - -0.74
   * - FF
     - through-bus out
     - hold
     - 52.22
     - 62.40
     - 51.49
     - 0.73

The setup of the stream in at FF (``s_axis_tvalid``) differs by -5.77 ps, 0.77 ps over the
tolerance, so ``make views_check`` fails on the fifth layout. The view is the pessimistic side,
and gives the group 188.28 ps of setup slack where the routed block has 194.05 ps. A chip
timed with the view therefore loses up to 5.8 ps of setup margin into the stream in at FF but
takes no risk, and integration needs to add no margin for this miss. Setup at FF has more than
180 ps of slack in this group, so the loss does not matter in practice. At SS the same port
differs by -4.77 ps, within the tolerance. We have not traced the cause of either difference.

Where the view reads better than the routed block, it does so by at most 3.91 ps (the hold of
the through-bus in at SS), within the tolerance. The hold of the stream out at FF, which missed
by 5.64 ps on the fourth layout, now differs by 0.87 ps, and the view's ``clk`` pin now carries
5.6 fF at FF instead of 20.6 fF.

On the fourth layout's views, the comparison was seen to fail on a copy of the SS view whose
setup constraints were shifted by 20 ps. Three groups then differed by 19.4 to 24.0 ps.

The through-bus out shows the largest credit, so the block's own slack there is that much better
than the chip will see. It is 18.5 ps at SS and, at FF, 22.4 ps for setup and 10.9 ps for hold.
The stream out gets 6.0 ps (SS) and 7.1 ps (FF) of credit on hold.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 24 20 42

   * - Port
     - Function mode
     - Shift mode
     - Registers
   * - ``clk``
     - 741 ps (1.35 GHz)
     - 4 ns (250 MHz)
     - everything but the through-bus
   * - ``fab_clk``
     - 1,000 ps (1.0 GHz)
     - 4 ns (250 MHz)
     - the two through-bus stages

The two clocks are asynchronous in function mode, and no signal crosses between them there.
``scan_en`` and ``test_mode`` must be held at 0 in function mode and at 1 in shift mode.

In shift mode one tester clock must drive both clock ports, and its two branches must reach the
pins within 100 ps of each other. Chain 14 crosses from ``clk`` to ``fab_clk`` behind a lockup
latch, and the shift constraints add those 100 ps to the uncertainty between the clocks.

Resets
------

Both resets are active low and asynchronous at the pin, and each goes through a two-flop
synchronizer in its own domain. The clock of the domain must run while its reset pin is low,
because the registers behind the synchronizer take a synchronous reset. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Pin
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the core. The through-bus runs on
   * - ``fab_rst_n``
     - 4 ``fab_clk`` cycles
     - the two valid stages of the through-bus. The core runs on

The low time counts rising edges of the domain's clock that see the pin low. A shorter pulse can
be missed and is not allowed. The through-bus has no ready, so the west neighbour must keep a
quiet window: ``point_in_valid`` must be low at every ``fab_clk`` edge from the first edge that
sees ``fab_rst_n`` low up to and including the third edge that sees it high again. A point may be
sent at the fourth. *TORUN-NTT interface*, section Resets, gives the full rules.

Through-bus
-----------

The chip's 512-bit point stream and its valid cross the block from west to east on ``fab_clk``.
The block holds its two register stages, so a point captured at edge k is captured by the east
neighbour at edge k + 2, at any rate up to one point a cycle. The input and output budgets are
500 ps each on ``fab_clk``. Bit i of ``point_out_data`` leaves at the height of bit i of
``point_in_data``, so the neighbours can be joined by straight M6 wires.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Edge
     - Layer
     - Pins, in order
   * - north
     - M5
     - from west to east, ``s_axis_tdata[0]`` to ``[255]`` (x = 2.400 to 181.872 um),
       ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``, ``rst_n``, ``clk`` (185.424 um),
       ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, then ``m_axis_tdata[0]`` to
       ``[255]`` (188.208 to 367.728 um), at a pitch of 0.672 to 0.720 um
   * - west
     - M6
     - from north to south, ``point_in_valid`` (y = 250.816 um), ``point_in_data[0]`` to
       ``[255]`` (250.688 to 218.048 um), and ``point_in_data[256]`` to ``[511]`` (60.480 to
       27.840 um), at a pitch of 0.128 um
   * - west
     - M4
     - ``fab_clk`` (y = 188.400 um) and ``fab_rst_n`` (187.440 um), between the two halves
   * - east
     - M6
     - ``point_out_valid`` and ``point_out_data[0]`` to ``[511]``, each at the height of its
       west twin
   * - south
     - M5
     - from west to east, ``scan_in[i]`` and ``scan_out[i]`` in pairs for chains 0 to 7,
       ``scan_en``, ``test_mode``, then the pairs of chains 8 to 15

The north order is the DMA neighbour's, as *TORUN-NTT interface*, section Pin order, gives it, so
that every wire between them runs straight.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 14 14 30

   * - Pin
     - Layer
     - Direction
     - Straps
     - Width
     - Pitch of one net
   * - ``VDD``, ``VSS``
     - M8
     - west to east
     - 25 each
     - 1.6 um
     - 10.8 um
   * - ``VDD``, ``VSS``
     - M9
     - south to north
     - 34 each
     - 1.6 um
     - 10.8 um

``VSS`` runs 3.2 um from ``VDD`` on both layers. The chip's grid joins the straps on M8 and M9.
Signal routing inside the block uses M1 to M7 only.

The block's share of the static drop is 3% of 0.63 V (18.9 mV) on each rail, with an ideal
supply at these pins. The chip's own drop comes on top of it. The drop analysis of the fifth
layout had not finished, so it is not given here. Sign-off of the fourth routed layout, which has
the same straps at these pins, measured 1.9% on ``VDD`` and 1.88% on ``VSS``. The macro has no power view, so the analysis takes
4 mW for each of the 20 macros, 80 mW a block, and both figures are estimates. The chip's power
plan must assume the same until the memory has a power view.

Scan chains
-----------

The block has 16 scan chains of ``SDFH`` flops. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Each flop passes its inverted output to the next, so a chain of odd length
inverts. The ``reset_sync`` flops are on no chain.

.. list-table:: Scan chains, fifth layout (clean build of commit 0401e8c)
   :header-rows: 1
   :widths: 16 30 16 38

   * - Chains
     - Clock
     - Flops
     - Output
   * - 0, 7
     - ``clk``
     - 586
     - true
   * - 1 to 6, 8 to 13
     - ``clk``
     - 587
     - inverted
   * - 14
     - ``clk``, then ``fab_clk`` behind the lockup latch ``scan_lockup_14``
     - 587
     - inverted
   * - 15
     - ``fab_clk``
     - 587
     - inverted

In function mode the scan outputs carry the last flop of their chain, so their values are not
defined there. The project's scan check shifted every chain of the fourth routed layout's
netlist with no wrong bit. It had not been run on the fifth layout's netlist when these notes were
written.
