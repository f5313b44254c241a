Whole sign-off of the fifth to eighth layouts
=============================================

Each run is ``make signoff`` from a clean checkout with an empty build folder: synthesis, the
layout flow to the GDS, the whole sign-off with ``--record``, and the project's checks. Synthesis
gave the same netlist every time, and each layout's final netlist and DEF are those of the trial
that judged it (trial F for the sixth, trial I for the seventh, runs/seventh_layout.rst, trial 11
for the eighth, runs/eighth_layout.rst). The eighth layout is the signed-off one.

Eighth layout, commit b799db4
-----------------------------

::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    figures: ... synth_cells=41823 die_area_um2=1.0348e+05 core_area_um2=1.0042e+05
      cell_area_um2=8340.3 wire_length_um=1.6688e+06 power_mw=189.79 period_ns=0.741
      setup_slack_ns=0.033328 hold_slack_ns=0.009239 ...
    SIGNOFF PASS torun_ntt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench ran its twelve runs from random register states (runs/random_start.rst), on RTL and,
in gatesim, on both netlists from gatesim's own three random starts and from all ones. Mutants
caught 29 of 30 and 18 of 20, the same survivors as before. The project's checks then passed, 7
of 7 (16 of 16 chains shift, no unknown control output after reset, at most 23 loads on a copy's
own net over every copied register, stage spread 19.6 ps, butterfly latency 26 cycles, SLVT
31.0%, worst clock pin 35.9 ps and worst tree pin 56.5 ps at SS). runs/signoff.csv holds the
run's figures. ``make views_check`` on the same layout passed: the abstract matches the DEF,
each mode's resolved constraints time every port group as the project's do, the timing views
agree with the routed block within 1.11 ps in all 22 port groups, and no port of 6,308 port
checks reads better in the view than in the routed block by more than 0.05 ps
(doc/integration.rst).

``make signoff`` now ends with ``make views_check``. Run again on a clean checkout of commit
ff9cbc3, which adds only that step and the documents, it built the same final DEF byte for byte
and gave ``SIGNOFF PASS torun_ntt: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``, the project's checks 7 of 7 and ``VIEWS PORTS PASS: 6308 port checks, none
optimistic by more than 0.05 ps, none negative in the view``, in 47 minutes on eight threads,
with every recorded figure equal to this run's.

Seventh layout, commit 53b6e35
------------------------------

::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    figures: ... synth_cells=41823 die_area_um2=1.0348e+05 core_area_um2=1.0042e+05
      cell_area_um2=8268.1 wire_length_um=1.7396e+06 power_mw=189.36 period_ns=0.741
      setup_slack_ns=0.018798 hold_slack_ns=0.008234 ...
    SIGNOFF PASS torun_ntt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks then passed, 7 of 7 (16 of 16 chains shift, no unknown control output
after reset, at most 26 loads on a broadcast copy, stage spread 21.0 ps, butterfly latency 26
cycles, SLVT 28.9%, worst clock pin 35.2 ps). runs/signoff.csv holds the run's figures.
``make views_check`` on the same layout passed: the abstract matches the DEF, each mode's
resolved constraints time every port group as the project's do, and the timing views agree
with the routed block within 3.12 ps in all 16 port groups (doc/integration.rst).

The same command on the sixth layout's commit, run again on this machine at the start of the
seventh layout's work (commit 352a563, whose layout files are those of 2c51135), gave
``SIGNOFF PASS torun_ntt: 28 passed`` once more, with the same setup (+29.8 ps) and hold
(+8.0 ps).

Sixth layout, commit 2c51135
----------------------------

::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  macros       7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    figures: ... synth_cells=41823 die_area_um2=1.0348e+05 core_area_um2=1.0042e+05
      cell_area_um2=8288.7 power_mw=189.27 period_ns=0.741 setup_slack_ns=0.029762
      hold_slack_ns=0.008023 ...
    SIGNOFF PASS torun_ntt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks then passed, 7 of 7 (16 of 16 chains shift, no unknown control output
after reset, at most 26 loads on a broadcast copy, stage spread 15.8 ps, butterfly latency 26
cycles, SLVT 28.6%, worst clock pin 36.3 ps). runs/signoff.csv holds the run's figures.

Fifth layout, commit 0401e8c
----------------------------

