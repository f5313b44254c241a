TORUN-NTT integration notes
===========================

TORUN-NTT is one flat ASAP7 block, ``torun_ntt``, with 20 SRAM macros, a 741 ps core clock and a
512-bit fabric through-bus on its own 1,000 ps clock. The chip places 48 of them. These notes give
what the chip team needs to place, supply, clock and time the block, and how the hand-off views
are made and checked. Every figure comes from the seventh layout (clean build of commit
53b6e35) unless it names another run. Sign-off of that layout gave SIGNOFF PASS with 28 checks
passed, as the run record *Whole sign-off of the fifth, sixth and seventh layouts* gives it.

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
and the chip must put the memory's own layout there. Sign-off of the seventh layout passed DRC
(3 of 3 items) and LVS (7 of 7 items) with the macros taken as black boxes with their LEF pins.
The DRC deck ran on 213 of the die's 1,064 windows, and 170,928 markers in 16 rules that stock
blocks also break were not judged. The kit has no LVS deck, so LVS traced the metal and vias of the GDS
to the cells' pins and extracted no device.

Abstract
~~~~~~~~

The abstract is 371.456 x 278.592 um. It holds every signal pin as placed (section Pins) and the
``VDD`` and ``VSS`` straps on M8 and M9 as supply pins (section Supplies). M1 to M7 and the
threshold implant layers are obstructed over the whole outline, so the chip routes nothing across
the block below M8.

The writer also obstructs M8 and M9 over the whole outline, because the block uses them. Those two
layers are taken out of the obstructions in ``flow/write_views.tcl``, because the block has
nothing on them but its supply straps, and the chip must reach the straps and may route between
them.

``checks/views_lef.py`` holds the abstract to the final DEF: the size must equal the die, every
pin must have the DEF's layer and rectangle, ``VDD`` and ``VSS`` must be supply pins on M8 and
M9, M1 to M7 must be obstructed over the outline, and M8 and M9 must be free. It passes on the
abstract of the seventh layout (1,582 signal pins). Its DEF's pin section is the sixth
layout's, byte for byte.
On the fourth layout's views it failed on the writer's own output (M8 and M9 obstructed) and
on a copy without ``VDD``.

Timing views
~~~~~~~~~~~~

Each corner's view is written in a session of its own, with only that corner's libraries,
because with several corners loaded the fast view takes the slow corner's clock-to-output. The
session reads the final database, the SPEF and a copy of the function-mode constraints without
``set_driving_cell``, so that no arc carries the delay of a driver outside the block. A view
holds setup and hold of every input and clock-to-output of every output against ``clk`` or
``fab_clk``, the port capacitances, the pulse widths, the minimum period and the clock tree path
of each clock.

.. list-table:: Clock figures of the views, seventh layout
   :header-rows: 1
   :widths: 16 14 24 24 22

   * - Clock
     - Corner
     - Minimum period
     - Clock tree path, min to max
     - Pin capacitance
   * - ``clk``
     - SS
     - 732.0 ps (estimate)
     - 197.5 to 234.7 ps
     - 5.3 fF
   * - ``clk``
     - FF
     - 522.0 ps (estimate)
     - 131.1 to 155.9 ps
     - 6.2 fF
   * - ``fab_clk``
     - SS
     - 527.0 ps
     - 203.0 to 220.1 ps
     - 2.6 fF
   * - ``fab_clk``
     - FF
     - 277.6 ps
     - 134.3 to 153.6 ps
     - 3.1 fF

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
- Pin capacitances are the whole port net as one lump. A driver outside the block therefore
  sees the wire behind the pin without its resistance, and comes out slower than it is. Each
  input's buffer stands beside its pin, so the lumps are short runs past the macros, and the
  error is within the figures of section Checks.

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
     - ``u_mont_mul.multiplicand[108]$_DFF_P_``
     - 214.9 to 254.3 ps
   * - ``clk``
     - FF
     - ``u_mont_mul.multiplier_word[43]$_DFF_P_``
     - 138.8 to 161.6 ps
   * - ``fab_clk``
     - SS
     - ``u_point_pipe.stage1_data[101]$_DFF_P_``
     - 208.8 to 240.6 ps
   * - ``fab_clk``
     - FF
     - ``u_point_pipe.stage1_data[70]$_DFF_P_``
     - 141.8 to 162.0 ps

