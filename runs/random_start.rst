Random-start reset runs
=======================

Every bench run starts with both resets at their minimum length, with the registers at whatever
value they power up in. The sign-off bench now draws that state at random in all twelve runs,
each from its own seed, so sign-off and CI test every reset from a random start on RTL. Gatesim
runs the same twelve on both netlists from its own three random starts and from all ones. The
assertions are armed by a reset qualifier (``reset_seen``) that now has a start value of its own.

The qualifier dates from the first random-start runs, made by hand in both simulators, in which
all 72 runs failed at time 0 or at the first ``clk`` edge. Each check was then disabled only by
``rst !== 1'b0``, so it judged the random register values before the core reset synchronizer had
passed the pin's reset on. ``reset_seen`` is set at any ``clk`` edge with ``rst`` high, and every
property starts with it, so a check is judged only after a reset has acted.

Sign-off bench
--------------

Each entry of the bench's plusargs gained ``+verilator+rand+reset+2 +verilator+seed+N``, with N
equal to the run's own ``+seed`` (1 to 12). No run was dropped or merged, so the twelve scenarios
stand as before and the bench stays at the limit of twelve runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Wall time (s), zero start
     - Wall time (s), random start
   * - ``workload``
     - 1
     - 1.80
     - 1.75
   * - ``stalls``
     - 2
     - 2.05
     - 2.17
   * - ``errors``
     - 3
     - 1.58
     - 2.84
   * - ``refusals``
     - 4
     - 3.09
     - 2.99
   * - ``compute_wait``
     - 5
     - 1.97
     - 1.86
   * - ``reset_packet``
     - 6
     - 0.57
     - 0.61
   * - ``reset_unload``
     - 7
     - 1.02
     - 0.59
   * - ``reset_fabric``
     - 8
     - 0.47
     - 0.28
   * - ``reset_both``
     - 9
     - 0.32
     - 0.62
   * - ``reset_phases``
     - 10
     - 0.30
     - 0.45
   * - ``throughbus``
     - 11
     - 0.48
     - 0.49
   * - ``job1024``
     - 12
     - 5.67
     - 8.03
   * - All twelve (sign-off's ``rtl_simulation_s``)
     -
     - 19.3
     - 22.7

Both columns come from sign-off's own run logs. The machine was shared with other work, so the
times vary by more than the change. The random-start run beside gatesim's last run gave 22.7 s,
and the first random-start run, alone, gave 18.8 s. The twelve runs stay under 40 s. As before,
they are near or above the 20 s of the bench's ``seconds`` key.

Verilator takes the last of repeated ``+verilator+`` options. On a small module,
``+verilator+rand+reset+2`` followed by ``+verilator+rand+reset+1`` gave all ones. Gatesim's
``.cmd`` files show how its starts stand against the bench's own:

::

    +verilator+seed+1 +test=errors +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +period_ns=0.741 +verilator+rand+reset+1
    +verilator+seed+1 +test=errors +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +period_ns=0.741 +verilator+rand+reset+2 +verilator+seed+1

Gatesim appends its own start after the run's plusargs, so its all-ones start and its seeds 1
to 3 still hold. In the all-ones runs the bench's seed replaces gatesim's leading
``+verilator+seed+1``, which only seeds the simulator's random numbers. The testbench reseeds
them from ``+seed`` before it draws anything, and every all-ones run printed the same start and
summary lines as in the release run. So did the runs from seeds 1 to 3.

Qualifier start
---------------

``reset_seen`` is a two-state ``bit``, and neither simulator draws it at random. On a small
module a ``bit`` started at 0 under Verilator's ``+verilator+rand+reset+2`` and ``+1`` and under
the simulator's random and all-ones two-state starts, with and without an initializer, while the
``logic`` registers beside it were drawn. Its start of 0 therefore came from the
language rule for ``bit``, not from the design, and a simulator that draws every variable would
arm the checks at power-on.

To show that, the sign-off bench was built again outside the repository with the same options
and a small C++ main loop that sets the four ``reset_seen`` bits to 1 after the model is made and
before its first evaluation, which is where a drawn start value lands. With the twelve sign-off
plusargs, 7 of the 12 runs failed at time 0:

::

    [0] %Error: stream_in.sv:530: Assertion failed in TOP.torun_ntt_tb.dut.u_stream_in.no_input_while_busy: 'assert' failed.
    [0] %Error: bank_array.sv:277: Assertion failed in TOP.torun_ntt_tb.dut.u_bank_array: write request without access
    [0] %Error: bank_array.sv:274: Assertion failed in TOP.torun_ntt_tb.dut.u_bank_array: load during a scheduled access

``workload`` failed on the first, ``errors``, ``compute_wait``, ``reset_packet``,
``reset_unload`` and ``throughbus`` on the second, and ``job1024`` on the third. The same build
with the bits left at 0 passed 12 of 12.

Each of the four declarations became ``bit reset_seen = 1'b0;``. A declaration initializer runs
before any process, after the start state is drawn, so the qualifier starts at 0 whatever the
start. The same scratch build on the changed RTL, with the four bits set to 1 in the same way,
passed 12 of 12. This is the only RTL change, and it is inside the ``ifndef SYNTHESIS`` blocks.
The RTL elaborated as synthesis reads it gave the same design text before and after, byte for
byte, and so did Yosys's read (``read_slang --ignore-assertions``, with and without
``SYNTHESIS`` defined).

