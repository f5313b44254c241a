Random-start reset runs
=======================

Every bench run starts with both resets at their minimum length, with the registers at whatever
value they power up in. In the sign-off bench the registers start at 0, so the runs passed
there. The same twelve runs were run with the registers of ``torun_ntt`` drawn at random, in the
simulator (start seeds 1 to 3) and in the sign-off's own Verilator build of the bench, run with
``+verilator+rand+reset+2 +verilator+seed+N`` (N = 1 to 3). All 36 runs failed in both. In
the simulator each run went on to print ``BENCH PASS`` and then exited with failed assertions,
and Verilator stopped each run at its first failed assertion.

Failing checks
--------------

In the simulator every failure came at 371 ps, the first rising edge of ``clk``. In Verilator
the first failure came at time 0:

::

    [0] %Error: pass_scheduler.sv:505: Assertion failed in torun_ntt_tb.dut.u_scheduler: two polynomial writes in one cycle
    [0] %Error: bank_array.sv:263: Assertion failed in torun_ntt_tb.dut.u_bank_array: load during a scheduled access

.. list-table:: Runs in which each check fired, simulator, 36 random-start runs
   :header-rows: 1

   * - Module
     - Check
     - Runs
   * - ``pass_scheduler``
     - event off its slot (``g_offset_check``)
     - 36
   * - ``pass_scheduler``
     - two polynomial writes in one cycle
     - 12
   * - ``bank_array``
     - load during a scheduled access
     - 12
   * - ``bank_array``
     - write request without access
     - 12
   * - ``stream_in``
     - ``one_status``
     - 24
   * - ``stream_in``
     - ``status_or_start``
     - 24
   * - ``stream_in``
     - ``no_input_while_busy``
     - 12
   * - ``stream_out``
     - ``status_outside_h``
     - 12

Cause
-----

Each check was disabled by ``rst !== 1'b0``, where ``rst`` is the output of the core reset
synchronizer. At the first edges the synchronizer's two flops still hold their start values,
so ``rst`` can be low before the pin's reset has reached it. A disable condition is also read
after the edge's updates, so an ``rst`` that rises at an edge does not hold back the check of
that edge, whose sampled values still come from before any reset. The checks therefore judged
random register values. No logic was at fault, and the four-state runs passed because
``rst`` starts unknown there.

Change
------

In each of the four modules with checks (``bank_array``, ``pass_scheduler``, ``stream_in``,
``stream_out``), a bit ``reset_seen`` was added that is set at any ``clk`` edge with ``rst``
high. Each property now starts with ``reset_seen |->``, or ``reset_seen &&`` in front of its
own antecedent, and keeps its disable condition. A check is thus judged only at edges after
one at which ``rst`` was high, and never while ``rst`` is high. At power-on the first such
check comes at the edge at which ``rst`` falls. All of the checks are on the core clock. The fabric domain has no checks, and the testbench has no
assertions.

The bit and the checks stand in an ``ifndef SYNTHESIS`` block. The assertions and logic are
otherwise unchanged. The RTL, elaborated as synthesis reads it before and after the change,
gave the same design text, byte for byte. Yosys's read (``read_slang
--ignore-assertions``) also gave the same design apart from file-name attributes.

Runs after the change
---------------------

.. list-table::
   :header-rows: 1

   * - Runs
     - Before
     - After
   * - Simulator, random start, seeds 1 to 3, all twelve runs
     - 0 of 36 pass
     - 36 of 36 pass
   * - Simulator, four-state start, all twelve runs
     - 12 of 12 pass
     - 12 of 12 pass
   * - Simulator, start of all zeros, all ones and random seeds 4 to 10, ``workload`` and
       ``reset_both``
     - not run
     - 18 of 18 pass
   * - Verilator bench build, random start, seeds 1 to 3, all twelve runs
     - 0 of 36 pass
     - 36 of 36 pass
   * - Verilator bench build, random start, seeds 4 to 20, ``reset_both``
     - not run
     - 17 of 17 pass
   * - ``signoff run signoff/torun_ntt.toml --only lock,design,bench,coverage``
     - passed in the last whole sign-off run
     - PASS, lines 642 of 642, branches 259 of 259
   * - ``make test``
     - not run
     - 8 passed, 0 failed
   * - ``signoff run signoff/torun_ntt.toml --only mutants``
     - 26 of 30 and 18 of 20 caught in the last whole sign-off run
     - 26 of 30 and 18 of 20 caught, the same 50 mutants with the same verdicts

A bad input still trips the checks after reset. In a copy of the testbench, ``poly_write`` of
the scheduler was forced to ``011`` from time 0 until 1 ns after the first edge that followed
the reset's release, in a random-start run. No check fired at the edges up to 3,335 ps, while
the synchronizer and the reset were active. Both checks on the write fired at 4,076 ps, the
edge at which ``rst`` fell, and again at 4,817 and 5,558 ps:

::

    two polynomial writes in one cycle      4076 ps  torun_ntt_tb.dut.u_scheduler
    write request without access            4076 ps  torun_ntt_tb.dut.u_bank_array

Not checked
-----------

- The random-start runs are not part of ``make test`` or CI, and they were run by hand.
- ``reset_seen`` is a two-state ``bit`` with no reset of its own. It started at 0 in every
  random start of both simulators above, but a simulator that drew it as 1 would arm the checks
  at power-on as before.
- Gate-level runs were not repeated, because the netlists hold no assertions and synthesis
  reads the same design.
