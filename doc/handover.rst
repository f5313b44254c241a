Hand-over report
================

The figures below come from the project's own checks (``make checks``) on the eighth routed
layout, the clean build of commit b799db4, which is recorded in runs/final_signoff.rst with its
whole sign-off run. Timing is at SS with the layout's extracted
parasitics, propagated clocks, 5% derates and 25 ps of setup uncertainty. The sign-off verdict
of the same layout is given in the README.

Release 2.2's project checks on its layout (commit 61c33b8, whose final DEF the clean build of
61c33b8 rebuilt byte for byte; runs/scan_link.rst) give: 12 copies of the multiplier digit,
8 of the quotient digit, 13 first-step masks, 18 bank read selects and 36 scheduler selects,
571 copy flops, at most 28 loads on a copy's own net and 60 sinks behind its buffers, the stage
slacks between +30.0 ps (the look-ahead) and +66.4 ps (stage P), a spread of 36.4 ps, a
butterfly latency of 26 cycles, an SLVT share of 29.9%, a core tree span of 29.4 ps over all
registers at SS, 16 chains of 608 to 617 flops that all shift, and the scan link's exceptions on
its one endpoint only. Each of the 20 macros has its
own clock gate (``u_cg_macro``, an ``ICGx8DC`` in SLVT beside the macro's clock pin) whose enable
register is set a cycle ahead of the access; the gates are leaves of the macros' early branch of
the core tree. The spread of the stage slacks is within the specification's 50 ps but wider
than release 2.0's 20.9 ps (release 2.1: 43.7 ps), and its cause was not looked into.

Sign-off's power at the workload is 124.74 mW (release 2.1: 125.97 mW, release 2.0: 204.04 mW),
1,992 nJ a 64-point job. On release 2.1 the macros' clock pins took 1.21 mW of it where they took
80.66 mW on release 2.0 (runs/power_recovery.rst); the split by group was not redone for 2.2. The saving rests on the
macro model, which charges the clock pin 1.345 pJ on every edge whether or not the macro is
enabled; a compiled SRAM whose clock energy follows its enable would give less from the gates
alone.

Release 2.0's project checks on its clean build, commit 4a83ffe (runs/fast_grade.rst, section
Clean sign-off of 4a83ffe), give: 12 copies of the multiplier digit (8 before), 16 copies of the
stream out's valid and empty flags for its load selects, 571 copy flops, at most 28 loads on a
copy's own net and 56 sinks behind its buffers, the stage slacks between +13.1 ps (butterfly
add) and +34.0 ps (quotient loop), a spread of 20.9 ps, and a butterfly latency of 26 cycles.
The clean build of 3195ebc had a spread of 15.0 ps (+3.7 to +18.7 ps). The multiplier's low-tree selects
(``low_select_inverted``, two copies, and ``ahead_select_inverted``) are registered copies of the
digit's Booth selects for the 32-column low trees only; they drive at most 17 loads at placement
and are not in the check's table, since they are not named as copies. The sections below give
the eighth layout's figures (release 1.0.1).

Copied registers
----------------

Each broadcast register is copied so that no copy drives more than 48 loads. The copies are
registers of the RTL and are kept through synthesis. The figures of the table come from
``make checks CHECKS=broadcast_loads`` on the final netlist of the eighth layout. Loads are
counted for each bit of a copy.

.. list-table::
   :header-rows: 1

   * - Register
     - Copies
     - Width of a copy
     - Function
     - Most loads of one copy
     - Most sinks of its buffer tree
   * - ``u_mont_mul.digit_copy``
     - 8
     - 24
     - one-hot 1x, 2x, 3x selects of the multiplier digit pairs
     - 23
     - 42
   * - ``u_mont_mul.quotient_copy``
     - 8
     - 16
     - Montgomery quotient digit
     - 16
     - 29
   * - ``u_mont_mul.step_first_copy``
     - 13
     - 1
     - first-step masks of the accumulator
     - 18
     - 64
   * - ``u_bank_array`` read selects (``read_macro_copy`` of each of the three polynomial banks,
       ``twiddle_macro_copy``, ``coset_macro_copy``)
     - 6 each
     - 2
     - macro select of each bank's read register
     - 6
     - 47
   * - ``u_scheduler`` selects (``write_source_copy``, ``x_select_copy``, ``y_select_copy``,
       ``a_select_copy``, ``b_select_copy``, ``out_header_copy``)
     - 6 each
     - 2 (1 for ``out_header_copy``)
     - operand and write-data selects of the butterfly unit and bank array
     - 7
     - 48