The same command on the fifth layout gave ``SIGNOFF PASS torun_ntt: 27 passed`` (no
lock files beside that checkout, so lock was not compared), with +20.9 ps of setup and
+9.3 ps of hold. The project's checks passed 6 of 7. The clock slew script failed on the eight
north macros of the facing channels (100.1 ps at SS), which the sixth layout closed
(sixth_layout.rst). Its SLVT share was 31.2%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth layout
     - Fifth layout
     - Sixth layout
     - Seventh layout
     - Eighth layout
   * - Setup slack, SS, function mode (sign-off)
     - +14.0 ps
     - +20.9 ps
     - +29.8 ps
     - +18.8 ps
     - +33.3 ps
   * - Setup slack, SS, shift mode (sign-off)
     - passed
     - +629.7 ps
     - +633.1 ps
     - +621.6 ps
     - +631.6 ps
   * - Hold slack, SS and FF, both modes (sign-off)
     - +4.8 ps
     - +9.3 ps
     - +8.0 ps (FF)
     - +8.2 ps (FF)
     - +9.2 ps (FF)
   * - Clock-pin slew at TT (sign-off)
     - 80.4 ps, 126 pins over
     - passed
     - 25.0 ps
     - 22.7 ps
     - 23.8 ps
   * - Worst clock pin, SS / TT / FF, both modes (project script)
     - not measured
     - 100.1 / 95.0 / 92.6 ps
     - 36.3 / 26.0 / 21.3 ps
     - 35.2 / 25.0 / 20.6 ps
     - 35.9 / 25.7 / 21.2 ps
   * - Mean register clock arrival at SS, clk and fab_clk (sign-off)
     - not recorded
     - not recorded
     - 233.8 and 223.9 ps
     - 230.5 and 221.3 ps
     - 239.9 and 232.5 ps
   * - Port-register skew, clk and fab_clk (sign-off)
     - passed
     - passed
     - 9.8 and 7.4 ps
     - 7.8 and 9.1 ps (FF)
     - 13.4 (SS) and 5.9 ps (FF)
   * - Drop on VDD and VSS
     - 1.90% and 1.88%
     - passed
     - 1.25% and 1.36%
     - 1.07% and 1.10%
     - 1.28% and 1.20%
   * - Power at TT, workload run
     - 191.3 mW
     - 191.1 mW
     - 189.3 mW
     - 189.4 mW
     - 189.8 mW
   * - Cell area
     - 8,837 um2
     - 8,541 um2
     - 8,289 um2
     - 8,268 um2
     - 8,340 um2
   * - Stage spread (project check)
     - 21.2 ps
     - 12.7 ps
     - 15.8 ps
     - 21.0 ps
     - 19.6 ps
   * - SLVT share (project check)
     - 27.5%
     - 31.2%
     - 28.6%
     - 28.9%
     - 31.0%
   * - Most loads on a broadcast copy (project check)
     - 22
     - 24
     - 26
     - 26
     - 23
   * - Tree pins over 60 ps at SS (project script)
     - not measured
     - not measured
     - not measured
     - 15 (73.5 ps)
     - 0 (56.5 ps)
   * - Views check, largest difference from the routed block
     - not recorded
     - -5.77 ps (over)
     - 9.70 ps (over)
     - 3.12 ps
     - 1.11 ps by group, none optimistic by port

Worst paths
-----------

The ten worst setup endpoints of each clock in function mode at SS, from the sign-off run's own
timing table of the eighth layout (``make worst_endpoints``, which reads
``timing/func/SS/sta.tsv`` of the run):

.. list-table::
   :header-rows: 1

   * - clk endpoint
     - Slack (ps)
     - fab_clk endpoint
     - Slack (ps)
   * - ``u_mont_mul.low_partial_sum[17]``
     - 33.3
     - ``point_out_data[432]``
     - 83.5
   * - ``u_mont_mul.low_partial_sum[9]``
     - 34.4
     - ``point_out_data[470]``
     - 88.2
   * - ``u_mont_mul.multiplicand_triple[158]``
     - 35.0
     - ``point_out_data[135]``
     - 95.9
   * - ``u_mont_mul.multiplicand_triple[154]``
     - 36.0
     - ``point_out_data[117]``
     - 99.7
   * - ``u_mont_mul.multiplicand_triple[187]``
     - 36.9
     - ``point_out_data[331]``
     - 101.4
   * - ``u_butterfly.sum_register[255]``
     - 38.3
     - ``point_out_data[426]``
     - 103.4
   * - ``u_bank_array.g_twiddle[2].u_sram.u_macro/addr_in[5]``
     - 39.5
     - ``u_point_pipe.stage1_data[143]``
     - 104.8
   * - ``u_mont_mul.multiplicand_triple[152]``
     - 39.7
     - ``u_point_pipe.stage1_data[102]``
     - 106.4
   * - ``u_mont_mul.next_low_product[15]``
     - 40.1
     - ``point_out_data[257]``
     - 111.2
   * - ``u_mont_mul.multiplicand_triple[227]``
     - 40.4
     - ``point_out_data[44]``
     - 112.8

