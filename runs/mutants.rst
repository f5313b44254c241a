Mutant runs
===========

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and
the bars are 26 of 30 and 14 of 20 caught. All three runs below passed the bars. Every survivor was
read against the RTL, and each one that a port can show got a new bench case.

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
