# TORUN-NTT

TORUN-NTT is the Groth16 quotient engine of a zero-knowledge prover chip. It takes the
evaluations A, B and C of one proof over the BN254 scalar field on a domain of 64 to 1,024
points, runs three inverse transforms, a coset scaling, three forward transforms and the
pointwise step (A B - C) Z, and streams H back as coset evaluations. It is one flat ASAP7 block,
`torun_ntt`, with 20 SRAM macros and a 512-bit fabric through-bus on its own 1 GHz clock. Release
2.0 is the 1.5 GHz grade, with a 667 ps core clock and the job tag in the RTL; releases 1.0 to
1.2 are the 1.35 GHz grade (741 ps).

![Routed layout](doc/layout.png)

The picture shows release 2.0's layout, the thirteenth at 667 ps, drawn from the flow's build of
commit 4291113, which the clean build of 4a83ffe rebuilt to the same final DEF: the
SRAM macros in two rows (A, B and C banks, forward twiddles TF, inverse twiddles TI and the coset
table K), the hatched keep-outs of the facing channels, the through-bus flops of both stages and
their 32 clock gates in the middle channels, the stream input buffers in the rows above the north
macros, standard-cell density in grey, and the clock trees above their leaves. No core tree wire
crosses the north row: every clocked spare and core register stands in the band. No metal is
drawn.

## Releases

**Release 2.0** (the 1.5 GHz grade) is commit cc9d1b2, whose layout files are those of 4a83ffe,
and is built by `make signoff` from this tree. Its RTL is frozen as of commit 679d9f2 (the
restructured multiplier and the prefix adders, with the stream units' and the through-bus's
changes before it); a later RTL change names its reason from a report, a review or a failing
test. `make signoff` on a clean checkout of 4a83ffe (empty build folder, empty HOME, the lock
beside it) gave `SIGNOFF PASS torun_ntt: 28 passed`, the project's checks passed 9 of 9 and the
views check passed (runs/fast_grade.rst, section Clean sign-off of 4a83ffe). `signoff run
signoff/torun_ntt.toml --release` on that build, moved on to cc9d1b2 (whose runs/signoff.csv holds
the clean run's figures), gave `SIGNOFF PASS torun_ntt: 29 passed`, the record check included
with 21 of 21 figures as recorded. signoff/pending is empty. The later commits add the
metal-only drill and the records.

**Release 1.2 and 1.1 stay buildable** from release 1.2's commit fd0f71b: `make release_1x`
exports it into build/release_1x, runs its own `make signoff` there with its own scripts, limits
and bench (no lock beside it), and compares both final DEFs with runs/release_1x.txt byte for
byte. Its first clean run gave `SIGNOFF PASS torun_ntt: 27 passed` and `SIGNOFF PASS
torun_ntt-tag: 28 passed` (the lock check has nothing to compare there), both trees' project and
views checks passed, and both DEFs equalled those of the clean `make signoff` of 3da036f.

**Release 1.2** adds the job tag (doc/interface.rst, Job tag) as a metal-only change on release
1.1's base layers: in its commit the RTL, model, vector and bench changes are the patch
eco/job_tag.patch, and eco/job_tag.eco lists the 53 spares used and the 207 connections made. Release 1.2 is commit
fd0f71b, whose layout files are those of 3da036f. `make signoff` on a clean checkout of
3da036f (empty build folder, the lock beside it) gave `SIGNOFF PASS torun_ntt-tag: 29 passed`,
the project's checks 8 of 8 and the views check passed; the frozen check (base layers, pins,
outline, ports, no except) passed with no cell added, removed, moved or resized, and equivalence
with the resynthesized changed RTL passed. `signoff run signoff/torun_ntt_tag.toml --release` (in its commit) on
that build gave `SIGNOFF PASS torun_ntt-tag: 30 passed`, the record check included with every
figure equal to runs/signoff.csv (runs/job_tag.rst). The tag cases pass on the RTL
and on sign-off's netlist simulations.

**Release 1.1** adds 920 spare cells in 46 clusters to the base layers, with the RTL unchanged
(doc/plan.rst, Spare cells). `make signoff` on a clean checkout of 3ef4cbe gave `SIGNOFF PASS
torun_ntt: 28 passed`, the project's checks 8 of 8 and the views check passed
(runs/job_tag.rst). Release 1.1 is commit 8fb3ab5, whose layout files are those of 3ef4cbe:
`signoff run signoff/torun_ntt.toml --release` on that build gave `SIGNOFF PASS torun_ntt: 29
passed`, the record check included with every figure equal to runs/signoff.csv. The clean
`make signoff` of 3da036f rebuilt release 1.1 to the same final DEF, with the same verdict and
the same recorded figures.