Runs
----

.. list-table::
   :header-rows: 1

   * - Runs
     - Before
     - After
   * - Sign-off bench, twelve runs, qualifier drawn as 1 (scratch build)
     - 5 of 12 pass
     - 12 of 12 pass
   * - Sign-off lock, design, bench and coverage
     - PASS, zero start, lines 642 of 642, branches 259 of 259
     - PASS, lines 646 of 646 (the four initializers), branches 259 of 259
   * - Sign-off gatesim, both netlists
     - PASS, 24 of 24 in the release run
     - PASS, 24 of 24, the same start and summary lines in all 96 runs
   * - Sign-off mutants
     - 29 of 30 and 18 of 20 caught in the release run
     - 29 of 30 and 18 of 20 caught, the same 50 mutants
   * - ``make test``
     - 8 passed, 0 failed
     - 13 passed, 0 failed

The sign-off runs after the change, with their verdict lines. The bench and mutant runs read the
RTL and bench of commit 8b8dd4f. Gatesim ran on 5fe0773, before the initializers, which are in
modules that gatesim replaces by the netlists.

::

    signoff run signoff/torun_ntt.toml --only lock,design,bench,coverage -j 3 --out build/signoff/bench
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 26 s
    PASS  coverage     3 of 3 items passed, 66 s
    PASS  bench        16 of 16 items passed, 73 s
    SIGNOFF PARTIAL torun_ntt (not signed off): 4 passed; not run: mutants, gatesim, ...

    signoff run signoff/torun_ntt.toml --only gatesim -j 3 --out build/signoff/gatesim
    PASS  gatesim      24 of 24 items passed, 2386 s

    signoff run signoff/torun_ntt.toml --only mutants -j 4 --out build/signoff/mutants
    PASS  mutants      2 of 2 items passed, 304 s
            note: survivor 29 (all): rtl/stream_in.sv:386: the value after 'if (rst) begin' stuck at 0, in the logic of u_stream_in.data_length
            note: survivor 102 (control): rtl/pass_scheduler.sv:396: u_scheduler.add_run_next stuck at 1 in 'if (rst) begin', in the logic of u_scheduler.add_run
            note: survivor 106 (control): rtl/stream_in.sv:386: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_stream_in.data_length

The mutant draw and the survivors are those of the release run (runs/mutants.rst). Mutant 99
(the scheduler's finished flag stuck at 0) hung before and now fails a run, and three mutants are
now first caught by another run. Both count as caught.

``make test`` now also runs the five reset runs of the top-level testbench (``reset_packet``,
``reset_unload``, ``reset_fabric``, ``reset_both``, ``reset_phases``) in the project's simulator
from its own random start of ``torun_ntt``'s registers, with seeds 21 to 25. They take about
6 s together, and ``make test`` went from 10 s to 17 s. The other seven runs would add about
12 s more and are left to the sign-off bench. In a copy of the RTL in which the reset of the
stream out's valid flag was removed, ``reset_unload`` and ``reset_phases`` failed there
(``reset_phases`` at the seventh ``clk`` edge, on a word left valid from the random start).

The whole sign-off of the eighth layout, ``make signoff`` on a clean checkout of commit b799db4,
ran the same bench: ``PASS  bench        16 of 16 items passed``, ``PASS  gatesim      24 of 24
items passed``, ``PASS  mutants      2 of 2 items passed`` (29 of 30 and 18 of 20 caught), within
``SIGNOFF PASS torun_ntt: 28 passed`` (runs/final_signoff.rst).

Not checked
-----------

- The RTL bench no longer runs from the all-zero start. Sign-off's gatesim does not run from
  zeros either.
- The scratch build that set the qualifiers to 1 was built with ``--public-flat-rw`` to reach
  them, which the sign-off build does not use, and it set all four at once, not one at a time.
- The earlier test of a bad write forced after reset was not repeated on the changed RTL.
- Verilator's random start draws every four-state variable of the design and of the testbench,
  and the simulator's draws only the registers of ``torun_ntt``. Neither draws a ``bit``.
- The simulator's two-state start is marked as a trial feature in its current release.
