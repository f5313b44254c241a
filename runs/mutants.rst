Mutant runs
===========

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and
the bars are 26 of 30 and 14 of 20 caught. All four runs below passed the bars. Every survivor
was read against the RTL. Each one that a port can show got a new bench case, and the three of
the fourth run, which no port shows, got proofs.

First run
---------

Eleven bench runs, RTL of the first full version. Six mutants survived.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - Answer
   * - 7
     - write enable of macro 2 of B inverted
     - New run ``job1024``: macros 1 to 3 of each bank are used only by 1,024-point jobs.
   * - 98
     - chip enable of macro 1 of A inverted
     - Caught by ``job1024``.
   * - 92
     - ``stream_in`` start-of-packet logic taken for any word while a header is expected
     - New case ``stray_words`` (good COSET headers for other sizes inside discarded data).
   * - 95
     - reset value of ``stream_out``'s H-packet flag inverted
     - New step in ``compute_wait``: a status word waits in the output across a whole job.
   * - 25
     - one bit of the multiplier's 3x multiple stuck at 1
     - New case ``edge_values``: with zero and repeated operands the faulty bit is the only one
       in a step's low digit, so the product is wrong.
   * - 105
     - the butterfly's add clock enable stuck at 1 in reset
     - No test. The enable only gates the clock of the sum and difference registers, whose
       values are used one or two cycles after their own add event and reloaded a slot later,
       so the registers hold the same values whenever they are read. It changes power only.

Each new case was seen to fail with its mutant applied, both by hand in a copy of the RTL and
in the sign-off's own mutant build.

Second run
----------

Twelve bench runs, RTL with the select copies. The draw moved with the RTL edits, and three
mutants survived, all in logic that no port can show.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - Answer
   * - 26, 106
     - reset value of ``stream_in``'s data lengths (not reset, or reset to 1)
     - No test. A length is read only when all three loaded flags are set, and each flag is set
       only together with a new length, so the reset value is never read.
   * - 102
     - the butterfly's add clock enable stuck at 1 in reset
     - As mutant 105 of the first run.

Coverage passed in both runs (90% of lines and branches).

Third run
---------

The whole sign-off of the sixth routed layout (clean build of 2c51135) drew six survivors, with 26
of 30 and 18 of 20 caught. Three of them sit in the carry tree of the multiplier's final
correction, which adds 2^255 - r to the unreduced result acc and takes the carry out of bit 255 to
choose acc - r over acc. A propagate term at column k changes that carry only when a carry enters
column k and every column above it propagates, that is when acc lies within about 2^k of r. Random
data comes that close with a chance of about 2^-100. The edge values do not reach it either,
because a result of exactly r - 1 sets every column to propagate with no carry anywhere.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - Answer
   * - 15
     - propagate of column 149 of the final correction inverted
     - New case ``near_modulus``, played in the ``stalls`` run after ``edge_values``.
   * - 16
     - group propagate of columns 60 and 61 inverted
     - Caught by ``near_modulus``.
   * - 18
     - propagate of column 132 stuck at 1
     - Caught by ``near_modulus``.
   * - 29, 106
     - reset value of ``stream_in``'s data lengths (stuck at 0, or reset to 1)
     - No test, as mutants 26 and 106 of the second run.
   * - 102
     - the butterfly's add clock enable stuck at 1 out of reset
     - No test, as mutant 105 of the first run.

``near_modulus`` is one 64-point job with the standard tables and Z. The generator picks the coset
values of A, B and C so that every product of the pointwise step has acc = r - d or acc = r + d,
with d from 1 up to 2^150, on both sides of r in each of the two products (A times B, and the
difference times Z). It then solves for the polynomials through
those coset values and sends their evaluations on the domain, and it checks that the model's H
equals the values it aimed at.

Each of the three mutants was applied by hand in a copy of the RTL and the ``stalls`` run was
built on it. All three failed on H words of ``near_modulus`` (mutant 15 sent ``r + 0xad9`` for
the word ``0xad9``), and the run passed on the real RTL.

The data lengths are read only by the start checks, one cycle after a data packet has completed
the set of three loaded flags. Each flag is set in the same cycle as its length is written and
cleared with it, so a length is always rewritten after a reset before it can be read. The add
enable only gates the clock of the sum and difference registers. Both add operands are loaded
before the add and are not loaded again until the next slot, while every use of the sum and the
difference falls one or two cycles after the add (offsets 4 and 5 of the inverse slot, 24 to 26
of the forward slot and 24 to 25 of the product slot at D = 16). A register that reloads in every
cycle therefore holds the same values whenever it is read, and the mutant changes only power.

