Design review
=============

The plan was read against the requirements for faults in normal operation, at the limits of its
budgets, on errors and resets, and across mode changes. Each finding below came with a failing
case, and the plan was changed before the RTL was written. A second reading added the cases at
the end of the table. The last column names the test or run that covers each case as it now
stands. Where a case has no covering test or only partial cover, the column says so.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The quotient look-ahead used only the accumulator and the partial product of the current
       step. The next quotient also needs the low digit of the next partial product, which is
       formed in the same cycle, so every quotient after the first was wrong. Forming it inside
       the loop adds about six adder levels to a one-cycle loop.
     - high
     - A small D x D multiplier registers the low digit of the next partial product one step
       ahead, and the look-ahead starts from registers only.
     - Unit tests ``mont_mul_d16`` and ``mont_mul_d8`` (``make test``) against the model on random
       operands and on 0, 1, r - 1, R mod r and other edge values. Bench run ``stalls`` plays
       the ``edge_values`` case. Loop slack in the trial synthesis record (+6 and +3 ps) and the
       first placement record (quotient loop +24.7 ps). Routed, the loops fall under the sign-off
       slack check (seventh routed layout, passed).
   * - 2
     - The stage budget took 60 ps for clock-to-output and setup. A scan flop at SS takes about
       140 ps in RVT, and the quotient must also reach its copies across the array. Stage A is a
       one-cycle loop with up to 17 bits a column and misses in RVT.
     - high
     - Budget restated from the SS library. Stage A and the quotient loop may use SLVT within
       the 32% share, and stage P may take two cycles.
     - Sign-off slack check at SS and FF in both modes with extracted parasitics, +18.8 ps on the
       seventh routed layout. SLVT share check (``checks/slvt_share.tcl``), 28.9% on the same
       layout.
   * - 3
     - A core reset in mid-packet cleared the parser while the upstream kept sending, and the
       next data word was parsed as a header. A reset during H left the packet without tlast.
     - high
     - Only headers have bit 255 set. After a reset or a bad header the parser discards words
       until the next header. A data word with bit 255 or 254 set is malformed. Z is the second
       word of the job packet.
     - Bench runs ``reset_packet`` (case ``reset_mid_packet``, resets inside C and inside a
       twiddle load while the source goes on), ``reset_both`` (three resets inside a data load)
       and ``reset_unload`` (reset inside H). Unit test ``stream_in`` (reset in mid-packet).
   * - 4
     - A register behind a clock gate whose enable is low sees no edge during a synchronous
       reset, so a full output buffer kept ``m_axis_tvalid`` high through reset. A registered
       ``s_axis_tready`` was still high on the first edge of reset.
     - medium
     - ``clock_gate`` opens while its reset is asserted. The three handshake outputs are forced
       low by the synchronized reset register.
     - Bench run ``reset_unload``, a reset inside H with ``m_axis_tready`` held low. Four-state
       reset check on the RTL (``checks/reset_outputs.py``) with every enable low, 0 unknown
       samples in the second routed layout's record. Unit test ``wrappers`` (clock gate in
       reset).
   * - 5
     - The through-bus has no ready, so points sent just after ``fab_rst_n`` rises are cleared
       by the synchronizer and lost.
     - medium
     - A quiet window on ``point_in_valid`` around the fabric reset, given in the interface
       specification.
     - Bench runs ``reset_fabric`` (fabric resets falling in each cycle of a point's transfer
       while the core runs a job, every fourth one breaking the quiet window, the first point at
       the fourth edge after the rise checked two cycles later) and ``reset_both``. Unit test
       ``point_pipe``. Partial: a change of ``fab_rst_n`` close to an edge, which the window
       allows for, cannot be shown in the simulator.
   * - 6
     - Boolean table flags let a 64-point job run on a coset table loaded for 1,024 points, or on
       stale A, B and C from an earlier job.
     - medium
     - The coset table records its size, twiddle loads must be exactly 512 words, and A, B and C
       record their loaded lengths. A mismatched job is refused with a status packet.
     - Bench runs ``errors`` and ``refusals`` with the cases ``refused`` (coset table for another
       LOG_N, short, long and empty data), ``stale_data``, ``bad_length`` and
       ``header_effects``, each expecting the refusal and no H.
   * - 7
     - Moving the late read and the writes with each added pipeline stage puts two accesses of a
       single-port macro on one cycle for some latencies.
     - medium
     - Every access offset is derived from one latency constant. An elaboration-time check
       proves the phases of each macro distinct for every pass at D = 16 and D = 8, and a
       run-time assertion allows one access per macro per cycle.
     - The elaboration check (``SCHEDULE_CHECK`` in ``torun_pkg``) runs at both digit widths in
       every elaboration, and the scheduler's and bank array's assertions are active in every
       bench run. The butterfly latency check measures 26 cycles. Partial: no committed test or
       run record shows the elaboration check failing on a clashing latency.
   * - 8
     - Holding ``s_axis_tready`` low from the start of a job blocked the job's own data packets,
       so the first job hung.
     - medium
     - Compute starts when the last word of the last data packet is accepted, and
       ``s_axis_tready`` is low from then until the last H word has left.
     - Bench run ``workload`` (four 64-point jobs back to back, 23,938 cycles for the worst) and
       ``compute_wait`` (case ``during_compute``, a coset reload, a bad header and a second job
       sent while a job computes, and a status word waiting across a whole job).
   * - 9
     - 360 um of unbuffered through-bus wire over four macros comes near the slew limit on all
       513 nets.
     - medium
     - The floorplan leaves cell sites along the bus so that no hop over macros is longer than
       about 180 um.
     - Partial. The bus now crosses in two halves (cases 16 and 20). Sign-off's electrical check
       passed on the fifth layout. The bus flops' clock edges were slow on the second to fourth
       layouts because their leaf buffers were kept out of the bus region; with the region
       removed before the clock tree, the project's clock slew script measures every bus clock
       pin within 60 ps at SS, TT and FF (runs/fifth_layout.rst). No record gives the bus's
       worst data slew.
   * - 10
     - The output delays seemed to leave no room for clock insertion delay. This was rejected in
       part, because port budgets count from the mean clock arrival. Skew of the port registers
       against that mean remains.
     - medium
     - Port registers lie within 5% of the period or 30 ps of the mean arrival and get no deeper
       gating than their neighbours.
     - Sign-off clocks check on the seventh routed layout, 16 of 16 items passed: the port
       registers lie within 7.8 ps (clk) and 9.1 ps (fab_clk) of the mean arrival at every
       corner (runs/final_signoff.rst).
   * - 11
     - Splitting the final carry-propagate add over two stages leaves stages of 180 to 250 ps
       next to stages of 450 to 600 ps, so their worst slacks differ by far more than 50 ps.
     - high
     - Conversion and correction form one stage. Every arithmetic stage holds about 500 ps of
       logic at SS.
     - Stage-balance check (``checks/stage_slack.tcl``), 21.2 ps spread on the fourth routed
       layout. It failed at 67.2 ps on the first routed layout.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - The reset synchronizer asserted its output as soon as ``rst_n`` fell, so the handshake
       outputs could fall at any phase of the clock, just before a neighbour's capture edge.
     - high
     - ``reset_sync`` asserts and releases through its two flops, so the handshake outputs
       change only at clock edges. The minimum reset length covers the two-edge delay.
     - Bench runs ``reset_phases`` (24 core resets at the minimum length over one ``fab_clk``
       period, each followed by a word in the first cycle after release) and ``reset_both``
       (both resets at the minimum length from random offsets). Every bench run starts with both
       resets at the minimum length. Partial: the synchronizer's behaviour when the pin changes
       close to an edge is not simulated.
   * - 13
     - A refused job left its loaded lengths set. A later job whose C packet was malformed then
       started on the earlier job's C.
     - high
     - A job header and a refusal both clear the lengths. A job starts only when A, B and C have
       each been loaded since its header.
     - Bench run ``refusals``, case ``refused_lengths`` (a refused job, then a job whose C header
       is malformed and whose A is resent), and a second JOB header after A and B.
   * - 14
     - A scan chain that mixes the two clock domains relies on a phase between the shift clocks
       that nothing defines or times.
     - medium
     - In shift mode one test clock drives both clock ports, and the shift constraints time the
       two clocks as one, lockup paths included.
     - Sign-off slack check in shift mode at SS and FF, passed on the seventh routed layout.

