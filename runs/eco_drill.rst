Metal-only change drill on release 2.0
======================================

We ran the metal-only change rules once, end to end, on release 2.0's routed database (the
thirteenth 667 ps layout, which the clean build of 4a83ffe rebuilt to the same final DEF), with a small change that is not
part of the release. The repository's RTL, model, benches and cases are unchanged. The change
lives in eco/drill/status_tag.patch, its plan in eco/drill/status_tag.eco, written by
eco/drill/status_tag_plan.tcl, and its sign-off configuration is eco/drill/torun_ntt_drill.toml.
Every run below used at most four threads beside other work on the machine.

The change
----------

The change first proposed for the drill gave a DONE status word the job's TAG. The block sends
no such word: a job ends with its H packet, and the status codes are 1 to 5 (TORUN-NTT
interface, Packets). We took a change of the same size instead. A status of a JOB packet whose
header was good (BAD_LENGTH, BAD_WORD and REFUSED) carries that job's TAG in bits 23:16, and
every other status, BAD_HEADER of a JOB packet included, keeps 0 there. In ``stream_in`` the
select of ``status_tag`` becomes ``status_cause == TYPE_JOB && status_code != STATUS_BAD_HEADER``
in place of ``status_code == STATUS_REFUSED``. The tag register loads at every good JOB header,
and the port stays closed until a status word has entered the output register, so the word
carries the tag of the header that failed. Like the proposed change, it is combinational logic in
front of existing registers and needs no spare flop.

The patch also changes the reference model, the top-level testbench's expected statuses and the
``tags`` case with its vectors, and adds three checks to the ``stream_in`` unit bench (a tagged
JOB header alone, a tagged JOB with a marked Z word, a tagged JOB of three words). That unit
bench failed on the unchanged RTL with 3 errors, as it must.

