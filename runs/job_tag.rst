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

Timing took 23 plans in two rounds. Each was applied, routed (0 router violations, about 30 s) and judged
with ``--only slack,electrical,equiv``. The worst path ran through the header decode into take in
every plan, because take is the latest control signal of the stream in (109 ps of slack at SS on
``job_log_n`` in release 1.1), and the tag must be decoded from the same header word.

The first round, of release 1.2 as first committed (3ef4cbe):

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
     - plan 8 with the tag inverters halfway to the outputs (committed in 3ef4cbe)
     - -44.3, ``spare_27_gate/ENA``
     - 2 (333 ps)

Plan 11's sign-off report also held misses that its pending row did not name, since the row
was written from the check's worst path: ``out_word[23]`` from ``status_code[1]`` at -27.9 ps and
``job_log_n[0]`` at -24.8 ps at SS, both behind take's loads and the REFUSED decode's spread.

The second round read each plan's worst paths in sign-off's setup report and in the layout tool's
timing of the routed plan (every endpoint within 30 ps), and moved one cause a plan:

- Take's inverter drove the four job_log_n selects and the two tag gates (189 ps of slew). The
  gates take a copy of take: a NOR2 of the root's inverted term and a NAND2 of "a header is
  parsed" with the JOB type bits 2:0 of the term's own decode. The root holds only for a known
  type, of which bit 3 clear is part, so the copy equals take; sign-off's and the project's
  equivalence proofs pass on it. An OR of take's two early terms in its place loaded the type
  decode's OR4 on the check's critical path, and the root came 15 ps later.