Changed floorplan
-----------------

The floorplan changed from five rows of turned macros to two rows of upright macros, because the
router found no access to a turned macro's pins. The changed plan was read again in the same way,
against the requirements alone, and these cases came out of it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - The plan derived the core from the synthesized cell area, which gives 362.9 x 272.2 um.
       A row of ten macros needs more width than that, and the stated core then gives 61.2%.
     - medium
     - The plan now derives the core from the design area at the floorplan (62,089 um2), which
       gives 100,000 um2 at 62.1%. It states that D = 8 leaves about 2.8 um for each facing
       channel.
     - Floorplan check (``make check_floorplan``, in CI), which holds the starting utilization to
       62%. The frozen outline gives 62.1%.
   * - 16
     - The only evidence for splitting the through-bus was a trial overflow that the split alone
       does not remove, and the plan had the pin wires leaving the channels on vertical layers.
     - medium
     - The plan now counts the tracks at a channel edge, layer by layer. The split layout's own
       global route is the evidence.
     - Global route of each of the four routed layouts, overflow 0 (table of runs).
   * - 17
     - The plan gave the whole 3% drop to the block, with no supply assumed at its pins.
     - low
     - The 3% is the block's share as the specification gives it, with an ideal supply assumed
       at the M8 and M9 pins.
     - Sign-off drop check, 1.07% on VDD and 1.10% on VSS on the seventh routed layout. The third
       layout failed it at 7.6% and 6.9%. The drop of the chip's own grid is not analysed here.
   * - 18
     - The M8 to M9 via pitch of 0.114 um is wider than the kit's 0.097 um and gives about 28%
       fewer cuts.
     - low
     - Kept, with the reason now in the plan. Denser arrays fail the sign-off's GDS wiring check.
     - Sign-off drop and DRC checks, both passed on the seventh routed layout.
   * - 19
     - The stage budget took the 5% derate as 5% of the period. It acts on the data path and the
       unshared clock paths, which leaves about 530 ps of logic in RVT, not 539 ps.
     - low
     - Budget restated. The 500 ps stage target keeps its margin.
     - Stage-balance check (21.0 ps spread) and sign-off slack check on the seventh routed layout,
       both passed.
   * - 20
     - The through-bus hops are 177.5 and 177.9 um, not about 173 um, and neither can take a
       repeater.
     - low
     - Figures corrected. Each hop has about 425 ps for wire and flop delays.
     - Through-bus timing in the first placement record (+108 ps at SS with ideal clocks) and the
       sign-off slack check on the seventh routed layout, where the worst fab_clk endpoint has
       +102.7 ps (runs/final_signoff.rst). The +113.8 ps that this row gave before has no run
       record.
   * - 21
     - The core is 4:3 but the die, with equal 2 um margins, is 369.4 x 278.0 um (1.329).
     - low
     - The die is exactly 4:3, 371.456 x 278.592 um, around the frozen core, with margins chosen
       per side.
     - The floorplan check holds the die to 4:3 to the nanometre (it fails the fourth layout's
       1.3286), and passes on the fifth layout (runs/fifth_layout.rst).
   * - 22
     - The mixed scan chain puts a core-to-fabric path into the function netlist, and the plan
       did not say how the lockup latch is clocked.
     - low
     - The latch is clocked by the core flop's clock and is transparent while it is low.
       ``scan_en`` = 0 is the function-mode constant.
     - Sign-off crossings check in function mode, passed on the seventh routed layout. Scan shift
       check (``checks/scan_shift.py``), 16 of 16 chains shift on the same layout.
   * - 23
     - The plan gave about 80,000 cells in one place and 39,864 in another.
     - low
     - The plan now names 80,000 as the specification's estimate.
     - None needed.
   * - 24
     - "5% of its period or 30 ps" for the port registers gives two values for each clock.
     - low
     - No change in the design. The sign-off clocks check applies its own ASAP7 window.
     - Sign-off clocks check, as case 10.

