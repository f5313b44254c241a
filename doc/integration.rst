TORUN-NTT integration notes
===========================

TORUN-NTT is one flat ASAP7 block, ``torun_ntt``, with 20 SRAM macros, a core clock of 667 ps
from release 2.0 (741 ps up to release 1.2) and a 512-bit fabric through-bus on its own
1,000 ps clock. The chip places 48 of them. These notes give what the chip team needs to place,
supply, clock and time the block, and how the hand-off views are made and checked. Every figure
comes from the eighth layout (clean build of commit b799db4, release 1.0.1) unless it names
another run. Sign-off of that layout gave SIGNOFF PASS with 28 checks passed, as the run record
*Whole sign-off of the fifth to eighth layouts* gives it. Release 2.0 keeps the outline, the
pins, the macro rows and the port budgets in ns; its views are written at 667 ps by the same
rules, and section Release 2.0 gives what its clean run measured. Release 2.1 keeps them too,
with each macro's clock gated, and release 2.2 keeps release 2.1's RTL with the scan link's
exceptions narrowed, on a layout built again; sections Release 2.2 and Release 2.1 give their
figures.

Release 2.2
-----------

Release 2.2 is release 2.1's RTL with the function-mode exceptions between the clocks narrowed to
the scan link, whose bound and hold exception now start from the lockup latch
``scan_lockup_14``; every other path from ``clk`` to ``fab_clk`` is timed. Synthesis reads these
constraints and gave another netlist, so the block was laid out again with the same outline, pins,
macro rows and port budgets, and every port keeps its cycle behaviour. Its clean build (commit
61c33b8) wrote the views at 667 ps, one session a corner, and its views check passed every part:
6,308 port checks, none optimistic by more than 0.05 ps and none negative in the view. The worst
view slacks at SS are 24.90 ps on the stream inputs, 35.20 ps on the stream outputs, 47.58 ps on
the through-bus inputs, 7.86 ps on its outputs and 47.10 ps on the scan ports, setup in each case.
The through-bus outputs have 31.2 ps less than in release 2.1's views, and the stream inputs
15.8 ps less.

Power at the workload is 124.74 mW at TT and 0.667 ns, a 64-point job takes 1,992 nJ, and the
static drop is 1.02% of 0.63 V on the worse rail. What section Release 2.1 says of the macro
model and of the fixed 4 mW a macro holds for release 2.2 as well.

Release 2.1
-----------

Release 2.1 is release 2.0 with a clock gate in front of each macro's clock pin, on new base
layers with the same outline, pins, macro rows and port budgets. Every port keeps its cycle
behaviour. Its clean build (commit 08be2fa) wrote the views at 667 ps, one session a corner, and
its views check passed every part: 6,308 port checks, none optimistic by more than 0.05 ps and
none negative in the view. The worst view slacks at SS are 40.72 ps on the stream inputs, 36.77 ps
on the stream outputs, 62.88 ps on the through-bus inputs, 39.02 ps on its outputs and 48.45 ps
on the scan ports, setup in each case (release 2.0: 14.4 ps on the stream inputs, 27.8 ps on the
stream outputs, 9.4 ps on the through-bus inputs and 8.5 ps on the scan ports).

Power at the workload is 125.97 mW at TT and 0.667 ns (release 2.0: 204.04 mW), a 64-point job
takes 2,011 nJ (3,258 nJ), and the static drop is 0.98% of 0.63 V on the worse rail. Of the
saving, 79.45 mW comes off the macros' clock pins. The macro's Liberty charges its clock pin
1.345 pJ on every edge whether or not the macro is enabled, and each macro is enabled in about
1.5% of the workload's cycles. A compiled SRAM whose clock energy follows its enable would give
less from the gates alone, so the chip's power plan should take the block's figure with the
macro model it rests on. The fixed 4 mW a macro (80 mW a block) stands as before.

Release 2.0
-----------

