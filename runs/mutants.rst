Mutant runs
===========

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and
the bars are 26 of 30 and 14 of 20 caught. Both runs below passed the bars. Every survivor was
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