Spare cells and the job tag
---------------------------

The plan of releases 1.1 and 1.2 (spare cells in the base layers, then the job tag as a
metal-only ECO on them) was reviewed by reading. Each finding below came with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - The tag written into the RTL in place puts the tag into release 1.1's base layers, and
       1.1's bench, vectors and model then fail on the header bits 23:16 of every H word.
     - high
     - The RTL, model, vector and bench changes are a patch in ``eco/`` that make applies to a
       copy (``build/eco/src``); ``rtl/``, ``model/``, ``tests/cases/`` and ``tb/`` stay as release
       1.1 has them, and ``make signoff`` builds and signs off both releases.
     - Release 1.1's and 1.2's whole sign-off runs (runs/job_tag.rst), ``make test`` and
       ``make eco_test``.
   * - 26
     - Spare flops with tied clocks and no chain place fail the scan and clock checks, and an ECO
       that later clocks one changes the chains.
     - high
     - Each cluster's flops sit behind a spare clock gate of the block's kind (functional enable
       tied off, test enable on ``scan_en``) and are stitched into the chains with every other
       flop.
     - Scan shift check (16 of 16 chains, with the spares) and clock slew check on release 1.1,
       ``checks/spare_cells.tcl`` (every spare flop on a chain and behind its cluster's gate).
   * - 27
     - An ``except`` entry in the frozen table could pass a base-layer change as metal-only.
     - high
     - Release 1.2's frozen table keeps base layers, pins, outline and ports with no ``except``,
       and its goals bar any cell added, removed, moved or resized.
     - Sign-off frozen check of release 1.2 and its figures (runs/job_tag.rst).
   * - 28
     - The tag in the output register: an H header cannot be overtaken by a new JOB header (the
       stream in stays closed until H has left), but a REFUSED word waiting in the output
       register can, and a tag read at the port would change under it.
     - medium
     - The REFUSED word takes the tag when it enters the output register, and the port stays
       closed from the refusal until then.
     - Bench case ``tag_held`` in the ``compute_wait`` run, and ``stream_out_tb`` (a REFUSED
       word keeps its tag while the status input changes).
   * - 29
     - Release 1.2's mutant draw differs from release 1.1's, since the draw follows the patched
       RTL, so answers given for 1.1's survivors do not cover 1.2's.
     - low
     - Both draws are answered.
     - runs/mutants.rst.
   * - 30
     - Spare flops whose gate is held off keep their power-up state for good, and sign-off's
       equivalence check then left 12 of them undecided.
     - medium
     - The spare gate is the block's kind: its enable is the core reset, so the spare flops clear
       in reset and hold in function mode.
     - Sign-off equivalence on release 1.1 (runs/job_tag.rst).

The 1.5 GHz grade (release 2.0)
-------------------------------

The plan of release 2.0 (the core clock at 667 ps on new base layers, with the job tag in the
RTL) was read against the requirements, the released records and the locked files. Each finding
below came with its failing case; the fixes are in the plan, and runs/fast_grade.rst holds the
runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - The 667 ps budget covered only the arithmetic stages. The port budgets stay in ns with the
       pins fixed, so the time inside falls by 74 ps, and the stream in (+56.7 ps at 741 ps), the
       stream out (+46.2 ps) and the inverse twiddles' address (+39.5 ps) each come out about 17
       to 35 ps short.
     - high
     - Every port and macro input group has its own line in the trial's timing table, and each
       short one is fixed at its cause with no change of its cycle behaviour.
     - The trial's table by port and macro group (runs/fast_grade.rst, Trial placement and First
       routed layout). The stream out's ready was the short port (-32.1 ps routed); its RTL now
       forms both outcomes of a pop from registers (+21.2 ps on the ninth layout). The stream in
       had +9.4 ps and the twiddle address +51.4 ps routed, so neither was moved. Sign-off's slack
       check and the locked bench.
   * - 32
     - Release 1.1's skew (74.5 ps) came from the strip's spare clock gates above the north row
       and the split buffer on the trunk after the root. Spare rules that keep clocked clusters in
       the strip keep the cause, while the port-register window falls to 33.4 ps.
     - medium
     - Clusters outside the band hold combinational spares and ties only, the band's clusters
       carry the flops (within 60 um of every stream register), and no trunk net of the core tree
       is split.
     - The project's skew check over all core registers at SS (``checks/clock_skew.tcl``: 74.4 ps
       on release 1.1, 29.7 to 41.0 ps on the 667 ps layouts with the core tree unchanged and 44.7 ps
       on the fifth, whose tree was changed, 31.2 ps on the eleventh), the spare
       check (fails on release 1.1's layout), and sign-off's clocks check.
   * - 33
     - A rebuild of release 1.2's commit beside the new lock fails its lock check, since that
       commit's bench is release 1.1's.
     - medium
     - ``make release_1x`` exports release 1.2's commit into ``build/`` and runs its own
       ``make signoff`` there with no lock beside it; ``make signoff`` signs off release 2.0.
     - The first clean run of ``make release_1x``: SIGNOFF PASS for both releases and both final
       DEFs equal to the earlier clean build byte for byte (runs/release_1x.txt).
   * - 34
     - Vt gives the two loops nothing, since they are already SLVT, and the stage figure of the
       plan was about 10 ps kind by its own derate method (459 ps, not 469).
     - medium
     - Budgets of 459, 491 and 512 ps for RVT, LVT and SLVT; the 40 to 50 ps of each stage come
       from restructuring, and a stage is split only as far as the 50 ps spread allows.
     - The trial's table by stage and its restructurings (runs/fast_grade.rst), and the
       stage-balance check.

Power recovery (release 2.1)
----------------------------

The plan of release 2.1 (each macro's clock gated, on new base layers) was read against the
requirements, release 2.0's records, its RTL, constraints and tree hooks, and the macro's Liberty.
Each finding below came with its failing case; the fixes are in the plan, and
runs/power_recovery.rst holds the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 35
     - The wrapper's ICGx2 drives the macro's 25 fF clock pin at about 195 ps of slew and 112 ps
       of delay at SS, against the 60 ps clock-pin limit, and a buffer behind it makes each macro
       clock later, which comes off the macro's 50 ps hold at FF. The tree hook stops on a macro
       pin that is not on ``clk``, and skipping those macros puts the gates on the register
       tree, where the macros failed hold before.
     - high
     - The gates' clock pins are the sinks of the macros' early branch, one gate a leaf, each an
       x8 SLVT gate in the row beside its macro's clock pin; the hook requires each macro pin to
       be driven by a gate of its own, clocked from the ``clk`` port, and takes the gate off the
       register tree.
     - The trial's table of each gated pin's arrival and slew at SS and FF against release 2.0's,
       and hold at FF by macro input group (runs/power_recovery.rst, Macro branch and Trial);
       sign-off's slack and clocks checks.
   * - 36
     - ``load_valid`` and ``load_index`` are stream input registers, so an enable proof over the
       scheduler and the bank array sees them free. A load window taken from the parser's next
       state ends at the edge where ``load_valid`` rises for the last word, so the last table word
       is never written.
     - high
     - Each gate's enable is a register set from the stream input's next-cycle load values and
       the scheduler's next-cycle requests, the same terms that form the chip enable a cycle
       later; the proof covers the three units together from reset with free stream inputs.
     - The proof ``tests/proofs/macro_gates.sby`` (all 20 macros, proved), which fails on a copy
       without the load term and on one whose window closes a word early; the bank array's
       assertion in every RTL run; the unit benches, which read back the last word of every
       table and bank; the locked bench's job1024 run.
   * - 37
     - The south scan pins lie under the south macros, so no chain can end nearer than the
       band's bottom row, and a core register in the middle channel would stand outside the
       band, with 4.6 ps of skew margin left. The cause of ``scan_out[2]`` at -11.6 ps was a BUFx2
       in RVT driving the drop.
     - medium
     - Each chain ends at the flop of its own clock nearest the band's bottom row above its pin,
       without moving a register, and the drop is driven by a BUFx6f in LVT at the band's edge.
     - The scan outputs' line in the trial table; the views check port by port; the scan shift
       check.
   * - 38
     - The per-macro enable counts had no source: the locked bench counts nothing per macro, and
       sign-off's bench may neither reach inside the design nor write files.
     - medium
     - ``make macro_activity`` runs the workload of sign-off's power check on the locked bench
       with a monitor bound to every macro.
     - The per-macro counts and the power table by group before and after the change
       (runs/power_recovery.rst, Power).
   * - 39
     - The function-mode bound and hold exception of the scan link were written from ``clk`` to
       ``fab_clk``, and the clock group allows paths, so those two commands relaxed every path
       between the clocks. A path that a later change adds from a ``clk`` register (a spare flop
       among them) to a ``fab_clk`` register would have been held only to 1,000 ps, with no hold
       check at either corner.
     - medium
     - Both commands start from the lockup latch ``scan_lockup_14`` and end on ``fab_clk``; they
       apply once the scan stitch has added the latch, and placement's setup repair reads the
       constraints again after the stitch.
     - The project check ``scan_link`` (every setup path from ``clk`` to ``fab_clk`` is the link's
       and bound, none keeps a hold check, and a flop added in its session from a ``clk``
       register to ``fab_clk`` gets both checks), which fails on the former constraints;
       sign-off's exceptions check.
