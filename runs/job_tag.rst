Spare cells and the job tag
===========================

Release 1.1 adds 46 spare clusters to the base layers (doc/plan.rst, Spare cells), with the RTL
unchanged, and release 1.2 makes the job tag as a metal-only change on release 1.1's routed
database. Both were built in the working build folder first; the clean ``make signoff`` below
rebuilt both from the committed files.

Release 1.1: the spares
-----------------------

The first layout with spares placed the clusters at their tile centres after global placement.
Three things failed and were mended before the clean run.

- The middle channel's three clusters were legalized out of the channel, up to 102 um, because
  the through-bus placement group keeps every other cell out of its region; 481 logic cells then
  lay beyond 30 um of a cluster (85.9 um at worst). The channel's spares now join the group.
- With their gate's enable tied low, the spare flops hold their power-up state in function
  mode, and sign-off's equivalence check left 12 of them undecided (``ERROR equiv``: "12 of 9407
  registers' next states are undecided: spare_12_flop_3, ..."). A trial with ungated spare flops
  passed, which showed the cause. The spare gate is now the block's kind, whose enable carries the
  core reset, so the spare flops clear in reset; equivalence then passed (6 of 6).
- The strip's gates hang on tree wires of up to 102 um, and the project's clock slew check failed
  at 62.2 ps and then 68.0 ps at SS (``clkbuf_6_1_0_clk/A``). Every tree net whose load lies more
  than 60 um from its driver is now split by a buffer at its middle (19 nets): the worst tree pin
  came to 50.4 ps.
- The written timing view read ``m_axis_tready``'s hold 6.2 ps worse than the routed block at
  SS, past the views check's 5 ps (``VIEWS TIMING FAIL: 1 of 22 group checks``). The port's net is
  3.8 um, so the lumped net is not the cause. Ports that the view reads worse by more than 3 ps
  are now corrected like optimistic ones, and the views check passed.

The spare check failed on each bad layout above (the reach, the chain and gate connections) and
passed on the mended one: 920 spares, 1.74% of 52,793 placed logic cells, the farthest logic
cell 24.8 um from a cluster centre.

Release 1.2: the job tag in metal
---------------------------------