The sign-off run ``--only lock,design,bench,coverage,mutants`` on the RTL with the new case
passed every item and caught 29 of 30 and 18 of 20. Survivors 29, 102 and 106 remain. Coverage
passed (3 of 3 items).

.. list-table::
   :header-rows: 1

   * -
     - Sixth routed layout
     - With ``near_modulus``
   * - Caught, all modules
     - 26 of 30
     - 29 of 30
   * - Caught, control logic
     - 18 of 20
     - 18 of 20
   * - ``stalls`` run, clock cycles
     - 81,586
     - 107,246
   * - ``stalls`` run, wall time in sign-off
     - 1.1 s
     - 2.1 s
   * - Twelve runs, wall time in sign-off
     - 23.2 s
     - 22.5 s

Both sign-off runs shared the machine with other work, so their wall times vary by more than the
change. Timed alone on one simulator build, the ``stalls`` run went from 1.1 s to 1.3 s, so the
new case adds about a quarter of a second to the bench. Note that the twelve runs already took
more than the bench's 20 s figure in the sign-off of the sixth routed layout.

Fourth run
----------

The release run of 1.0.1 (commit ba924ee, eighth layout) caught 29 of 30 and 18 of 20 and left
survivors 29, 102 and 106 again. Sign-off tries to prove each survivor equal to the design, but
on the whole block its proof stops at its 20 s CPU limit with no verdict (the three proof logs
are empty), so the three stay survivors. We answered each one with a proof of our own in
``make proofs`` (tests/proofs), because none of them can be shown at a port.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - Answer
   * - 29
     - a C header leaves bank C's length as it was, instead of clearing it
     - Proof ``length_header``: stream_in against a copy in which every header clear of a length
       writes any value. Proved for all inputs, so no output of the block can differ.
   * - 106
     - in reset, bank C's length takes the value of its packet-end write instead of 0
     - Proof ``length_reset``: the same miter with any value written by the reset of every
       length. Proved.
   * - 102
     - the add clock enable ``add_run`` held at 1 out of reset
     - Proof ``add_gating`` on the pass scheduler: the add stage takes at most one clock in any
       16 cycles (256/D, the rule now in the plan and the interface note), and every use of a
       sum or difference finds both add operands unchanged since its add. The first fails with
       the mutant. The second, with the reading below, shows that the mutant changes no port.

The stream_in miter holds two copies from one arbitrary start state and feeds them the same
inputs, resets included, for any sequence. It asserts that the outputs are equal, and with them
two invariants that make the proof go through by induction: every register but the lengths is
equal, and a length differs only while its bank is not loaded and no start check reads it. The
changed copies are written from rtl/stream_in.sv by tests/proofs/mutants.py, so the proofs
follow the RTL. Each one writes a free input in place of the value, per bank and per cycle, so
it covers the drawn mutant and the earlier ones (26 and 106 of the second run) as cases.
Both proofs run on smtbmc with Z3 by k-induction at depth 3, with multiclock on so that the
clock gates are modelled, and take 9 s and 15 s.

The scheduler proof runs on abc pdr in 4 s. It models the butterfly registers from the
scheduler's outputs alone. A use is a bank write whose source is the sum or difference, or an x
load from the difference. The bank array and the butterfly unit feed these two words nowhere
else, which we read in the RTL but did not prove.

Every proof file also holds a changed copy that must fail, and ``make proofs`` fails if it
passes or if any proof is not proved:

.. list-table::
   :header-rows: 1

   * - Task
     - Change
     - Result
   * - ``length_counted``
     - bank C's length written one more than the words counted
     - fails at step 1 (``lengths_unread``). The same change in a scratch copy of the RTL fails
       all 12 bench runs, where the bench expects a job that the RTL refuses.
   * - ``add_held``
     - mutant 102
     - fails at step 3 (``once_a_slot``)
   * - ``add_stuck``
     - ``add_run`` held at 0, so every sum and difference is stale
     - fails at step 9 (``steady_operands``)