The check reads the number of copies and the width of each copied register from the RTL
declarations and their generate loops, and fails where the layout has another number of
copies or bits. On this layout it found all 459 copy flops: 192, 128 and 13 in the multiplier,
60 in the bank array and 66 in the scheduler.

The limit is held on the loads of each copy's own output net. After the layout's repair most
scheduler and bank-array copies drive a few buffers, so the sinks behind those buffers are given
in the last column, which the check reports but does not hold. The largest scheduler trees,
behind ``write_source_copy``, ``a_select_copy`` and ``out_header_copy``, reach 48 sinks, and the
multiplier's ``step_first_copy[0]`` reaches 64 through its buffers, as on the earlier layouts.
Note that a copy whose buffers also drive a sibling copy's loads shows only in the tree figure.

The twiddle operand is not a broadcast register. It enters the multiplier as the digit-serial
operand, whose register ``u_mont_mul.multiplier_word`` drives at most 21 loads a bit (47 tree
sinks), and the butterfly unit's operand register ``u_butterfly.y_register`` drives 2. The most
loads on any checked register is 23, and the most sinks of any such register's buffer tree is 64.

Stage balance
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack (ps)
   * - Multiplier, 3x multiple
     - 26.4
   * - Multiplier, quotient look-ahead word
     - 24.9
   * - Multiplier, stage P
     - 37.7
   * - Multiplier, stage A
     - 36.7
   * - Multiplier, quotient loop
     - 44.6
   * - Multiplier, final reduction
     - 41.6
   * - Butterfly, modular add
     - 31.0
   * - Butterfly, modular subtract
     - 34.8

The spread of the worst slacks is 19.6 ps (the check's own figure, from unrounded slacks), against
the specification's 50 ps. The check times with the flow's own extraction, which reads below
sign-off: its worst stage is at 24.9 ps (``u_mont_mul.low_partial_sum[17]``), and sign-off's worst
setup slack of the layout is +33.3 ps. The worst endpoint of each stage is given in
runs/final_signoff.rst.

Latency and throughput
----------------------

- Butterfly latency, from operand read issue to result write, is 26 cycles, measured on the 32
  first-stage butterflies of an inverse pass in simulation and equal to ``BFLY_LATENCY``. The
  specification allows 3 x 256/D + 12 = 60 at D = 16.
- A 64-point job takes 23,938 cycles in the testbench's workload run (the sign-off bench of the
  same run), against a bound of 29,552.
- The SLVT share is 31.0% of the logic cells (16,329 of 52,721), against 32%.

Spare cells and metal-only changes
----------------------------------

Release 2.2's base layers are new, and their spares were placed by the rules of release 2.0
(TORUN-NTT implementation plan, Spare cells). There are 46 clusters. The 30 clusters of the band,
in three rows of ten, each hold a clock gate, four scan flops and the 15 combinational spares. The
10 clusters of the strip above the north macros and the 6 of the middle channel hold the
combinational spares and the ties only. None is used. On release 2.2's layout (the final DEF whose
SHA-256 begins ``4b138e3ebf29``) the check reads 840 spares, 1.21% of the 69,504 placed logic
cells, every logic cell within 24.8 um of a cluster and every register of the stream units within
22.4 um of a spare flop.