Release 2.0's clean build (commit 4a83ffe) wrote the views at 667 ps, and its views check passed
every part: 6,308 port checks, none optimistic and none negative, the scan ports at +8.5 ps, the
through-bus inputs at +9.4 ps, the stream inputs at +14.4 ps and the stream outputs at +27.8 ps
in the views at SS. The earlier clean build of 3195ebc had three port checks negative in the
views at SS in function mode: ``s_axis_tvalid`` (-3.9 ps, the stream input's gate, which release
2.0 gives an SLVT cell) and the scan outputs ``scan_out[2]`` (-11.6 ps) and ``scan_out[5]``
(-3.1 ps). The scan outputs' function-mode margin rests on where the stitcher ends each chain
and on the strength of each chain's output buffer. The port figures in the rest of these notes
are release 1.2's.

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
     - ``write_timing_model`` in a session with the SS libraries only, corrected port by port
       against the routed block (section Checks)
   * - ``torun_ntt_ff.lib``
     - timing at FF (0.77 V, 0 C), function mode
     - the same with the FF libraries only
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
``flow/views_model_timing.tcl``, ``flow/views_sdc_timing.tcl``, ``flow/views_correct.py``,
``checks/views_lef.py``, ``checks/views_compare.py`` and ``checks/views_port_detail.py``. Each session of the layout tool loads one corner. The logs and
reports stand in ``build/views/work/``.

Layout
~~~~~~

The kit has no layout for the SRAM macro ``fakeram7_256x256``, only its LEF and a typical
Liberty view. The GDS therefore holds an empty cell of that name at each of the 20 macro places,
and the chip must put the memory's own layout there. Sign-off of the eighth layout passed DRC
(3 of 3 items) and LVS (7 of 7 items) with the macros taken as black boxes with their LEF pins.
The DRC deck ran on 213 of the die's 1,064 windows, and 165,095 markers in 16 rules that stock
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
abstract of the eighth layout (1,582 signal pins). The pins stand where they stood on the sixth
and seventh layouts.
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

.. list-table:: Clock figures of the views, eighth layout
   :header-rows: 1
   :widths: 16 14 24 24 22

   * - Clock
     - Corner
     - Minimum period
     - Clock tree path, min to max
     - Pin capacitance
   * - ``clk``
     - SS
     - 716.3 ps (estimate)
     - 204.8 to 243.3 ps
     - 5.9 fF
   * - ``clk``
     - FF
     - 512.6 ps (estimate)
     - 129.7 to 156.4 ps
     - 7.0 fF
   * - ``fab_clk``
     - SS
     - 673.7 ps
     - 209.8 to 228.6 ps
     - 4.6 fF
   * - ``fab_clk``
     - FF
     - 347.7 ps
     - 135.5 to 150.5 ps
     - 5.1 fF

The tree paths are given for a rising clock at a slew of 0. The minimum period of ``clk`` covers the paths
through the macros, whose timing is typical only, so it is an estimate. The constraints give the
macros' own delays 10% either way at every corner.

Note these limits of the views:

- There is no view of shift mode. Shift must be timed flat, with the netlist, the SPEF and the
  shift constraints.
- The writer leaves out path exceptions with ``-through`` or ``-to``. The only such exceptions,
  the scan link's bound and hold exception from the lockup latch ``scan_lockup_14`` to
  ``fab_clk``, lie on the scan path inside the block and touch no port.
- Pin capacitances are the whole port net as one lump. A driver outside the block therefore
  sees the wire behind the pin without its resistance, and comes out slower than it is. Each
  input's buffer stands in the row nearest its pin, so the lumps are short, and what error is
  left is corrected port by port (section Checks). The correction is exact for the port
  environment of the constraints, a ``BUFx4`` driver on every input and 4 fF (10 fF on the
  through-bus) on every output.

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
     - ``u_stream_in.job_z[126]$_DFF_P_``
     - 220.0 to 259.8 ps
   * - ``clk``
     - FF
     - ``u_mont_mul.multiplier_word[196]$_DFF_P_``
     - 137.4 to 161.7 ps
   * - ``fab_clk``
     - SS
     - ``u_point_pipe.stage1_data[368]$_DFF_P_``
     - 216.2 to 249.1 ps
   * - ``fab_clk``
     - FF
     - ``u_point_pipe.stage2_data[438]$_DFF_P_``
     - 139.4 to 160.0 ps