The two scheduler changes run on smtbmc with Yices, which is much faster than Z3 here. The
scheduler has no sum wider than 11 bits, and a false pass there would fail the task anyway.

We also applied mutants 29, 102 and 106 by hand in scratch copies of the RTL and ran the 12
bench runs in the simulator, with the tests and seeds of design.json. All 36 passed, as the
proofs predict, and the real RTL passed the same 12 runs. A first choice of failing change for the miter, bank C marked
loaded out of reset, also passed all 12 runs: a data packet is taken only after a JOB header,
which clears the loaded flags. The reset value of the loaded flags is therefore not seen at the
ports either. This is a finding of those runs and is not proved.

The bench has no check for mutant 102. It sees only the ports, sign-off's design rules keep it
out of the design's hierarchy, and the netlists that gatesim simulates keep no internal names,
so a check of the add enable cannot be written there. The rule is held by the scheduler proof
instead.

The sign-off run ``--only lock,design,bench,mutants`` with ``make proofs`` in place, on the RTL
and bench of release 1.0.1, which this work does not change, gave ``SIGNOFF PARTIAL`` with lock,
design, bench and mutants passed:

::

    PASS  mutants      2 of 2 items passed, 342 s
            note: survivor 29 (all): rtl/stream_in.sv:386: the value after 'if (rst) begin' stuck at 0, ...
            note: survivor 102 (control): rtl/pass_scheduler.sv:396: u_scheduler.add_run_next stuck at 1 ...
            note: survivor 106 (control): rtl/stream_in.sv:386: bit 0 of a constant inverted in 'if (rst) begin', ...

.. list-table::
   :header-rows: 1

   * -
     - Release run of 1.0.1
     - With ``make proofs``
   * - Caught, all modules
     - 29 of 30
     - 29 of 30
   * - Caught, control logic
     - 18 of 20
     - 18 of 20
   * - Proved equivalent by sign-off
     - 0
     - 0
   * - Survivors answered by a proof of our own
     - none
     - 29, 102, 106

Sign-off does not read our proofs, so it still lists the three as survivors. ``make proofs`` is
not part of ``make test`` or of CI.

Release 1.2's draw
------------------

The draw follows the patched RTL of the job tag, so release 1.2 has a draw of its own. The run
``signoff run signoff/torun_ntt_tag.toml --only design,bench,coverage,mutants`` on the patched
copy (bench with the tag cases) caught 30 of 30 over all modules and 19 of 20 in control logic.
One mutant survived:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - Answer
   * - 102
     - the add clock enable stuck at 1 in reset (``pass_scheduler.sv``, unchanged by the patch)
     - The scheduler proofs of ``make proofs`` (the gating rule fails on this mutant, and the
       steady-operand proof shows that no port sees it), as for release 1.1's mutant 102. The
       scheduler is the same file in both releases.