The changed RTL was synthesized from the patched copy (42,746 cells, 9,402 registers, 8 more
than release 1.1: ``job_tag``). The plan was then written by ``flow/eco_tag_plan.tcl`` on release
1.1's database and applied by ``flow/eco_apply.tcl``. Sign-off's equivalence check passed on the
first connected netlist once the tag flops held the tag itself: with each flop holding its
complement, sign-off found no partner for them ("8 registers of the synthesised netlist have no
partner: u_stream_in.job_tag[0], ...") and 40 registers differed.

Timing took eleven plans. Each was applied, routed (0 router violations, about 30 s) and judged
with ``--only slack,electrical,equiv``. The worst path ran through the header decode into take in
every plan, because take is the latest control signal of the stream in (109 ps of slack at SS on
``job_log_n`` in release 1.1), and the tag must be decoded from the same header word.

.. list-table::
   :header-rows: 1

   * - Plan
     - Change
     - Worst setup at SS (ps)
     - Slew pins over 320 ps
   * - 1
     - each of bits 23:16 enters the reserved check through an OR with the JOB decode; tag flops
       behind their gates with take as enable
     - -274.5, ``spare_27_gate/ENA``
     - 15 (398 ps, header select)
   * - 2
     - as 1, tag flops load through a select on take, gates opened
     - -734.9, ``spare_27_flop_0/D``
     - 40 (484 ps, take)
   * - 3
     - as 2, take buffered, tag inverters beside the outputs
     - -511.2, ``spare_27_flop_3/D``
     - 12 (342 ps)
   * - 4
     - bits 23:16 leave the check, and its root is ANDed with "JOB or bits 23:16 clear"; gate
       enables again
     - -174.2, ``m_axis_tready`` to ``out_word[23]``
     - 2 (322 ps)
   * - 5
     - the REFUSED tag enters the output register's data ahead of its select
     - -59.2, ``spare_27_gate/ENA``
     - 0
   * - 6
     - decode gates moved, type decode 30 um away
     - -151.1, ``spare_27_gate/ENA``
     - 0
   * - 7
     - faster decode folded into an AO22, term at the check's last AND4 output
     - -79.0, ``spare_27_gate/ENA``
     - 2 (322 ps)
   * - 8
     - term on the last AND4's earliest input (``_019152_``, 624.8 ps)
     - -41.1, ``spare_27_gate/ENA``
     - 2 (325 ps)
   * - 9
     - gate enables from an inverter of their own
     - -74.0, ``spare_27_gate/ENA``
     - 5 (396 ps)
   * - 10
     - gate enables through a spare buffer
     - -98.2, ``spare_27_gate/ENA``
     - 0
   * - 11
     - plan 8 with the tag inverters halfway to the outputs (committed)
     - -44.3, ``spare_27_gate/ENA``
     - 2 (333 ps)

The committed plan's critical path, at SS:

.. code-block:: text

   u_stream_in.in_data[3]$_DFF_P_/QN (SDFHx2)       0.4009
   _055321_ to _055333_ (reserved check)            0.6283
   spare_27_ao21_3/Y (new term)                     0.6807
   _055406_/Y (AND4x2, the check's root)            0.7335
   _057082_/Y (take, 6 loads, 189 ps slew)          0.9091
   spare_27_gate/ENA                                0.9127   required 0.8684 (enable setup 90 ps)

The gate's enable is checked at the gate, a tree level ahead of the flops, with an enable setup
of 71 to 90 ps against a flop's 25 ps (by the slew of take). The select in front of the flops (plans 2 and 3) costs a
select and a spread load on take. No spare stands nearer: clusters 26 and 27 are the nearest to
the header register and to the check's root. The miss stands in signoff/pending as a metal-only
miss with its best committed figure, and release 1.2 is not signed off.

The project's own equivalence proof of the ECO netlist (``make eco_equivalence``) ended without
an answer (exit 2) both with and without the reset named, the second time after its 900 s budget;
it proves release 1.1's layout netlist in 46 s. Sign-off's equivalence check proves the ECO
netlist equal to the resynthesized changed RTL.

Sign-off of both releases
-------------------------

``make signoff`` on a clean checkout of 3ef4cbe (empty build folder, the lock beside it) built
release 1.1 from synthesis and release 1.2 on its routed database, and ran each one's whole
sign-off, the project's checks and the views check. It took 113 minutes.

.. code-block:: text

   SIGNOFF PASS torun_ntt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN torun_ntt-tag (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed (base_layers, pins, outline, ports: 0 changes)
   PASS  goals        7 of 7 items passed (cells added, removed, moved, resized: 0)
   OPEN  slack        setup/func/SS: -0.044292 ns, u_stream_in.in_data[3]$_DFF_P_/QN to spare_27_gate/ENA
   OPEN  electrical   slew/func/SS: 2 pins over; worst spare_33_nand_1/B 0.3331 ns (at most 0.32)

Both releases' project checks passed 8 of 8 and both views checks passed (6,308 port checks,
none optimistic; 22 groups within 5 ps). runs/signoff.csv holds both configurations' figures
from this run's ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
     - Release 1.2
   * - Setup at SS, function
     - +33.3 ps
     - +21.8 ps
     - -44.3 ps
   * - Hold at FF / SS
     - +9.2 / +19.7 ps
     - +8.2 / +23.1 ps
     - +8.2 / +23.1 ps
   * - Mean clock arrival on clk at SS
     - 239.9 ps
     - 280.3 ps
     - 280.3 ps
   * - Clock skew
     - 23.4 ps
     - 74.5 ps
     - 74.3 ps
   * - Port-register skew (limit 37 ps)
     - 13.4 ps
     - 32.1 ps
     - 31.9 ps
   * - Worst tree pin at SS
     - 56.5 ps
     - 50.4 ps
     - 50.4 ps
   * - Clock power
     - 4.35 mW
     - 4.99 mW
     - 4.99 mW
   * - Power at TT
     - 189.8 mW
     - 190.3 mW
     - 190.3 mW
   * - Cell area (spares and ties included)
     - 8,340 um2
     - 8,483 um2
     - 8,483 um2
   * - Synthesized cells
     - 41,823
     - 41,823
     - 42,726
   * - Mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
     - 30 of 30 / 19 of 20
   * - Nets rerouted by the ECO
     - n/a
     - n/a
     - 138

Release 1.1's clock figures moved beyond 2% of release 1.0.1's: the tree reaches 46 more clock
gates, the strip's gates sit in rows above the north macros, and the split of long tree nets put
a buffer on the trunk right after the root (``clock_split86842``), so every register's clock
came later and the spare branches spread the arrivals. The port registers stay within the 37 ps
window, and setup lost 11.5 ps, within 2% of the period. The release run of release 1.1 is in
the section below. Release 1.2 was not given a release run, since its open items bar it.

Release run
-----------

``signoff run signoff/torun_ntt.toml --release`` on the same checkout and build, with the
runs/signoff.csv that the ``--record`` run wrote, gave:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS torun_ntt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 59 minutes beside other work on the machine.