The arrivals count from the clock edge at the input of the ``BUFx4`` driver that the constraints
put on each clock port, with the 5% derate. The chip must clock the neighbours of each port group
about this much later than the block's clock pin, or the port budgets shrink by the difference.

Checks
~~~~~~

``make views_check`` runs three checks, and the timing ones take a session per corner:

- The abstract check above.
- Each mode's resolved constraints time the routed block with its SPEF, and the worst setup and
  hold slack of every port group must equal those of the project's constraints. This passes for
  both modes at SS and FF on the seventh layout. On the fourth layout's views, the SS file given
  at FF failed by 0.8 to 4.4 ps in every group, because the reference register differs between
  the corners.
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

.. list-table:: Worst slack by port group in ps, seventh layout (clean build of commit 53b6e35)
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
     - 27.99
     - 31.11
     - 31.11
     - -3.12
   * - SS
     - stream in
     - hold
     - 43.06
     - 42.17
     - 42.17
     - 0.89
   * - SS
     - stream out
     - setup
     - 34.24
     - 33.01
     - 33.01
     - 1.23
   * - SS
     - stream out
     - hold
     - 63.46
     - 64.38
     - 64.38
     - -0.92
   * - SS
     - through-bus in
     - setup
     - 78.85
     - 78.65
     - 78.65
     - 0.20
   * - SS
     - through-bus in
     - hold
     - 103.57
     - 102.01
     - 102.01
     - 1.56
   * - SS
     - through-bus out
     - setup
     - 71.58
     - 100.30
     - 72.80
     - -1.22
   * - SS
     - through-bus out
     - hold
     - 128.09
     - 148.52
     - 127.00
     - 1.09
   * - FF
     - stream in
     - setup
     - 190.77
     - 193.72
     - 193.72
     - -2.95
   * - FF
     - stream in
     - hold
     - 24.97
     - 23.51
     - 23.51
     - 1.46
   * - FF
     - stream out
     - setup
     - 175.64
     - 174.96
     - 174.96
     - 0.68
   * - FF
     - stream out
     - hold
     - 37.74
     - 38.16
     - 38.16
     - -0.42
   * - FF
     - through-bus in
     - setup
     - 243.55
     - 244.60
     - 244.60
     - -1.05
   * - FF
     - through-bus in
     - hold
     - 56.36
     - 56.42
     - 56.42
     - -0.06
   * - FF
     - through-bus out
     - setup
     - 223.45
     - 231.91
     - 223.93
     - -0.48
   * - FF
     - through-bus out
     - hold
     - 86.49
     - 94.11
     - 86.13
     - 0.36

The comparison passes on the seventh layout: every group agrees within 3.12 ps at both corners
(``VIEWS TIMING PASS: 16 group checks within 5.0 ps of the routed block``). These figures are
from ``make views_check`` on trial I of the run record *Seventh layout: input buffers beside
their pins*, whose final DEF and netlist are byte for byte those of the clean build.

It failed on the sixth layout, on the hold of the through-bus in: the view read it 9.70 ps (SS)
and 6.78 ps (FF) better than the routed block, at ``point_in_data[492]``. A Liberty pin holds
one capacitance, and that port net ran about 180 um from its pin to its buffer near the bus
registers, 29.9 fF in one lump. The driver that the constraints put on the port took 41.70 ps
into the lump in the check's top, but 27.33 ps into the routed wire, whose resistance hides part
of the load. The error grew with the pin capacitance, about 0.4 ps a femtofarad at SS. The fix
is in the layout: each input's buffer now stands in the free row nearest its pin, so the port
net is only the run from the pin past the macros (the pin capacitances of the seventh layout's
SS view are given under Timing views above), and the long wire to the registers is inside the
block, where the view and the routed block time it alike.

The comparison holds each group's worst slack only. ``make views_ports`` times every input
alone, in the same sessions, and reports the difference port by port (``checks/views_port_detail.py``,
a report that fails only when it cannot run). On the seventh layout:

