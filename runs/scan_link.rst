Scan link exceptions (release 2.2)
==================================

Release 2.1's function-mode constraints gave the scan link between the clocks its bound and its
hold exception from clock to clock:

.. code-block:: tcl

   set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
   set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]

The clock group above them allows paths, so these two commands were what relaxed the paths
between the clocks, and they relaxed every one of them. The scan link was the only such path, so
release 2.1's netlist was not at risk, but a path that a later RTL or metal-only change added from
a ``clk`` register (the spare flops run on ``clk``) to a ``fab_clk`` register would have been held
only to 1,000 ps, with no hold check at either corner. Release 2.2 narrows both commands to the
link. Its RTL is release 2.1's (frozen as of bab7a5e); the constraints, two flow scripts and the
project's checks changed, and the layout was built again from synthesis.

The change
----------

The commands now start from the lockup latch that the scan stitch adds, ``scan_lockup_14``, and
end on ``fab_clk``:

.. code-block:: tcl

   if {[llength [get_cells -quiet scan_lockup_14]]} {
       set_max_delay 1000 -ignore_clock_latency -from [get_cells scan_lockup_14] -to [get_clocks fab_clk]
       set_false_path -hold -from [get_cells scan_lockup_14] -to [get_clocks fab_clk]
   }

- Synthesis and the floorplan read the constraints before the latch exists. There the two
  commands are left out, which relaxes nothing, since until the stitch no path joins the clocks.
  Should the latch be missing after the stitch, the link is timed as any other crossing and fails.
- The placement stages read the copy of the constraints that the floorplan wrote, which lacks the
  commands. Placement's setup repair now reads the constraints again after the stitch
  (flow/place_repair_pre.tcl), as the clock tree step already did, and so does the placed timing
  report (flow/report_timing.tcl).
- The first form tried named the latch's output, ``-through [get_pins scan_lockup_14/Q]``. The
  layout tool's timer applied it, but sign-off's exceptions check, in an early run on release
  2.1's placed DEF, failed it: ``2 of 15 exceptions match no path in any mode``. Sign-off's
  exception table gives the latch's output as the start of the link's path, and a ``-through``
  at that start pin matched nothing for it. Starting the commands from the latch passed.

The other exceptions of both modes were read for the same breadth. The reset inputs' bounds and
hold exceptions start at the ports ``rst_n`` and ``fab_rst_n``, and their reason is that each
port feeds only the first flop of its synchronizer. On release 2.2's routed block, with the
function-mode constraints at SS, every path from ``rst_n`` ends at
``u_core_reset.sync_stage[0]$_DFF_P_/D`` and every path from ``fab_rst_n`` at
``u_fabric_reset.sync_stage[0]$_DFF_P_/D``, each under its bound (a session of our own with
``find_timing_paths``, not committed). The case analysis on ``scan_en`` and ``test_mode`` defines
the modes, and the clock group allows paths. None of these is wider than its reason, so none
changed. Shift mode has no exception between the clocks.

Early sign-off on release 2.1's placed DEF, with each set of constraints
------------------------------------------------------------------------

``signoff run signoff/torun_ntt.toml --early`` on the placed DEF of a build of release 2.1's
layout files (``make signoff`` on a clean checkout of bd57218, eight threads, whose flow rebuilt
release 2.1's final DEF byte for byte, SHA-256 beginning ``92cbc6628b5c``; its sign-off was
stopped before it ended, to free the cores), once with release 2.1's constraints and once with
the narrowed ones, each with an output folder of its own:

.. code-block:: text

   release 2.1's constraints
   PASS  exceptions   3 of 3 items passed, 123 s
   PASS  sdc          21 of 21 items passed, 124 s
   figures: timed_endpoints=51407 exceptions=15 excepted_endpoints=11 max_delays_ns=1.667

   narrowed constraints
   PASS  exceptions   3 of 3 items passed, 124 s
   PASS  sdc          21 of 21 items passed, 124 s
   figures: timed_endpoints=51407 exceptions=15 excepted_endpoints=11 max_delays_ns=1.667

In both runs sign-off's exception table lists the link's bound and hold exception at one
endpoint, ``u_point_pipe.stage1_data[409]$_DFF_P_/SI``, the through-bus flop behind the latch.

The project check
-----------------