- The new term entered the root's earliest input through an AND gate, 68 ps later in the layout
  tool's timing, and made the root later for every register behind it (the status registers at
  -12.4 ps in plan 14). It now enters the pin of the tree's AND5 that bit 23 leaves
  (``_055346_/E``, 146 ps of slack in the layout tool's timing of release 1.1), with no gate of
  its own, and its decode ANDs four tag bits before the tree's own gate of the other four.
- The H header's AO21 after the entries' AND gate stood behind the select's inverter chain and a
  buffer of 35 loads; where it stood 34 um from the entries, bit 21 missed by 14 ps. Each H bit is
  now an AO22 of x AND NOT header OR header AND tag, with both polarities of the select buffered
  from the header register, and takes the clusters nearest the entries before the REFUSED gates.
- Each REFUSED NAND2 stands in the cluster of its AND gate, and each tag inverter is paired with
  its flop and its two loads, cheapest pair first, with an XOR2 as inverter only where it stands
  20 um nearer than an inverter cell.

.. list-table::
   :header-rows: 1

   * - Plan
     - Change
     - Worst setup at SS (ps)
     - Slew pins over 320 ps
   * - 12
     - gate enables from a NOR2 of take's latest term and an OR of its early terms, one for each
       gate; tag inverters are inverter cells
     - -96.8, ``spare_27_gate/ENA`` (its NOR2 32 um from the root)
     - 0
   * - 13
     - one NOR2 for both gates
     - -51.6, ``spare_27_flop_3`` to ``out_word[23]`` (bits 6 and 7's inverters 42 um out)
     - 0
   * - 14
     - as 13 with XOR2s as inverters again
     - -33.6, ``status_code[1]`` to ``out_word[23]`` (REFUSED decode over three clusters)
     - 0
   * - 15
     - copy from the NAND2 of "header parsed" and the JOB type bits, through a buffer; REFUSED
       decode beside the output register
     - -34.6, ``out_header_copy[0]`` to ``g_entry[2].data[20]`` (the H select lost its buffer)
     - 0
   * - 16
     - as 15 without the buffer
     - +3.4, the same at 8 routing threads as at 4
     - 0
   * - 17
     - as 15 with XOR2s as inverters
     - -46.9
     - 1 (320.01 ps)
   * - 18
     - as 16 with the term on the pin that bit 23 leaves
     - -13.8, ``out_header_copy[0]`` to ``g_entry[2].data[21]``
     - 0
   * - 19
     - as 18 with each H gate nearest its entries
     - +11.0
     - 2 (321.6 ps, an XOR2 driving bit 22)
   * - 20
     - as 19 with the H gates placed before the REFUSED gates
     - -250.4, ``status_code[0]`` to ``out_word[22]`` (REFUSED gates 36 to 44 um out)
     - 0
   * - 21
     - H bits as AO22s on both select polarities; tag inverters paired with their loads
     - +4.2
     - 10 (406.5 ps, inverters in cluster 26 driving clusters 28 and 33)
   * - 22
     - as 21 with the H gates placed before the REFUSED gates
     - +9.6, ``status_code[1]`` to ``out_word[19]`` (its NAND2 and AND gate in two clusters)
     - 0
   * - 23
     - as 22 with each REFUSED NAND2 beside its AND gate (committed)
     - +14.1, ``in_data[22]`` to ``spare_27_gate/ENA``
     - 0 (297.0 ps at worst)

Two further plans were written and not routed. Hold stayed +8.2 ps at FF in every plan, at
release 1.1's own worst path.

The committed plan's critical path, at SS (sign-off's report of plan 23):

.. code-block:: text

   u_stream_in.in_data[22]$_DFF_P_/QN (SDFHx2)      0.4555
   _055345_/Y (the tree's own gate of tag bits)     0.5372
   spare_27_ao22_0/Y ("JOB, or bits 23:16 clear")   0.5934
   _055346_/Y, _055350_/Y (reserved check)          0.6776
   _055406_/Y (AND4x2, the check's root)            0.7215
   _056042_/Y (the root inverted)                   0.7639
   spare_27_nor_1/Y (take's copy, 158 ps slew)      0.8559
   spare_27_gate/ENA                                0.8573   required 0.8714 (enable setup 87 ps)

The project's own equivalence proof of the ECO netlist (``make eco_equivalence``) ended without
an answer (exit 2) on plan 11, both with and without the reset named, the second time after its
900 s budget: the used spare flops keep their spare names, and the proof found no relation
between them and the changed RTL's tag register. Its copy of the netlist now gives each used
spare flop the name of the register that the plan says it holds, and the proof passed in 21 s on
plan 23; with two tag flops' names swapped in a copy of the plan it ends without an answer and
fails. Sign-off's equivalence check proves the ECO netlist in every plan.

Sign-off of both releases, plan 11 (3ef4cbe)
--------------------------------------------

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

Release run of release 1.1
--------------------------

``signoff run signoff/torun_ntt.toml --release`` on the same checkout and build, with the
runs/signoff.csv that the ``--record`` run wrote, gave:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS torun_ntt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 59 minutes beside other work on the machine.

Sign-off of both releases, plan 23 (3da036f)
--------------------------------------------

``make signoff`` on a clean checkout of 3da036f (empty build folder, the lock beside it) built
release 1.1 from synthesis and release 1.2 on its routed database with plan 23, and ran each
one's whole sign-off, the project's checks and the views check. It took 119 minutes.

.. code-block:: text

   SIGNOFF PASS torun_ntt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS torun_ntt-tag: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed
   PASS  goals        7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   figures: ... setup_slack_ns=0.014135 ...

Both releases' project checks passed 8 of 8 (release 1.2's spare check: 2 gates, 8 flops, 9
AO22, 12 AO21, 7 NAND2, 4 NOR2, 1 XOR2, 7 inverters and 3 buffers used, the rest left as
doc/handover.rst gives), and both views checks passed (6,308 port checks, none optimistic; 22
groups within 5 ps). Release 1.1's figures in runs/signoff.csv are those of the first clean run;
release 1.2's rows are this run's ``--record``.

The frozen check kept base layers, pins, outline and ports with 0 changes each and no
``except``; it counted 0 cells added, removed, moved or resized, and 149 nets rerouted, against
the goals of 0 for each of the four cell counts.

The used spares stand 0.3 to 45.4 um from the centre of the pins that they connect (median
14.7 um), as eco/job_tag.eco lists for each; the farthest is bit 23's H header AO22 in cluster
18, whose path has the select's own buffers. The ECO moved 207 pins and routed the 112 nets that
they touch again, with 0 router violations; the frozen check's 149 rerouted nets include the
neighbours whose wires the router moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2, plan 11
     - Release 1.2, plan 23
   * - Setup at SS, function
     - +21.8 ps
     - -44.3 ps
     - +14.1 ps
   * - Hold at FF / SS
     - +8.2 / +23.1 ps
     - +8.2 / +23.1 ps
     - +8.2 / +23.1 ps
   * - Slew, worst pin at SS
     - within 320 ps
     - 333.1 ps (2 pins over)
     - 297.0 ps
   * - Setup at SS, shift
     - +627.2 ps
     - +627.1 ps
     - +627.2 ps
   * - Mean clock arrival on clk at SS
     - 280.3 ps
     - 280.3 ps
     - 280.4 ps
   * - Clock skew / port-register skew
     - 74.5 / 32.1 ps
     - 74.3 / 31.9 ps
     - 74.3 / 31.6 ps
   * - Clock power / power at TT
     - 4.99 / 190.3 mW
     - 4.99 / 190.3 mW
     - 4.99 / 190.3 mW
   * - Stage spread (project check)
     - 18.9 ps
     - 19.7 ps
     - 18.8 ps
   * - Mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
   * - Nets rerouted (frozen check)
     - n/a
     - 138
     - 149

Setup fell from release 1.1's +21.8 ps to +14.1 ps, 1.0% of the period, on the path given
above (plan 23); release 1.2's other figures are within 2% of release 1.1's, and its worst hold
path is release 1.1's own.

Release run of release 1.2
--------------------------

``signoff run signoff/torun_ntt_tag.toml --release`` on the same checkout and build, with the
runs/signoff.csv that the ``--record`` run wrote, gave:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS torun_ntt-tag: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 49 minutes. Release 1.1 was not given a second release run: its files are those of
its release run above.