The arrivals count from the clock edge at the input of the ``BUFx4`` driver that the constraints
put on each clock port, with the 5% derate. The chip must clock the neighbours of each port group
about this much later than the block's clock pin, or the port budgets shrink by the difference.

Checks
~~~~~~

``make views_check`` runs four checks, and the timing ones take a session per corner:

- The abstract check above.
- Each mode's resolved constraints time the routed block with its SPEF, and the worst setup and
  hold slack of every port group must equal those of the project's constraints. This passes for
  both modes at SS and FF on the eighth layout. On the fourth layout's views, the SS file given
  at FF failed by 0.8 to 4.4 ps in every group, because the reference register differs between
  the corners.
- Each timing view is put in a small top with one register per clock, which stands for the
  neighbours and is clocked at the arrival of the routed block's reference register. The top is
  timed with the function-mode constraints, and its worst slack in each port group is compared
  with the routed block's. A group may differ by at most 5 ps.
- The same top and the routed block time every port of the groups alone, at both corners, setup
  and hold. The view may read no port better than the routed block by more than 0.05 ps, and no
  port's slack in the view may be negative. Ports where the view is more pessimistic than 5 ps
  are listed.

The port groups are the stream in (paths from ``s_axis_tdata``, ``s_axis_tvalid`` and
``s_axis_tlast``, and to ``s_axis_tready``), the stream out (to ``m_axis_tdata``,
``m_axis_tvalid`` and ``m_axis_tlast``, and from ``m_axis_tready``), the through-bus in (from
``point_in_*``), the through-bus out (to ``point_out_*``), the scan ports and both resets. In
the routed block an output path gets credit for the clock path that its register shares with the
reference register. A neighbour in the chip shares no path with the block's tree, so the view has
no such credit, and the comparison is made with the routed block timed without it. The table
gives both.

.. list-table:: Worst slack by port group in ps, eighth layout (clean build of commit b799db4)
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
     - 56.57
     - 56.67
     - 56.67
     - -0.10
   * - SS
     - stream in
     - hold
     - 24.33
     - 25.10
     - 25.10
     - -0.77
   * - SS
     - stream out
     - setup
     - 46.05
     - 46.15
     - 46.15
     - -0.10
   * - SS
     - stream out
     - hold
     - 57.88
     - 58.72
     - 58.72
     - -0.84
   * - SS
     - through-bus in
     - setup
     - 99.26
     - 99.36
     - 99.36
     - -0.10
   * - SS
     - through-bus in
     - hold
     - 93.28
     - 93.54
     - 93.54
     - -0.26
   * - SS
     - through-bus out
     - setup
     - 50.90
     - 65.06
     - 52.01
     - -1.11
   * - SS
     - through-bus out
     - hold
     - 122.01
     - 138.83
     - 122.11
     - -0.10
   * - SS
     - scan
     - setup
     - 43.66
     - 59.50
     - 44.23
     - -0.57
   * - SS
     - scan
     - hold
     - 69.94
     - 70.04
     - 70.04
     - -0.10
   * - SS
     - reset
     - setup
     - 629.02
     - 629.12
     - 629.12
     - -0.10
   * - FF
     - stream in
     - setup
     - 187.68
     - 187.78
     - 187.78
     - -0.10
   * - FF
     - stream in
     - hold
     - 13.09
     - 13.44
     - 13.44
     - -0.35
   * - FF
     - stream out
     - setup
     - 185.15
     - 185.25
     - 185.25
     - -0.10
   * - FF
     - stream out
     - hold
     - 28.16
     - 28.62
     - 28.62
     - -0.46
   * - FF
     - through-bus in
     - setup
     - 228.40
     - 228.51
     - 228.51
     - -0.11
   * - FF
     - through-bus in
     - hold
     - 56.50
     - 56.60
     - 56.60
     - -0.10
   * - FF
     - through-bus out
     - setup
     - 202.04
     - 214.66
     - 202.54
     - -0.50
   * - FF
     - through-bus out
     - hold
     - 77.36
     - 85.40
     - 77.46
     - -0.10
   * - FF
     - scan
     - setup
     - 208.14
     - 219.76
     - 208.50
     - -0.36
   * - FF
     - scan
     - hold
     - 26.00
     - 26.10
     - 26.10
     - -0.10
   * - FF
     - reset
     - setup
     - 669.64
     - 669.74
     - 669.74
     - -0.10