The project check ``scan_link`` (checks/scan_link.tcl, in ``make checks``) reads a placed or
routed stage with the function-mode constraints and fails unless every setup path from ``clk`` to
``fab_clk`` ends on the link (the endpoints of the paths through the latch) and carries a
``set_max_delay`` bound, no hold path from ``clk`` to ``fab_clk`` remains, and no path runs from
``fab_clk`` to ``clk``. It then adds a flop on ``fab_clk`` in its own session, with its data from
the first ``clk`` register that is no macro, and fails unless that path gets a plain setup check
and a hold check. ``SCAN_LINK_SDC`` names other constraints. On release 2.2's routed block:

.. code-block:: text

   narrowed constraints (make checks)
   link endpoints: u_point_pipe.stage1_data[409]$_DFF_P_/SI
   clk to fab_clk: 1 setup endpoints, 0 hold endpoints
     setup endpoint u_point_pipe.stage1_data[409]$_DFF_P_/SI, bound by set_max_delay: yes
   probe from spare_10_flop_0/QN on clk to scan_link_probe/D on fab_clk: setup checked, hold checked
   PASS scan_link

   release 2.1's constraints (SCAN_LINK_SDC, make checks CHECKS=scan_link)
   link endpoints: u_point_pipe.stage1_data[409]$_DFF_P_/SI
   clk to fab_clk: 1 setup endpoints, 0 hold endpoints
     setup endpoint u_point_pipe.stage1_data[409]$_DFF_P_/SI, bound by set_max_delay: yes
   probe from spare_10_flop_0/QN on clk to scan_link_probe/D on fab_clk: setup bound by set_max_delay, hold not timed
   FAIL an added path from clk to fab_clk gets no plain setup check
   FAIL an added path from clk to fab_clk gets no hold check
   FAIL scan_link: 2 failures

The probe's source is a spare flop, as a metal-only change would use. Both sets of constraints
give the link the same single endpoint; only the narrowed one leaves an added crossing its checks.
The check runs at the slow corner only; whether the exceptions apply does not depend on the corner,
and sign-off's slack check times both modes at SS, TT and FF.

Synthesis and layout
--------------------

Synthesis reads the function-mode constraints, and with the clock-to-clock commands gone it gave
another netlist: 57,297 cells by its own count (sign-off's: 57,277) against release 2.1's 57,425
(57,405), with the same 9,733 registers. The thread count was ruled out: the narrowed
constraints gave the same netlist byte for byte at four and at eight threads, and release 2.1's
constraints at four threads gave release 2.1's netlist byte for byte. Neither form of the
exceptions names a path that exists before the stitch, so the netlist is timed for the same
paths either way; why the synthesis answers the changed text with another netlist was not
looked into.

The layout was therefore built again, on new base layers with release 2.1's outline, pins, macro
rows, floorplan, scripts and settings. The final DEF (SHA-256 beginning ``4b138e3ebf29``) came out
byte for byte the same at four threads (a working build) and at eight (the clean build below).
The flow's own final report gave a worst setup slack of +18.06 ps (release 2.1's build: +27.96 ps)
and no negative slack. Release 2.1's metal-only drill (eco/drill/status_tag_21.eco and
eco/drill/torun_ntt_drill_21.toml) names release 2.1's spares and nets, so it runs at release
2.1's commit, 2047771; release 2.2's base layers hold their own 840 spares, all left, and no drill
was run on them.

Clean sign-off
--------------

``make signoff`` on a clean checkout of 61c33b8 (empty build folder, empty HOME, the lock
beside it, eight threads) rebuilt the working build's final DEF byte for byte and gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 512 s
   PASS  power        4 of 4 items passed, 1243 s
   PASS  clocks       16 of 16 items passed, 2865 s
   PASS  exceptions   3 of 3 items passed, 2866 s
   PASS  mutants      2 of 2 items passed, 3045 s
           note: survivor 26 (all): rtl/stream_in.sv:395: the value after 'if (rst) begin' stuck at 0, in the logic of u_stream_in.data_length
           note: survivor 101 (control): rtl/clock_gate.sv:14: u_point_pipe.g_stage1[0].u_cg_stage1.reset stuck at 0 ...
           note: survivor 107 (control): rtl/pass_scheduler.sv:398: u_scheduler.add_run_next stuck at 1 ...
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... exceptions=15 excepted_endpoints=11 ...
   SIGNOFF PASS torun_ntt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   10 passed, 0 failed
   VIEWS PORTS PASS: 6308 port checks, none optimistic by more than 0.05 ps, none negative in the view
   VIEWS LEF PASS: outline 371.456 x 278.592 um, 1582 signal pins and VDD, VSS as placed, M1, M2, M3, M4, M5, M6, M7 obstructed, M8 and M9 open
   VIEWS SDC PASS: each mode's resolved constraints time every port group as sign-off's at SS and FF
   VIEWS TIMING PASS: 22 group checks within 5.0 ps of the routed block