**Release 1.0.1** is commit ba924ee, whose layout files are those of b799db4:
`signoff run signoff/torun_ntt.toml --release` on its checkout of the eighth layout gave
`SIGNOFF PASS torun_ntt: 29 passed`, the record check included (runs/final_signoff.rst).

**Release 1.0** was commit c6593d5, whose layout files are those of 53b6e35:
`signoff run signoff/torun_ntt.toml --release` on its checkout of the seventh layout gave
`SIGNOFF PASS torun_ntt: 29 passed`, the record check included.

Each figure below names its run. Release 2.0's come from the clean `make signoff` of 4a83ffe
(runs/fast_grade.rst, section Clean sign-off of 4a83ffe), release 1.2's from the clean `make
signoff` of 3da036f (runs/job_tag.rst). runs/index.rst lists every run.

| Target | Specification | Release 2.0 (667 ps) | Release 1.2 (741 ps) | Run |
|---|---|---|---|---|
| Core clock | 741 ps; the 1.5 GHz grade's goal 667 ps | 667 ps | 741 ps | sign-off goals |
| Setup at SS, function mode | no violation | +1.6 ps | +14.1 ps | sign-off |
| Setup at SS, shift mode | no violation | +551.4 ps | +627.2 ps | sign-off |
| Hold at SS and FF, 8 ps uncertainty | no violation | +11.8 ps (FF), +26.5 ps (SS) | +8.2 ps (FF), +23.1 ps (SS) | sign-off |
| Port budgets and port-register skew | from the mean clock arrival, 5% or 30 ps | 10.6 ps | 31.6 ps | sign-off |
| Core tree skew, all registers at SS | 5% of the period (the grade's target) | 26.2 ps (sign-off), 28.8 ps (project check) | 74.3 ps (sign-off) | sign-off, project check |
| Clock-pin slew | at most 60 ps | 22.6 ps at TT | 23.7 ps at TT | sign-off |
| Static IR drop | within 3% per rail | 1.18% | 1.27% | sign-off |
| 64-point job | at most 29,552 cycles; the grade's 16,200 ns | 23,938 cycles, 15,967 ns | 23,938 cycles, 17,738 ns | sign-off bench, goals |
| 1,024-point job run (table loads included) | none given | 580,269 cycles, 387.0 us | 580,268 cycles, 430.0 us | job1024 bench log |
| Power at TT (workload) and energy per 64-point job | recorded | 204.0 mW, 3,258 nJ | 190.3 mW, 3,376 nJ | sign-off |
| Butterfly latency | at most 60 cycles | 26 cycles | 26 cycles | project check |
| Stage balance | within 50 ps | 20.9 ps spread | 18.8 ps spread | project check |
| SLVT share | at most 32% | 28.4% | 29.4% | project check |
| Loads per broadcast register | at most 48 | at most 28 on a copy's own net | at most 26 on a copy's own net | project check |
| Scan | 16 chains within 10% | 16 chains of 614 to 615, all shift | 16 chains of 598 to 599 | project check |
| Spare cells | at least 1%, every logic cell within 30 um | 840, 1.24% of placed logic cells, 24.8 um | 867 left of 920 | project check |
| Routing, DRC, LVS, equivalence, gate-level simulation | clean | passed | passed | sign-off |
| Mutants | sign-off's bars | 30 of 30, control 18 of 20 | 30 of 30, control 19 of 20 | sign-off |
| Cells | about 80,000 placed (estimate) | 56,415 synthesized, 68,597 placed | 42,726 synthesized, 53,805 placed | sign-off |

Release 2.0's power is 13.7 mW above release 1.2's: the macros' share rose with the clock
(163.7 against 155.6 mW, an estimate from their typical-only views), and the logic has 14,000
more cells, most of them in the prefix adders. Its energy per 64-point job is lower, since the
job takes 10% less time.

Known limits of these figures:

- Setup at SS has 1.6 to 3.2 ps to spare at four clock gate enables of the through-bus's first
  stage, on fab_clk from `point_in_valid`; on clk the worst endpoint has 16.0 ps
  (`u_stream_in.ready`). The core tree's skew over all registers has 4.6 ps to spare. That skew
  moved between 28.8 and 45.9 ps from one 667 ps layout to the next with no change to the tree
  (runs/fast_grade.rst), so a new layout can miss either.
- The scan outputs' function-mode paths have 8.5 ps to spare in the views. They rest on where
  the stitcher ends each chain and on each chain's output buffer; the clean build of 3195ebc had
  `scan_out[2]` at -11.6 ps there (doc/integration.rst).
- Two mutants of release 2.0's draw survive sign-off's mutant check. A reset term of a
  through-bus clock gate is proved to change nothing that the interface specifies, and the
  scheduler's add enable is answered by the scheduler's proofs; both are in `make proofs`,
  which passes on release 2.0's RTL and which sign-off does not read (runs/mutants.rst).
- Every figure that involves the SRAM macros rests on their abstract, typical-only views and is
  an estimate.
- Sign-off's DRC ran its deck on a sample of the die's windows, and does not judge the markers
  in the rules that stock blocks also break.
- Every RTL run of the sign-off bench starts from a random register state, and none from all
  zeros. The simulators draw no two-state `bit` (runs/random_start.rst).
- The project's scan shift simulation is zero-delay; shift timing rests on sign-off's shift mode.
- The metal-only change rules ran on release 2.0's routed database only as a drill, whose change
  is not part of the release (runs/eco_drill.rst). Its whole sign-off passed every check but
  the record check, since the drill has no recorded figures. A second drill, through a spare
  flop, passed its equivalence proof and sign-off's frozen, equiv, slack and routing checks; its
  other checks were not run.

## Using it

The project needs the installed `signoff` command, which is its sign-off, and the synthesis,
layout, simulation and equivalence tools that tools/README.rst names, with
OpenROAD-flow-scripts and its ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout's Python module,
Verilator, Python 3, and SymbiYosys with Yosys's slang frontend, Z3 and Yices.

The test command is

    make test

It runs the reference model's self-test, checks that the committed vectors are current, and
runs the unit benches of the multiplier (D = 16 and D = 8), the final reduction, the butterfly,
the stream units, the through-bus and the wrappers, and the five reset runs of the top-level testbench from a random start.
`make proofs` runs the formal proofs in tests/proofs (about half a minute), each beside a
changed copy of the RTL on which it must fail. The top-level testbench runs in sign-off:

    signoff run signoff/torun_ntt.toml --only lock,design,bench

`make final` builds the layout from synthesis to the GDS in build/flow, a stage at a time.
`make check_floorplan` holds it to the floorplan and scan targets, `make checks` runs the
project's own checks of the targets that sign-off does not measure, `make equivalence` proves
the netlists equal to the RTL, `make views` writes the hand-off views and `make views_check`
compares the timing views with the routed block by port group and port by port (`make
views_ports` runs the port-by-port check alone). `make signoff` builds release 2.0 from
synthesis, runs the whole sign-off with `--record` (which rewrites runs/signoff.csv) and then
the project's checks and the views check. `make release_1x` rebuilds and signs off releases 1.1
and 1.2 from release 1.2's commit in build/release_1x and compares their final DEFs with
runs/release_1x.txt (about two and a half hours). A metal-only change on this release's routed
database uses `make eco_src ECO_PATCH=...`, `make eco_test`, `make eco_synth`, `make eco_final
ECO_PLAN=...` and `make eco_equivalence` (doc/handover.rst). `make picture` and `make
congestion_picture` redraw doc/layout.png and runs/congestion.png. tools/README.rst names the
tools that run each step.

CI (.ci/run) runs the tests, the function checks (lock, design, bench, coverage, mutants), the
layout through the GDS with its floorplan, early, layout and slack checks, and the equivalence
proofs. It leaves the decks, drop, power, clocks, the project's checks and the views to `make
signoff`.

## Documents

- doc/plan.rst: the implementation plan, with its floorplan and clocking.
- doc/interface.rst: ports, packets, every outcome at the ports, resets.
- doc/design_review.rst: the review's failing cases, their fixes and what covers them.
- doc/integration.rst: the hand-off views and notes for chip integration.
- doc/handover.rst: copied registers, stage balance, fanout and latency.
- runs/index.rst: the table of runs and their records.