The comparison passes on the eighth layout (``VIEWS TIMING PASS: 22 group checks within 5.0 ps
of the routed block``). The reset groups have no hold check, because the constraints set none.

Port by port
~~~~~~~~~~~~

The layout tool writes a view that holds each port net as one lumped pin capacitance. The
constraints' driver takes longer into that lump than into the routed wire, whose resistance hides
part of the load, and the view reads the port's hold better and its setup worse than the routed
block. In release 1.0 the stream pins stood over the north macros and their port nets held up to
35.8 fF, and the written view read their hold up to 13.7 ps better (run record *Eighth layout:
clock-path slew limit and stream buffers above the north row*). The north row now stands below
four rows of cells, where the stream inputs' buffers stand under their pins, and the stream port
nets hold 0.8 to 4.0 fF (median 1.1 fF).

What error is left is corrected in the view. The flow times the written view port by port in the
small top, and ``flow/views_correct.py`` moves the arcs of every port that it reads within 0.1 ps
of the routed block, or better, so that the view reads exactly 0.1 ps less slack there. An
input's setup or hold constraint tables are raised. An output's late arc is made later for setup
and its early arc earlier for hold, by the amount over the constraints' cell derate, which the top
applies to the view's arcs. The other ports keep the writer's arcs. The corrected ports read
0.100 ps below the routed block to within 0.001 ps, the rounding of the tables and reports.

.. list-table:: Routed block minus view, port by port, ps, eighth layout
   :header-rows: 1
   :widths: 8 16 8 8 22 22 16

   * - Corner
     - Group
     - Check
     - Ports
     - Written view, least (port)
     - Hand-off view, most (port)
     - Hand-off view, worst slack
   * - SS
     - stream in
     - setup
     - 259
     - -1.45 (``s_axis_tdata[244]``)
     - +0.94 (``s_axis_tready``)
     - 56.56
   * - SS
     - stream in
     - hold
     - 259
     - -1.25 (``s_axis_tready``)
     - +0.80 (``s_axis_tdata[243]``)
     - 24.33
   * - SS
     - stream out
     - setup
     - 259
     - -1.43 (``m_axis_tready``)
     - +1.14 (``m_axis_tvalid``)
     - 46.05
   * - SS
     - stream out
     - hold
     - 259
     - -1.47 (``m_axis_tvalid``)
     - +0.83 (``m_axis_tready``)
     - 57.88
   * - SS
     - through-bus in
     - setup
     - 513
     - -1.22 (``point_in_data[264]``)
     - +3.02 (``point_in_data[506]``)
     - 99.26
   * - SS
     - through-bus in
     - hold
     - 513
     - -4.30 (``point_in_data[506]``)
     - +0.59 (``point_in_data[17]``)
     - 93.28
   * - SS
     - through-bus out
     - setup
     - 513
     - +0.39 (``point_out_data[91]``)
     - +1.37 (``point_out_data[2]``)
     - 50.90
   * - SS
     - through-bus out
     - hold
     - 513
     - -1.45 (``point_out_data[192]``)
     - +0.10 (``point_out_data[280]``)
     - 122.01
   * - SS
     - scan
     - setup
     - 32
     - +0.28 (``scan_out[5]``)
     - +9.66 (``scan_in[8]``)
     - 43.66
   * - SS
     - scan
     - hold
     - 32
     - -9.87 (``scan_in[8]``)
     - +0.10 (``scan_out[9]``)
     - 69.94
   * - SS
     - reset
     - setup
     - 2
     - -218.93 (``rst_n``)
     - +0.10 (``rst_n``)
     - 629.02
   * - FF
     - stream in
     - setup
     - 259
     - -0.87 (``s_axis_tdata[244]``)
     - +0.51 (``s_axis_tready``)
     - 187.68
   * - FF
     - stream in
     - hold
     - 259
     - -0.77 (``s_axis_tready``)
     - +0.44 (``s_axis_tvalid``)
     - 13.09
   * - FF
     - stream out
     - setup
     - 259
     - -0.84 (``m_axis_tready``)
     - +0.63 (``m_axis_tvalid``)
     - 185.15
   * - FF
     - stream out
     - hold
     - 259
     - -0.82 (``m_axis_tdata[208]``)
     - +0.46 (``m_axis_tready``)
     - 28.16
   * - FF
     - through-bus in
     - setup
     - 513
     - -0.65 (``point_in_data[10]``)
     - +3.11 (``point_in_data[506]``)
     - 228.41
   * - FF
     - through-bus in
     - hold
     - 513
     - -3.66 (``point_in_data[506]``)
     - +0.38 (``point_in_data[102]``)
     - 56.50
   * - FF
     - through-bus out
     - setup
     - 513
     - +0.22 (``point_out_data[363]``)
     - +0.79 (``point_out_data[2]``)
     - 202.03
   * - FF
     - through-bus out
     - hold
     - 513
     - -0.73 (``point_out_data[272]``)
     - +0.10 (``point_out_data[117]``)
     - 77.36
   * - FF
     - scan
     - setup
     - 32
     - +0.23 (``scan_out[5]``)
     - +6.71 (``scan_in[8]``)
     - 208.14
   * - FF
     - scan
     - hold
     - 32
     - -6.37 (``scan_in[8]``)
     - +0.10 (``scan_out[11]``)
     - 26.00
   * - FF
     - reset
     - setup
     - 2
     - -135.78 (``rst_n``)
     - +0.10 (``rst_n``)
     - 669.64