Function-mode setup and hold pass at every corner: setup +20.0 ps at SS (+106.5 at TT, +142.9 at
FF) and hold +23.7 ps at SS (+15.5 at TT, +11.5 at FF). The worst setup path runs from the port
``s_axis_tlast`` to ``u_stream_in.ready$_DFF_P_/D``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.1
   * - setup at SS, function and shift mode
     - +20.0 ps, +512.3 ps
     - +33.6 ps, +547.3 ps
   * - hold at FF and SS
     - +11.5 ps, +23.7 ps
     - +11.7 ps, +26.5 ps
   * - exceptions, excepted endpoints (sign-off's record)
     - 15, 11
     - 15, 11
   * - clock skew (sign-off), port-register skew
     - 24.8 ps, 16.1 ps (``fab_clk``; ``clk`` 11.6 ps)
     - 25.3 ps, 9.2 ps
   * - core tree span over all registers at SS (project check)
     - 29.4 ps
     - 28.6 ps
   * - clock-pin slew at TT, latency
     - 22.4 ps, 289.0 ps
     - 21.2 ps, 317.4 ps
   * - static IR drop
     - 1.02% (7.15 mV)
     - 0.98% (6.84 mV)
   * - power at the workload, clock tree's share
     - 124.74 mW, 5.82 mW
     - 125.97 mW, 6.30 mW
   * - 64-point job, energy
     - 23,938 cycles, 15,967 ns, 1,992 nJ
     - 23,938 cycles, 15,967 ns, 2,011 nJ
   * - 1,024-point job run
     - 580,269 cycles, 387.0 us
     - 580,269 cycles, 387.0 us
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - cells, synthesized and placed (sign-off's count)
     - 57,277 and 70,436
     - 57,405 and 70,074
   * - DRC
     - 0 on 213 of 1,064 windows
     - 0 on 213 of 1,064 windows

The project checks gave a stage spread of 36.4 ps (+30.0 ps at the look-ahead to +66.4 ps at
stage P), an SLVT share of 29.9%, at most 28 loads on a copy's own net, 16 chains of 608 to 617
flops that all shift, 840 spares (1.21% of 69,504 placed logic cells, every logic cell within
24.8 um of a cluster) and a clock-pin slew of at most 34.8 ps at SS. The views' worst slacks at
SS are 24.90 ps on the stream inputs, 35.20 ps on the stream outputs, 47.58 ps on the through-bus
inputs, 7.86 ps on its outputs and 47.10 ps on the scan ports (release 2.1: 40.72, 36.77, 62.88,
39.02 and 48.45 ps).

The mutant survivors are the three of release 2.1's RTL run (runs/mutants.rst, section Release
2.1), with the same RTL: mutant 26 is answered by the proof ``length_header``, 101 by
``point_pipe_stage2`` and 107 by the scheduler's proofs. ``make proofs`` on the working build of
61c33b8 ended with exit code 0, each proof passing and each changed copy failing as its proof file
marks. ``make macro_activity`` on the same build counted 29,072 macro clock edges over the
workload, as for release 2.1.

Release
-------

Release 2.2 is commit f946dfc, which adds to the layout files of 61c33b8 only runs/signoff.csv
from the clean run's ``--record``. ``signoff run signoff/torun_ntt.toml --release -j 8`` on that
build, moved on to f946dfc, took 62 minutes and gave:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 3443 s
   PASS  mutants      2 of 2 items passed, 3619 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS torun_ntt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutant draw and survivors were those of the clean run.

CI trial
--------

``.ci/run`` on a clean checkout of 40958dd (empty HOME, the lock beside it) ended with exit code 0
after 1,551 s. Its layout's final DEF equals the clean build's (SHA-256 beginning
``4b138e3ebf29``); its early run passed the exceptions and sdc checks, its layout run the grid,
macros, slack and routing checks, and both equivalence proofs passed.
