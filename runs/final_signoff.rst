Whole sign-off of the fifth and sixth layouts
=============================================

Both runs are ``make signoff`` from a clean checkout with an empty build folder: synthesis, the
layout flow to the GDS, the whole sign-off with ``--record``, and the project's checks. Synthesis
and the flow gave the same netlist both times (the synthesized netlists are identical, and the
sixth layout's final netlist is identical to that of trial F).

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
../shared/lock beside that checkout, so lock was not compared), with +20.9 ps of setup and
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
   * - Setup slack, SS, function mode (sign-off)
     - +14.0 ps
     - +20.9 ps
     - +29.8 ps
   * - Setup slack, SS, shift mode (sign-off)
     - passed
     - +629.7 ps
     - +633.1 ps
   * - Hold slack, SS and FF, both modes (sign-off)
     - +4.8 ps
     - +9.3 ps
     - +8.0 ps (FF)
   * - Clock-pin slew at TT (sign-off)
     - 80.4 ps, 126 pins over
     - passed
     - 25.0 ps
   * - Worst clock pin, SS / TT / FF, both modes (project script)
     - not measured
     - 100.1 / 95.0 / 92.6 ps
     - 36.3 / 26.0 / 21.3 ps
   * - Port-register skew, clk and fab_clk (sign-off)
     - passed
     - passed
     - 9.8 and 7.4 ps
   * - Drop on VDD and VSS
     - 1.90% and 1.88%
     - passed
     - 1.25% and 1.36%
   * - Power at TT, workload run
     - 191.3 mW
     - 191.1 mW
     - 189.3 mW
   * - Cell area
     - 8,837 um2
     - 8,541 um2
     - 8,289 um2
   * - Stage spread (project check)
     - 21.2 ps
     - 12.7 ps
     - 15.8 ps
   * - SLVT share (project check)
     - 27.5%
     - 31.2%
     - 28.6%
   * - Most loads on a broadcast copy (project check)
     - 22
     - 24
     - 26

Worst paths
-----------

The ten worst setup endpoints of each clock in function mode, timed at SS on the sixth layout
with sign-off's extracted SS parasitics, the function-mode constraints and propagated clocks
(scratch timing run, endpoints only):

.. list-table::
   :header-rows: 1

   * - clk endpoint
     - Slack (ps)
     - fab_clk endpoint
     - Slack (ps)
   * - ``u_mont_mul.low_partial_sum[16]``
     - 29.8
     - ``point_out_data[337]``
     - 101.1
   * - ``u_mont_mul.acc_sum[216]``
     - 30.3
     - ``u_point_pipe.stage1_data[83]``
     - 104.7
   * - ``u_butterfly.sum_register[127]``
     - 33.5
     - ``u_point_pipe.stage1_data[236]``
     - 107.6
   * - ``u_mont_mul.low_partial_sum[29]``
     - 34.8
     - ``u_point_pipe.stage1_data[76]``
     - 109.3
   * - ``u_butterfly.sum_register[159]``
     - 35.0
     - ``u_point_pipe.stage1_data[161]``
     - 109.8
   * - ``u_mont_mul.low_partial_sum[9]``
     - 35.0
     - ``u_point_pipe.stage1_data[15]``
     - 109.9
   * - ``u_mont_mul.low_partial_sum[28]``
     - 35.2
     - ``point_out_data[151]``
     - 110.7
   * - ``u_mont_mul.acc_sum[223]``
     - 35.8
     - ``u_point_pipe.stage1_data[470]``
     - 112.0
   * - ``u_butterfly.sum_register[185]``
     - 35.8
     - ``point_out_data[158]``
     - 112.1
   * - ``u_butterfly.sum_register[126]``
     - 35.8
     - ``u_point_pipe.stage1_data[461]``
     - 112.1

In shift mode every path has over 2.5 ns of slack (worst ``scan_out[11]``, 2,661 ps, and
``scan_out[15]``, 2,529 ps).

The worst path of each arithmetic stage, from the project's stage check on the sixth layout
(its own extraction, SS):

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst endpoint
     - Slack (ps)
   * - Multiplier, 3x multiple
     - ``u_mont_mul.multiplicand_triple[199]``
     - 32.9
   * - Multiplier, quotient look-ahead word
     - ``u_mont_mul.low_partial_sum[16]``
     - 22.9
   * - Multiplier, stage P
     - ``u_mont_mul.partial_sum[18]``
     - 35.0
   * - Multiplier, stage A
     - ``u_mont_mul.acc_sum[216]``
     - 20.8
   * - Multiplier, quotient loop
     - ``u_mont_mul.quotient_copy[0][14]``
     - 36.7
   * - Multiplier, final reduction
     - ``u_mont_mul.product[47]``
     - 32.8
   * - Butterfly, modular add
     - ``u_butterfly.sum_register[127]``
     - 29.5
   * - Butterfly, modular subtract
     - ``u_butterfly.diff_register[87]``
     - 32.5

The spread is 15.8 ps against the specification's 50 ps.

What the run did not judge
--------------------------

* DRC ran its deck on 213 of the die's 1,064 windows, and 175,842 markers in 16 rules that stock
  blocks also break were not judged.
* The SRAM macros are black boxes with typical-only timing, so every path and power figure that
  touches them is an estimate.
* The rtl check's equivalence rests on 20,000 random cycles for 10 of 34,295 compare points
  (``u_mont_mul.next_low_product``). The project's own equivalence proofs (``make equivalence``)
  passed on the same netlists in the CI trial of commit 5873afe.
* Six mutants survived the mutant check (26 of 30 and 18 of 20 caught); runs/mutants.rst gives
  each one's answer.