The stream_in proofs of ``make proofs`` read release 1.1's ``stream_in``; the tag changes the
header check and adds the tag register but not the data lengths, and the two length mutants
(29 and 106 of release 1.1's draw) are not in release 1.2's draw. The proofs were not rerun on
the patched ``stream_in``.

Release 2.0's draw
------------------

The draw follows release 2.0's RTL, with the job tag folded in and the restructured arithmetic.
``signoff run signoff/torun_ntt.toml --only design,bench,coverage,mutants`` on commit 679d9f2's
RTL (the locked bench, unchanged) caught 30 of 30 over all modules, with 2 more proved
equivalent, and 18 of 20 in control logic, with 1 more proved equivalent. Line and branch
coverage stayed at 100%. Two mutants survived:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - Answer
   * - 100
     - the reset term of a through-bus first-stage clock gate stuck at 0
       (``clock_gate.sv``, ``u_point_pipe.g_stage1[0]``)
     - The proof ``tests/proofs/point_pipe_gating.sby`` (``make proofs``). It compares the
       pipeline with a copy whose sixteen first-stage gates all lose their reset term, a
       stronger change than the mutant's one gate, from a fabric reset on, with no point sent in
       reset as the interface asks, and holds ``point_out_valid`` equal and ``point_out_data``
       equal wherever it is valid, the only place where the interface specifies it. abc pdr
       proves it in 30 s. The same comparison with the first stage's enable stuck at 0 fails
       in its bounded task, as it must. Sign-off does not read the proof.
   * - 104
     - the add clock enable stuck at 1 in reset (``pass_scheduler.sv``)
     - The scheduler proofs of ``make proofs``, as for release 1.1's mutant 102 and release
       1.2's: the gating rule fails on this mutant, and the steady-operand proof shows that no
       port sees it. The scheduler file is release 1.2's. They pass on release 2.0's RTL (the
       run below).

The first ``make proofs`` run on release 2.0's RTL failed in the stream_in length proofs: their
miter predated the job tag, left the new ``job_tag`` output and register out of its compared
state, and so the refused status word, which carries the tag, differed in the base case of
``length_reset`` and ``length_header``; ``length_counted`` timed out at 900 s. The miter now
compares ``job_tag`` as an output and holds the register in its common state. ``make proofs`` on
the RTL of commit 679d9f2 (unchanged since) then passed in 71 s: ``length_reset`` and
``length_header`` proved by induction (z3), ``length_counted`` found its counterexample in the base
case as it must, the scheduler's gating rule proved by abc pdr with ``add_held`` and ``add_stuck``
failing in their bounded tasks as they must, and the through-bus proof passed with its stuck
copy failing.

The butterfly's unit bench, written for this release, was run by hand on changed copies of the
released butterfly: each was caught but one, the sum select reading bit 255 of the corrected sum
instead of bit 256, which no input below r can show. It was left without a test.

Release 2.1
-----------

Release 2.1 puts a clock gate (``u_cg_macro``) in front of each of the 20 macros. Its enable
``gate_enable`` is a register that takes, one edge ahead of the access, the same terms as the
chip enable, formed from the stream input's ``load_next``, ``load_target_next`` and
``load_index_next`` and from the scheduler's ``*_next`` requests. Out of reset a macro's gate is
therefore open in exactly the cycles where its chip enable is high, and reset and scan shift open
every gate.

The run ``signoff run signoff/torun_ntt.toml --only lock,design,bench,coverage,mutants -j 4`` on
commit bab7a5e, with an output folder of its own, passed every item and gave ``SIGNOFF PARTIAL``:

::

    PASS  mutants      2 of 2 items passed, 434 s
            note: survivor 26 (all): rtl/stream_in.sv:395: the value after 'if (rst) begin' stuck at 0, in the logic of u_stream_in.data_length
            note: control: set aside by rule, without proof, and redrawn: 104. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 101 (control): rtl/clock_gate.sv:14: u_point_pipe.g_stage1[0].u_cg_stage1.reset stuck at 0 in 'enable | reset', in the logic of u_point_pipe.g_stage2[10].u_cg_stage2.clock_enable
            note: survivor 107 (control): rtl/pass_scheduler.sv:398: u_scheduler.add_run_next stuck at 1 in 'if (rst) begin', in the logic of u_scheduler.add_run

.. list-table::
   :header-rows: 1

   * -
     - Release 2.0 (679d9f2)
     - Release 2.1 (bab7a5e)
   * - Caught, all modules
     - 30 of 30
     - 29 of 30
   * - Proved equivalent and redrawn, all modules
     - 2
     - 1 (mutant 9, in the butterfly's subtractor)
   * - Caught, control logic
     - 18 of 20
     - 18 of 20
   * - Set aside or proved equivalent, control logic
     - 1
     - 1 (mutant 104)
   * - Lines and branches covered
     - 100%
     - 100% (714 lines, 281 branches)

Three drawn mutants lie in the new enable logic. Mutant 90 holds the unload term of the
scheduler's ``poly_access_next`` at 0 and mutant 106 inverts the next value of coset macro 0's
gate enable. Both were caught in the ``reset_fabric`` run. Mutant 104 holds ``fire[6]`` at 1 on
the path to ``twiddle_read_next`` alone, so twiddle macro 0 is read in every cycle. Sign-off set it
aside as reads that no output uses. Two more mutants (91 and 100) sit in the chip enables beside
the gates and were caught, mutant 100 by ``job1024``.

Note that sign-off's mutant runs simulate a netlist that Yosys writes without assertions, so the
bank array's check that no chip enable is high behind a closed gate takes no part in them. A gate
mutant counts as caught there only where a port shows it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - Answer
   * - 26
     - a C header leaves bank C's length as it was (the header clear of ``data_length[2]`` lost)
     - Proof ``length_header`` of ``make proofs``, as for release 1.1's mutant 29. Rerun on
       release 2.1's RTL it is proved by induction in 5 s.
   * - 101
     - the reset term of the clock gate of group 10 of the through-bus second stage stuck at 0
     - New proof ``tests/proofs/point_pipe_stage2.sby``. Release 2.0's through-bus proof changes
       the first-stage gates only and does not cover this mutant. The new one compares the
       pipeline, in the same miter, with a copy whose sixteen second-stage gates lose their reset
       term, and abc pdr proves it in 26 s. Its task ``stage2_stuck``, whose second-stage gates
       never open, fails at step 5 as it must.
   * - 107
     - the add clock enable ``add_run`` held at 1 out of reset
     - The scheduler proofs of ``make proofs``, as for release 2.0's mutant 104. Rerun on release
       2.1's RTL, the gating rule is proved and ``add_held``, which is this mutant, fails.

Mutants 26, 101 and 107 were also applied by hand in scratch copies of the RTL. The 12 runs of the
locked bench in the simulator (the tests, seeds and period of sign-off) and ``make test`` passed
on each, as the proofs predict.

Hand-applied mutants of the gate logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because the draw placed only three mutants in the new logic, we applied 21 changes of our own and
sign-off's mutant 104 by hand in scratch copies, and ran the 12 locked runs and ``make test`` on
each. Unlike sign-off's mutant runs these are RTL runs, so the bank array's assertions act in
them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Locked runs failed
     - Answer
   * - load term dropped, bank A macro 0
     - 12
     - caught
   * - load term dropped, coset macro 1
     - 1 (``job1024``)
     - caught
   * - load term dropped, twiddle macro 3
     - 12
     - caught
   * - bit 8 of the request index inverted, bank B macro 0
     - 12
     - caught
   * - bit 9 of the load index inverted, bank C macro 1
     - 1 (``job1024``)
     - caught
   * - bit 8 of the read index inverted, twiddle macro 1
     - 12
     - caught
   * - gate enable stuck at 1, bank C macro 0
     - 0
     - power only, macro clock check
   * - gate enable stuck at 1, twiddle macro 2
     - 0
     - power only, macro clock check
   * - gate enable stuck at 0, bank A macro 0
     - 12
     - caught
   * - gate enable stuck at 0, bank A macro 3
     - 2 (``job1024`` at the ports, ``errors`` by the gate assertion)
     - caught
   * - gate enable stuck at 0, coset macro 0
     - 12
     - caught
   * - gate enable reset removed, bank A macro 0
     - 0
     - no change, proof ``gate_reset``
   * - gate enable reset removed, all 20 macros
     - 0
     - no change, proof ``gate_reset``
   * - ``load_next`` a cycle late (``load_valid``)
     - 12
     - caught
   * - ``load_index_next`` a cycle late
     - 12
     - caught
   * - ``load_target_next`` a cycle late
     - 12
     - caught
   * - ``twiddle_inverse_next`` a cycle late at the gates
     - 12
     - caught
   * - ``coset_index_next`` a cycle late at the gates
     - 1 (``job1024``)
     - caught
   * - bank B's ``poly_access_next`` taken from bank C at the gates
     - 12
     - caught
   * - request index compare dropped, bank B macro 1
     - 0
     - power only, macro clock check
   * - load index compare dropped, twiddle macro 0
     - 0
     - power only, macro clock check
   * - mutant 104 (``twiddle_read_next`` high in every cycle)
     - 12, by the bank array's assertion alone
     - caught in RTL runs, ports unchanged

Every mutant that closes a gate too often was caught at the ports, where the lost reads and writes
leave unknown or wrong words in H (mostly ``unknown m_axis_tdata or m_axis_tlast while
m_axis_tvalid is high``). Four of them act only where an index reaches macro 1, 2 or 3 of a bank
or of the coset table, which only ``job1024`` does, and ``make test``, whose top-level runs were
all 64-point jobs, passed on them before the macro clock runs were added.

A mutant that opens a gate too often changes power only. On an extra edge the macro sees its chip
enable low and keeps its contents. Its output goes unknown after such an edge, but the read
register takes a word only on the edge right after its read, so that output is never used. Four
of the hand-applied mutants are of this kind, and no port, assertion or existing test sees them. We added a check for them,
``tests/checks/macro_clocks_tb.sv``, which runs the locked testbench unchanged inside a wrapper.
At every core clock edge out of reset and scan shift, it requires a rising edge of each macro's
clock exactly when that macro's chip enable is high, and it fails on an extra edge, a missing edge
or an unknown chip enable. ``make test`` runs it on each of the 12 locked runs, and once more with
``+open_gate``, which forces bank C macro 0's gate open and must fail.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Extra edges in the ``workload`` run
     - Runs failed, of 12
   * - gate enable stuck at 1, bank C macro 0
     - 89,747
     - 12
   * - gate enable stuck at 1, twiddle macro 2
     - 95,315
     - 12
   * - request index compare dropped, bank B macro 1
     - 6,912
     - 12
   * - load index compare dropped, twiddle macro 0
     - 256
     - 12

On the real RTL all 12 runs pass the check with no fault (96,916 cycles and 28,992 macro accesses
in ``workload``, 580,264 cycles and 175,104 accesses in ``job1024``), and ``make test``, with the
unit benches named below, passed 30 of 30 in 32 s. Every mutant above that closes a gate too
often also fails the check, by an access without a clock edge.

A gate enable register without its reset changes nothing. The proof ``tests/proofs/gate_reset.sby``
holds the stream input and the scheduler from any start state and shows, for any inputs, that
``load_next``, ``poly_access_next``, ``twiddle_read_next`` and ``coset_read_next`` are all low in
every cycle after a reset edge (abc pdr, 2 s). Every gate enable is an OR of these terms, so
from the second reset edge on the register loads 0 with or without its reset, and before that
edge the reset term holds the gate open anyway. The core reset lasts at least two edges, because
the synchronizer asserts and releases it on edges and the pin is held low for its minimum length.
The task ``first_edge``, which asserts the same from the first reset edge, fails at step 0 as it
must, and a scratch copy in which ``load_next`` also takes ``s_axis_tvalid`` failed the proof.

The hand copy of mutant 104 passes the macro clock check, because the gate follows the extra chip
enables. It is caught only because every run loads tables while ``twiddle_read`` is high, which
fires the assertion ``load during a scheduled access``. A chip enable that is high too often,
without a load to meet it, is therefore not caught by any test here.

The unit benches of the bank array and the scheduler (``tests/units/bank_array_tb.sv`` and
``tests/units/pass_scheduler_tb.sv``) were also run on every hand copy. The bank array's bench
caught every mutant in the bank array but the lost reset of bank A macro 0, including the four
power-only ones, because it counts each macro's clock edges against its chip enable too. It also
failed on the copy with all 20 resets removed, on a load that its driver presents in the last reset
cycle, which the stream input cannot do. The scheduler's bench passed on every copy, mutant 104
included.

The macro gate proof (``tests/proofs/macro_gates.sby``) passed on release 2.1's RTL, with its two
changed copies failing as they must. It shows that no chip enable is high behind a closed gate, and
not the other direction, which the macro clock check holds in simulation.

The two new proofs are not yet part of ``make proofs`` and run on their own:

::

    python3 tests/proofs/point_pipe_stage2.py
    cd tests/proofs && sby -f -j 2 --prefix ../../build/proofs/point_pipe_stage2 point_pipe_stage2.sby
    cd tests/proofs && sby -f -j 2 --prefix ../../build/proofs/gate_reset gate_reset.sby

What was not run:

- Sign-off's mutant check with the macro clock check. It runs the locked testbench alone, which
  sees only the ports, so a drawn mutant that opens a gate too often still counts as a survivor
  there.
- The macro clock check in Verilator.
- ``make proofs`` as a whole.
- Any measurement of the power that the stuck-open gates waste.
- A draw with another seed, the gate-level runs and the rest of sign-off.

Release 2.2
-----------

Release 2.2 keeps release 2.1's RTL; its constraints and layout changed (runs/scan_link.rst).
The whole sign-off of the clean build of 61c33b8 drew the same survivors as release 2.1's RTL
run above, mutant 26 over all modules and mutants 101 and 107 in control logic, and caught 29 of
30 and 18 of 20 (mutant 104 set aside, one mutant of the whole draw proved equivalent and
redrawn). The answers of the table above stand, since the RTL and the proofs are the same:
``make proofs`` on the working build of 61c33b8 ended with exit code 0. The clean build of
08be2fa, on release 2.1's netlist, had caught all 30 of the whole draw.