In shift mode every path has over 600 ps of slack (worst ``u_core_reset.sync_stage[0]``, from
``rst_n``, 631.6 ps). The seventh layout's worst endpoint was ``u_mont_mul.low_partial_sum[15]``
at 18.8 ps.

The worst path of each arithmetic stage, from the project's stage check on the eighth layout
(the flow's own extraction, SS), which reads the worst endpoint 8.4 ps below sign-off
(``u_mont_mul.low_partial_sum[17]``: 24.9 ps in the check, 33.3 ps in sign-off):

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst endpoint
     - Slack (ps)
   * - Multiplier, 3x multiple
     - ``u_mont_mul.multiplicand_triple[158]``
     - 26.4
   * - Multiplier, quotient look-ahead word
     - ``u_mont_mul.low_partial_sum[17]``
     - 24.9
   * - Multiplier, stage P
     - ``u_mont_mul.partial_sum[131]``
     - 37.7
   * - Multiplier, stage A
     - ``u_mont_mul.acc_sum[34]``
     - 36.7
   * - Multiplier, quotient loop
     - ``u_mont_mul.quotient_copy[0][15]``
     - 44.6
   * - Multiplier, final reduction
     - ``u_mont_mul.product[131]``
     - 41.6
   * - Butterfly, modular add
     - ``u_butterfly.sum_register[255]``
     - 31.0
   * - Butterfly, modular subtract
     - ``u_butterfly.diff_register[218]``
     - 34.8

The spread is 19.6 ps against the specification's 50 ps.

What the run did not judge
--------------------------

* DRC ran its deck on 213 of the die's 1,064 windows, and 165,095 markers in 16 rules that stock
  blocks also break were not judged (170,928 on the seventh layout).
* The SRAM macros are black boxes with typical-only timing, so every path and power figure that
  touches them is an estimate.
* The rtl check's equivalence rests on 20,000 random cycles for 10 of 34,295 compare points
  (``u_mont_mul.next_low_product``), on the seventh and on the eighth layout. The project's own
  equivalence proofs (``make equivalence``) passed on the seventh layout's netlists in a CI trial
  of commit 53b6e35, and on the eighth layout's netlists of this run (``EQUIVALENCE PASS:
  synthesized and layout netlists equal the RTL``).
* Three mutants survived the mutant check (29 of 30 and 18 of 20 caught): 29, 102 and 106, in
  the reset of ``u_stream_in.data_length`` and in ``u_scheduler.add_run``. runs/mutants.rst gives
  each one's answer.

Release
-------

Release 1.0.1: ``signoff run signoff/torun_ntt.toml --release -j 8`` on the clean checkout of the
eighth layout, with the build of its ``make signoff`` (commit ff9cbc3) left in place, on commit
ba924ee, whose runs/signoff.csv holds that run's figures: ``SIGNOFF PASS torun_ntt: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``, with ``PASS  record       19 of 19
items passed`` (setup 33.3 ps, hold 9.2 ps, power 189.79 mW, as recorded). Release 1.0.1 is
commit ba924ee. The later commits change only the README and the records.

Release 1.0:

``signoff run signoff/torun_ntt.toml --release -j 6`` ran twice on the clean checkout of the
seventh layout, with the build of its ``make signoff`` left in place:

* on commit 23a4d08, whose runs/signoff.csv still held the sixth layout's figures:
  ``SIGNOFF PASS torun_ntt: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults``. The record check found every figure within its tolerance of the recorded one, the
  setup slack too (18.8 ps against 29.8 ps recorded, within 14.8 ps).
* on commit c6593d5, the release commit, whose runs/signoff.csv holds the seventh layout's
  figures: ``SIGNOFF PASS torun_ntt: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults``, with every figure equal to the recorded one (setup 18.8 ps, hold 8.2 ps).
  Release 1.0 is this commit.
