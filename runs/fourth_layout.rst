Fourth routed layout and its whole sign-off
===========================================

The fourth layout has the power grid at twice the density of the third (M5 and M6 straps every
5.4 um, M7 to M9 every 10.8 um). The flow's final report gave +7.7 ps of setup slack with no
router violation. The whole sign-off ran with ``--record``, which wrote runs/signoff.csv.

::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_tready
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 80.423 ps (at most 60), u_point_pipe.stage1_data[466]$_DFF_P_/CLK; 126 of 9395 pins over
            fail slew/shift/TT: 80.423 ps (at most 60), u_point_pipe.stage1_data[466]$_DFF_P_/CLK; 126 of 9395 pins over
    figures: setup_slack_ns 0.014011, hold_slack_ns 0.00483, power_mw 191.251, synth_cells 41678
    SIGNOFF FAIL torun_ntt (not signed off): 26 passed; failed: clocks, electrical

Both failures are listed in signoff/pending, so the same layout now reads as open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third layout
     - Fourth layout
   * - Drop on VDD
     - 7.63%
     - 1.90%
   * - Drop on VSS
     - 6.93%
     - 1.88%
   * - Worst setup slack (sign-off)
     - passed
     - 14.0 ps
   * - Worst hold slack (sign-off)
     - passed
     - 4.8 ps
   * - Clock-pin slew at TT
     - 74.0 ps, 124 pins
     - 80.4 ps, 126 pins
   * - Stage spread (project check)
     - 21.3 ps
     - 21.2 ps
   * - SLVT share (project check)
     - 28.3%
     - 27.5%

The port buffer of ``m_axis_tready`` was folded into the gate behind it by the repair after the
clock tree, before the hook that holds the port buffers at global routing, so the hold has to
move to the clock-tree stage. The clock-pin slew of the through-bus flops is the cause given
in the third layout's record and is still open.

The broadcast-load check stopped on this layout at its depth bound of twenty buffers, on a copy
with a long chain of hold-repair buffers behind it. With the bound raised it measured at most 22
loads a copy, as before. The project's other checks passed (16 of 16 chains shift, butterfly
latency 26 cycles).