.. list-table:: View minus routed block, input by input, ps (seventh layout)
   :header-rows: 1
   :widths: 10 18 10 10 22 22 10

   * - Corner
     - Group
     - Check
     - Inputs
     - Most optimistic
     - Most pessimistic
     - Over 5 ps
   * - SS
     - through-bus in
     - hold
     - 513
     - +3.71 (``point_in_data[27]``)
     - -0.65
     - 0
   * - SS
     - through-bus in
     - setup
     - 513
     - +1.02
     - -2.97 (``point_in_data[503]``)
     - 0
   * - SS
     - stream in
     - hold
     - 258
     - +13.73 (``s_axis_tdata[182]``)
     - +0.08
     - 103
   * - SS
     - stream in
     - setup
     - 258
     - +0.83
     - -13.94 (``s_axis_tdata[182]``)
     - 100
   * - FF
     - through-bus in
     - hold
     - 513
     - +3.29 (``point_in_data[27]``)
     - -0.18
     - 0
   * - FF
     - through-bus in
     - setup
     - 513
     - +0.47
     - -3.62 (``point_in_data[27]``)
     - 0
   * - FF
     - stream in
     - hold
     - 258
     - +8.18 (``s_axis_tdata[177]``)
     - +0.53
     - 87
   * - FF
     - stream in
     - setup
     - 258
     - -0.25
     - -8.70 (``s_axis_tdata[177]``)
     - 87

``m_axis_tready`` differs by at most 1.23 ps. Every through-bus input agrees within 3.71 ps, but
the stream inputs do not: their pins stand on M5 over the north row of macros, 84 um tall, so
each port net is at least the run past a macro, and the view gives them 7.1 to 35.8 fF (median
17.1 fF) at SS. The error grows with that lump, from under 2.8 ps below 10 fF to 10.4 ps on
average above 25 fF. The ports with the largest lumps have more hold slack than the group's
worst (``s_axis_tdata[17]``, 42.17 ps at SS in the routed block), so they do not show in the
group check. A trial that dealt the stream buffers over four rows to keep them off each other
(trial J of the run record *Seventh layout: input buffers beside their pins*) moved them closer
but made the largest error 15.73 ps, because the lump follows the routed length over the
congested north row, not the buffer's place.

Integration must therefore allow for the stream inputs:

- Hold into ``s_axis_tdata``, ``s_axis_tvalid`` and ``s_axis_tlast``, timed with the view, must
  keep at least 14 ps (SS) and 9 ps (FF) of slack, or the stream in must be timed flat with the
  netlist and the SPEF. The view is pessimistic on their setup by as much, which needs no margin.
- Every other input, and every output group, needs no margin beyond 3.71 ps.

On the fourth layout's views, the comparison was seen to fail on a copy of the SS view whose
setup constraints were shifted by 20 ps. Three groups then differed by 19.4 to 24.0 ps.

The through-bus out is the only group with credit, so the block's own slack there is that much
better than the chip will see. On the seventh layout the credit is 27.5 ps (setup) and 21.5 ps
(hold) at SS, and 8.0 ps at FF.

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
supply at these pins. The chip's own drop comes on top of it. Sign-off of the seventh layout
measured a static drop of 1.07% (7.52 mV) on ``VDD`` and 1.10% (7.71 mV) on ``VSS``, with ideal
supplies at the 34 M9 straps of each rail. The macro has no power view, so the analysis takes
4 mW for each of the 20 macros, 80 mW a block, and both figures are estimates. The chip's power
plan must assume the same until the memory has a power view.

Scan chains
-----------

The block has 16 scan chains of ``SDFH`` flops. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Each flop passes its inverted output to the next, so a chain of odd length
inverts. The ``reset_sync`` flops are on no chain.

.. list-table:: Scan chains, seventh layout (the flow's chain report of the clean build of commit 53b6e35)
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
defined there. The project's scan check shifted all 16 chains of the seventh layout's netlist
in the same whole sign-off run, and the table's flop counts are those of the flow's chain report
of that layout.