Steps and results
-----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make eco_src ECO_PATCH=eco/drill/status_tag.patch``
     - patched copy in build/eco/src
   * - ``make eco_test ECO_PATCH=...``
     - 15 passed, 0 failed
   * - ``make eco_synth ECO_PATCH=...``
     - 56,445 cells (sign-off's count) and 9,713 registers, against 56,415 and 9,713 in the
       frozen netlist
   * - plan, in the layout tool on the base 6_final.odb
     - 7 spares, 39 connections
   * - ``make eco_final ECO_PLAN=eco/drill/status_tag.eco``
     - 39 pins moved, 27 nets touched, 0 router violations, 50 s
   * - ``make eco_equivalence ECO_PATCH=... ECO_PLAN=...``
     - ``EQUIVALENCE eco PASS``, proof 45.8 s
   * - ``signoff run eco/drill/torun_ntt_drill.toml -j 4 --out build/signoff/drill``
     - see Sign-off

Both netlists have the same registers. In the changed one the select of the status word's bits
23:16 is an OR4 of the code's BAD_HEADER decode, a test of cause bits 3:1, cause bit 0 and the
FIFO-empty flag, where the frozen one has an OR4 of the REFUSED decode and the FIFO-empty flag.
It drives only the select gates of ``u_stream_out.next_word[23:16]``, so the next state of
``u_stream_out.out_word[23:16]`` is what changed.

The plan was written by running eco/drill/status_tag_plan.tcl in the layout tool (``$(LAYOUT)``
of the tools' make include) with ``ECO_START`` set to
build/flow/results/asap7/torun_ntt/base/6_final.odb and ``ECO_PLAN_OUT`` to the plan. The script
finds the old select as the one net that the gates of ``next_word[23:16]`` share with the QN of
``job_tag[i]`` in one OR group, checks that it has no other load, and finds the FIFO-empty term
among the inputs of its decode.

Plan and spares
---------------

The new select is "cause not JOB, or code BAD_HEADER, or FIFO not empty", from the QN of each
status register. It is built in two parts, which take two pins of each tag gate's OR group (the
old select's pin and one of the two pins of the tag bit's QN), so that the OA331 itself takes
their OR. The old decode (``_047864_``, an OR4) stays in place with no load.

.. list-table:: Spares used (cluster 27, 12.1 um from the centre of the status registers, the
   FIFO-empty flop and the eight tag gates)
   :header-rows: 1

   * - Spare
     - Kind
     - Distance to its farthest driver (x plus y)
     - Function
   * - ``spare_27_nand_0``
     - NAND2
     - 16.0 um
     - cause bits 2:1 not both clear
   * - ``spare_27_nor_0``
     - NOR2
     - 13.6 um
     - cause bit 0 set, bits 2:1 clear
   * - ``spare_27_nand_1``
     - NAND2
     - 14.9 um
     - cause not JOB, to the eight tag gates
   * - ``spare_27_inv_0``
     - inverter
     - 15.4 um
     - code bit 0
   * - ``spare_27_ao21_0``
     - AO21 as AND2
     - 12.2 um
     - code bits 2:1 clear
   * - ``spare_27_ao21_1``
     - AO21 as AND2
     - 11.1 um
     - code bit 0 set, bit 3 clear
   * - ``spare_27_ao21_2``
     - AO21
     - 41.9 um (the FIFO-empty flag's buffer)
     - code BAD_HEADER, or FIFO not empty, to the eight tag gates

Both parts reach the tag gates within 19.3 um. The project's spare check on the drill's layout
(``make checks CHECKS=spare_cells`` with ``FLOW_RESULTS`` on the eco variant) passed, with 3 AO21,
2 NAND2, 1 NOR2 and 1 inverter used and 833 spares left.

The 27 nets that the plan touched, and so routed again, are the 7 new ones, the 8 status QN nets and the FIFO-empty net that gained a
pin, the old select and the 8 ``job_tag`` QN nets that lost one, and cluster 27's two tie nets.
The router cleared its 5 violations in its third pass.

The first plan built the select as one net in the same cluster, behind an AO21 as OR gate and
the cluster's buffer, seven gates deep from the status registers. The flow's final report of it
read -20.6 ps of setup at SS, from ``status_cause[1]`` to ``out_word[22]``:

.. code-block:: text

   u_stream_in.status_cause[1]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R)   459.42
   spare_27_nand_0/Y ... spare_27_ao21_2/Y (six spares)             682.49
   spare_27_buf/Y (BUFx4, eight loads)                              735.54
   _077470_/Y (OA331), _077471_/Y, _077651_/Y                       914.54   required 893.92

Splitting the select over two pins of the gate took three levels and the buffer off the path.
The layout tool's timing of both layouts with the flow's extraction (SS, propagated clocks) gives
the drill's paths:

.. list-table::
   :header-rows: 1

   * - Path into ``out_word[23:16]``
     - Setup (ps)
     - Hold (ps)
   * - Base, through the old select ``_016931_``
     - +139.7
     - +184.7
   * - First plan, one select net
     - -20.6
     - not read
   * - Committed plan, through ``eco_cause_other``
     - +68.4
     - +297.4
   * - Committed plan, through ``eco_no_tag``
     - +71.3
     - +252.3

The flow's final report of the committed plan reads +13.05 ps of worst setup and 0 TNS, as the
base layout does. Every ``out_word[23:16]`` endpoint keeps its base slack (+44.0 to +50.7 ps), set
by its path from ``m_axis_tready``.

Equivalence
-----------

As written for release 1.2's plan, which used spare flops, the proof script failed every plan
that uses none ("the ECO plan lists no spare flop"), before the proof. We changed it before its
first run here. It now fails only when the plan connects a spare flop that its list of used
spares does not name, and passes a plan that uses none. It failed as it must on a copy of the
plan with one unnamed spare flop connection ("the ECO plan connects spare_27_flop_0 but does not
list the register that it holds").

The proof passed on both plans (50.2 and 45.8 s at four threads). On a copy of the first plan
that takes code bit 1 in place of bit 0, routed as its own variant, it failed as it must, with a
difference at the output ``m_axis_tdata[21]`` (exit 1).

Sign-off
--------

The whole sign-off of the drill took 114 minutes at four workers. Every check ran, and every
one passed but the record check:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 433 s
   PASS  equiv        6 of 6 items passed, 904 s
   PASS  slack        36 of 36 items passed, 1436 s
   PASS  routing      6 of 6 items passed, 3181 s
   PASS  drc          3 of 3 items passed, 6809 s
   PASS  lvs          7 of 7 items passed, 647 s
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for torun_ntt-drill: run once with --record, and commit it
   SIGNOFF FAIL torun_ntt-drill (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The record check fails because the drill has no row in runs/signoff.csv. The drill was run
without ``--record`` on purpose, since it is not part of the release and must not change the
release's recorded figures, so this check stays failed for it. The bench (16 of 16), the
gate-level simulation (24 of 24) and the ``tags`` case ran on the changed expectations.

.. list-table:: Figures of the drill's sign-off, against release 2.0's clean sign-off
   :header-rows: 1

   * - Figure
     - Drill
     - Base (run)
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - n/a
   * - Nets rerouted (frozen check)
     - 34
     - n/a
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0 (clean sign-off of 4a83ffe)
   * - Setup at SS, function mode
     - +1.6 ps (``u_point_pipe.g_stage1[8].u_cg_stage1.u_icg/ENA`` from ``point_in_valid``)
     - +1.6 ps (clean sign-off of 4a83ffe)
   * - Hold at FF / SS
     - +11.8 / +26.5 ps
     - +11.8 / +26.5 ps (clean sign-off of 4a83ffe)
   * - Worst setup into ``out_word[23:16]`` at SS
     - +44.9 ps (``out_word[23]``, from ``m_axis_tready``)
     - not read
   * - Core clock skew
     - 26.2 ps
     - 26.2 ps (clean sign-off of 4a83ffe)
   * - Power at TT, static IR drop
     - 204.0 mW, 1.18%
     - 204.0 mW, 1.18% (clean sign-off of 4a83ffe)
   * - Synthesized cells
     - 56,445
     - 56,415
   * - Mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 30 of 30 / 18 of 20 (clean sign-off of 4a83ffe)

The frozen check counts 34 nets rerouted against the 27 that the plan touched, since the router
also moved wires of neighbouring nets. The mutants were drawn from the patched copy's RTL, a
draw of its own. Its survivors are two mutants of the reset value of ``data_length`` in
stream_in (one of them a control mutant), a through-bus gate's reset term and the scheduler's
``add_run`` reset, the last two as in release 2.0's draw.

Second drill: a spare flop
--------------------------

A second drill used a spare flop. Its patch (eco/drill/empty_copy.patch, RTL only) gives the
word select of the tag bits 23:16 in ``stream_out`` a register of its own, ``tag_empty_copy``,
loaded as ``fifo_empty`` is, so no port behaviour changes. Its plan (eco/drill/empty_copy.eco,
written by eco/drill/empty_copy_plan.tcl) takes ``spare_28_flop_0``, 30.7 um from the moved pin,
with its D on ``fifo_empty``'s D net (16.1 um) and its gate's enable on the cluster's tie-high, and
moves the one pin of the tag select's decode that reads ``fifo_empty`` to the spare's QN (38.7 um).
It ran in its own folders (``ECO_DIR=build/eco_flop``, ``ECO_VARIANT=eco_flop``).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make eco_test``
     - 15 passed, 0 failed
   * - ``make eco_synth``
     - ``u_stream_out.tag_empty_copy$_DFF_P_`` kept
   * - ``make eco_final``
     - 3 pins moved, 6 nets touched, 0 router violations, flow's worst setup +13.05 ps
   * - ``make eco_equivalence``
     - failed without an answer (exit 2), its search ended at 768 s

The proof script named the spare flop as the register that it holds, and the proof still found
no relation between the registers: it spent its search budget with no proof, and asked for the
reset to be named. The cause was not found in the time of this drill. One difference from the
first drill is that the three other flops of cluster 28 now take their tied-low D at every edge
instead of only in reset. This miss stays open, and sign-off was not run on the second drill.

What failed or was not run
--------------------------

- Sign-off's record check failed on the first drill, which has no row in runs/signoff.csv and
  was run without ``--record``.
- The second drill's equivalence proof ended without an answer, and its sign-off was not run.
- ``make proofs`` was not run on either patched copy.
- The project's checks other than the spare check, and the views check, were not run on the
  drills' layouts.
- The interface specification was not changed, since neither drill is part of a release.