The fifth column gives the written view before correction, where a negative figure is
optimistic. The sixth gives the hand-off view. The resets are bounded in the constraints by a
maximum delay that ignores clock latency. The writer turns the bound into a setup arc to the
clock pin, and the top times that arc with the clock's latency, so the written view reads the
resets 136 to 219 ps better, and their arcs move the most.

One port stays more pessimistic than 5 ps, which is safe and needs no margin: ``scan_in[8]`` on
setup, by 9.66 ps (SS) and 6.71 ps (FF). Its pin stands on the south edge over a south macro,
so its port net runs to the band (25.0 fF at SS).

The release 1.0 views fail the port-by-port check. ``make views_ports VIEW_PORTS_OF=raw`` on
the release 1.0 layout judges the views as written, byte for byte those that release handed
off, and gave ``VIEWS PORTS FAIL: 3312 of 6308 port checks are optimistic by more than 0.05 ps or
negative in the view``. On the fourth layout's views, the group comparison was seen to fail on a
copy of the SS view whose setup constraints were shifted by 20 ps. Three groups then differed by
19.4 to 24.0 ps.

The output groups have credit, so the block's own slack there is that much better than the chip
will see. On the eighth layout the through-bus out has 13.1 ps (setup) and 16.7 ps (hold) of
credit at SS and 12.1 and 7.9 ps at FF, and the scan outputs 15.3 ps (SS) and 11.3 ps (FF) of
setup credit.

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
     - 667 ps (1.5 GHz)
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
supply at these pins. The chip's own drop comes on top of it. Sign-off of the eighth layout
measured a static drop of 1.28% (8.99 mV) on ``VDD`` and 1.20% (8.37 mV) on ``VSS``, with ideal
supplies at the 34 M9 straps of each rail. The macro has no power view, so the analysis takes
4 mW for each of the 20 macros, 80 mW a block, and both figures are estimates. The chip's power
plan must assume the same until the memory has a power view.

Scan chains
-----------

The block has 16 scan chains of ``SDFH`` flops. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Each flop passes its inverted output to the next, so a chain of odd length
inverts. The ``reset_sync`` flops are on no chain.

.. list-table:: Scan chains, eighth layout (the flow's chain report of the clean build of commit b799db4)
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
defined there. The project's scan check shifted all 16 chains of the eighth layout's netlist
in the same whole sign-off run, and the table's flop counts are those of the flow's chain report
of that layout.