.. list-table:: Spares by kind (release 2.2)
   :header-rows: 1

   * - Kind
     - Cells
     - Where
   * - Clock gate
     - 30
     - band
   * - Scan flop
     - 120
     - band, four behind each gate
   * - AO22
     - 92
     - every cluster
   * - AO21
     - 184
     - every cluster
   * - NAND2, NOR2, XOR2, inverter
     - 92 each
     - every cluster
   * - Buffer
     - 46
     - every cluster

``make checks`` (check ``spare_cells``) prints the used and left count of every kind on the
layout that it reads. On release 2.2's base layout it passed with every kind left whole.
Release 2.1 keeps its own spares and records in its commit (2047771), release 2.0 in its commit,
which ``make release_20`` rebuilds, and releases 1.1 and 1.2 in release 1.2's commit, which
``make release_1x`` rebuilds.

A metal-only change on release 2.2 follows release 1.2's procedure:

1. Change the RTL, the model, the vectors and the benches in a copy and write the difference as a
   patch; ``make eco_src ECO_PATCH=...`` applies it to a copy of the repository's sources in
   ``build/eco/src``, and ``make eco_test`` runs its tests.
2. Synthesize the changed RTL (``make eco_synth``), and find the registers whose next state
   changed against the frozen netlist.
3. Write the change as connections to spares, one ``connect INSTANCE PIN NET`` line each, from a
   script that finds the anchor registers by name and the nearest free spares (release 1.2's
   ``flow/eco_tag_plan.tcl`` is the example, in its commit). Only connections may change: a
   spare flop is used through its D and its gate's enable (or a tie-high on the enable and a
   select in front of D), and a gate through its inputs and output.
4. Apply the plan on the routed database and route the touched nets again (``make eco_final
   ECO_PLAN=...``, which runs ``flow/eco_apply.tcl`` and the flow's final report and GDS as the
   variant ``eco``), prove it (``make eco_equivalence``), and sign it off with its own
   configuration, whose frozen table keeps base layers, pins, outline and ports with no
   ``except``.

Release 2.2's base layers were not drilled. We ran these rules on release 2.1's routed database
as a drill, at release 2.1's commit (2047771), whose layout its plan names, with the status-tag
change of release 2.0's drill, which is not part of a release: its plan for 2.1 (eco/drill/status_tag_21.eco,
7 spares of one band cluster, 39 connections) is proved equal to the changed RTL, the proof fails
on a plan with one wrong connection, and sign-off's frozen, equiv, slack and routing checks pass
with no cell added, removed, moved or resized (runs/eco_drill.rst, section Release 2.1). The plan
script had to learn the other pin share that synthesis gave three of 2.1's tag bits, so a plan
script written for one netlist must be read again on the next. Before that, we ran these rules
once on release 2.0's routed database as a drill, end to end, with the same small change. Its patch, plan, plan script and
sign-off configuration are in eco/drill, and the run record "Metal-only change drill on release
2.0" gives the spares used, the nets routed again, the proofs and the sign-off verdict. The
equivalence rule was changed for that drill, so that it also takes a plan that uses no spare
flop. A second drill holds a register copy in a spare flop (eco/drill/empty_copy.patch). Its first
plan moved only the status side of the copy's select, and the equivalence proof ended without an
answer. The mended plan passed the proof and sign-off's frozen, equiv, slack and routing checks,
as the same record gives.

Register polarity matters: a spare flop should hold the value that the changed RTL's register
holds (not its complement), or the equivalence proof does not pair them. The spare flop must also
take every load that the changed RTL gives its register, decodes shared with other bits
included. A load left on the original register makes the layout equal to the RTL only from the
first clock edge on, and the proof, which starts from any state and assumes no reset, then ends
without an answer. The plan's list of used spares names, for each spare flop, the register of
the changed RTL's netlist that it holds (``u_stream_in.job_tag[i]``). The project's own
equivalence proof gives the flops those names in its copy of the netlist, and without them it
found no relation between the registers. A gate enable is checked a clock-tree level ahead of
its flops, with a setup time that grows with the enable's slew (87 ps at 158 ps of slew at SS):
give a late enable a copy of its logic of its own rather than a load on the shared net.
