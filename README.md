# TORUN-NTT

TORUN-NTT is the Groth16 quotient engine of a zero-knowledge prover chip. It takes the
evaluations A, B and C of one proof over the BN254 scalar field on a domain of 64 to 1,024
points, runs three inverse transforms, a coset scaling, three forward transforms and the
pointwise step (A B - C) Z, and streams H back as coset evaluations. It is one flat ASAP7 block,
`torun_ntt`, with 20 SRAM macros and a 512-bit fabric through-bus on its own 1 GHz clock. Release
2.2 is the 1.5 GHz grade with each macro's clock gated and the function-mode exceptions between
the clocks narrowed to the scan link, on new base layers; release 2.1 is the same RTL with
exceptions that covered every path between the clocks, release 2.0 is the grade without the
macro gates, and releases 1.0 to 1.2 are the 1.35 GHz grade (741 ps).

![Routed layout](doc/layout.png)

The picture shows release 2.2's layout, drawn from the working build of commit 61c33b8, whose
clean build gave the same final DEF: the SRAM macros in two rows (A, B and C
banks, forward twiddles TF, inverse twiddles TI and the coset table K), the hatched keep-outs of
the facing channels, the through-bus flops of both stages and their 32 clock gates in the middle
channels, the stream input buffers in the rows above the north macros, standard-cell density in
grey, and the clock trees above their leaves, with each macro's clock gate beside its clock pin.
No core tree wire crosses the north row. No metal is drawn.

## Releases

**Release 2.2** (release 2.1's RTL and grade, with the scan link's exceptions narrowed) is commit
f946dfc, whose layout files are those of 61c33b8, and is built by `make signoff` from this
tree. Its RTL is frozen as of commit bab7a5e (release 2.0's RTL with a clock gate in front of each
macro and the gates' enables); a later RTL change names its reason from a report, a review or a
failing test. The function-mode constraints give the scan link's bound and hold exception from
its lockup latch only, so every other path between `clk` and `fab_clk` keeps its setup and hold
checks, and the project check `scan_link` holds them to that (runs/scan_link.rst). Synthesis
reads the constraints and gave another netlist, so the layout was built again from synthesis
with release 2.1's floorplan, scripts and settings. `make signoff` on a clean checkout of 61c33b8
(empty build folder, empty HOME, the lock beside it) gave `SIGNOFF PASS torun_ntt: 28 passed`,
the project's checks passed 10 of 10 and the views check passed (runs/scan_link.rst, section
Clean sign-off). f946dfc adds only runs/signoff.csv from that run's `--record`, and `signoff run
signoff/torun_ntt.toml --release` on that build, moved on to f946dfc, gave `SIGNOFF PASS
torun_ntt: 29 passed`, the record check included with 21 of 21 figures as recorded (62 minutes).
signoff/pending is empty. The later commits add only records and documents.

**Release 2.1** is commit 2047771, whose layout files are those of 08be2fa: `make signoff` on a
clean checkout of 08be2fa gave `SIGNOFF PASS torun_ntt: 28 passed`, and `--release` on 2047771
gave 29 (runs/power_recovery.rst, section Clean sign-off). The flow of `make signoff` on a clean
checkout of bd57218, which holds the same layout files, rebuilt its final DEF byte for byte beside
release 2.2's runs (runs/scan_link.rst). Its function-mode constraints relax every path from
`clk` to `fab_clk`, which in its netlist is the scan link alone. Its metal-only drill
(eco/drill/status_tag_21.eco and eco/drill/torun_ntt_drill_21.toml) names release 2.1's spares
and nets and runs at commit 2047771 (runs/eco_drill.rst, section Release 2.1).

**Release 2.0 stays buildable** from its commit cc9d1b2, whose layout files are those of
4a83ffe: `make release_20` exports it into build/release_20, runs its own `make signoff` there
with its own scripts, limits and bench, and compares its final DEF with runs/release_20.txt.
Its first clean run gave `SIGNOFF PASS torun_ntt: 27 passed` (the lock and record checks have
nothing to compare there), its project and views checks passed, and its final DEF equalled that
of the clean `make signoff` of 4a83ffe, which gave `SIGNOFF PASS torun_ntt: 28 passed` and whose
`--release` run on cc9d1b2 gave `SIGNOFF PASS torun_ntt: 29 passed` (runs/fast_grade.rst,
section Clean sign-off of 4a83ffe).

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

Each figure below names its run. Release 2.2's come from the clean `make signoff` of 61c33b8
(runs/scan_link.rst), release 2.1's from the clean `make signoff` of 08be2fa
(runs/power_recovery.rst). Release 2.0's figures are in runs/fast_grade.rst (section Clean
sign-off of 4a83ffe) and release 1.2's in runs/job_tag.rst. runs/index.rst lists every run.

| Target | Specification | Release 2.2 (667 ps) | Release 2.1 (667 ps) | Run |
|---|---|---|---|---|
| Core clock | 741 ps; the 1.5 GHz grade's goal 667 ps | 667 ps | 667 ps | sign-off goals |
| Setup at SS, function mode | no violation | +20.0 ps | +33.6 ps | sign-off |
| Setup at SS, shift mode | no violation | +512.3 ps | +547.3 ps | sign-off |
| Hold at SS and FF, 8 ps uncertainty | no violation | +11.5 ps (FF), +23.7 ps (SS) | +11.7 ps (FF), +26.5 ps (SS) | sign-off |
| Exceptions between `clk` and `fab_clk` | no blanket false path, each with its reason | the scan link's endpoint only; an added crossing keeps both checks | every path from `clk` to `fab_clk` (the scan link's endpoint in its netlist) | sign-off exceptions, project check |
| Port budgets and port-register skew | from the mean clock arrival, 5% of the period | 16.1 ps (`fab_clk`), 11.6 ps (`clk`) | 9.2 ps | sign-off |
| Core tree skew, all registers at SS | 5% of the period (the grade's target) | 24.8 ps (sign-off), 29.4 ps (project check) | 25.3 ps (sign-off), 28.6 ps (project check) | sign-off, project check |
| Clock-pin slew | at most 60 ps | 22.4 ps at TT, 34.8 ps at SS (project check) | 21.2 ps at TT, 32.6 ps at SS (project check) | sign-off, project check |
| Static IR drop | within 3% per rail | 1.02% | 0.98% | sign-off |
| 64-point job | at most 29,552 cycles; the grade's 16,200 ns | 23,938 cycles, 15,967 ns | 23,938 cycles, 15,967 ns | sign-off bench, goals |
| 1,024-point job run (table loads included) | none given | 580,269 cycles, 387.0 us | 580,269 cycles, 387.0 us | job1024 bench log |
| Power at TT (workload) | the release's goal 135 mW | 124.7 mW | 126.0 mW | sign-off goals |
| Energy per 64-point job | the release's goal 2,160 nJ | 1,992 nJ | 2,011 nJ | sign-off goals |
| Macro clock edges over the workload | none given | 29,072 | 29,072 (1.5% of release 2.0's 1,938,460) | `make macro_activity` |
| Butterfly latency | at most 60 cycles | 26 cycles | 26 cycles | project check |
| Stage balance | within 50 ps | 36.4 ps spread | 43.7 ps spread | project check |
| SLVT share | at most 32% | 29.9% | 29.5% | project check |
| Loads per broadcast register | at most 48 | at most 28 on a copy's own net | at most 31 on a copy's own net | project check |
| Scan | 16 chains within 10% | 16 chains of 608 to 617, all shift | 16 chains of 607 to 617, all shift | project check |
| Spare cells | at least 1%, every logic cell within 30 um | 840, 1.21% of placed logic cells, 24.8 um | 840, 1.21%, 24.9 um | project check |
| Routing, DRC, LVS, equivalence, gate-level simulation | clean | passed | passed | sign-off |
| Mutants | sign-off's bars | 29 of 30, control 18 of 20 | 30 of 30, control 18 of 20 | sign-off |
| Cells | about 80,000 placed (estimate) | 57,277 synthesized, 70,436 placed | 57,405 synthesized, 70,074 placed | sign-off |

Release 2.2's macro clock edges come from `make macro_activity` on the working build of 61c33b8,
the same RTL and bench as release 2.1's. Its setup slack in function mode is 13.6 ps below
release 2.1's; the worst path is a stream input port's (`s_axis_tlast` to the stream input's
ready register), and the difference comes from the new netlist and layout, since the narrowed
exceptions cover the same endpoint as before. The one mutant survivor of the whole draw (mutant
26, a lost header clear of bank C's length) and the two of the control draw are those of release
2.1's RTL run, each answered by a proof of `make proofs` (runs/mutants.rst, section Release 2.1).

Release 2.2 draws 124.7 mW at the workload (release 2.1: 126.0 mW, release 2.0: 204.0 mW). The
saving against release 2.0 is at the macros' clock pins: the macro's Liberty charges its clock
pin 1.345 pJ on every edge whatever its enable, and each macro's clock now has an edge only in
the cycles where it is enabled or in reset. A compiled SRAM whose clock energy follows its enable
would give less from the gates alone. Power by group, before and after the gates, is in
runs/power_recovery.rst (release 2.1).

Known limits of these figures:

- The power figure rests on the macro model, which charges the clock pin on every edge whether or
  not the macro is enabled. A compiled SRAM whose clock energy follows its enable would give less
  from the gates alone. Every figure that involves the SRAM macros rests on their abstract,
  typical-only views and is an estimate.
- Further power recovery was left out: the write bus into the banks (the macros' data and address
  pins are 0.24 mW in all) and the multiplier's registers between jobs (8.1 mW over the whole
  run, the idle share not measured) (runs/power_recovery.rst, section Power).
- The macro gates' enable proof covers the scheduler's side but was not seen to fail there: a
  copy without the twiddle read term ran into the proof's time limit on four of its twenty checks.
  The unit benches and the macro clock runs of `make test` cover that side by simulation.
- A chip enable that is high too often is caught by no test when its gate follows it (one drawn
  mutant of that kind was caught only by an assertion), and sign-off's mutant check counts a
  gate held open as a survivor, since its runs see only the ports; the macro clock runs of
  `make test` catch those (runs/mutants.rst, section Release 2.1).
- The stage slacks spread over 36.4 ps (release 2.1: 43.7 ps), within the 50 ps but wider than
  release 2.0's 20.9 ps, and the cause was not looked into. The shift mode's worst path, the core
  reset input's bound, has +512.3 ps (release 2.1: +547.3 ps, release 2.0: +551.4 ps).
- The core tree's span over all registers (29.4 ps) leaves 4.0 ps; release 2.1's moved between
  27.9 and 35.4 ps across its trials with leaf settings that its record gives, and the release 2.0
  layouts spread over 29.7 to 41.0 ps with the tree unchanged (44.7 ps on the fifth, whose tree
  changed). Release 2.2's tree settings are release 2.1's, and only one layout of it was built.
- Sign-off's DRC ran its deck on 213 of the die's 1,064 windows, and does not judge the markers
  in the rules that stock blocks also break.
- Every RTL run of the sign-off bench starts from a random register state, and none from all
  zeros. The project's scan shift simulation is zero-delay; shift timing rests on sign-off's
  shift mode.
- The metal-only change rules ran on release 2.1's routed database as a drill, whose change is not
  part of a release; sign-off's frozen, equiv, slack and routing checks passed on it and its
  other checks were not run (runs/eco_drill.rst, section Release 2.1). Release 2.2's base layers
  hold their own 840 spares, and no drill was run on them.
- The project check `scan_link` times the link and its probe at SS only; sign-off's slack check
  times both modes at SS, TT and FF.

## Using it

The project needs the installed `signoff` command, which is its sign-off, and the synthesis,
layout, simulation and equivalence tools that tools/README.rst names, with
OpenROAD-flow-scripts and its ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout's Python module,
Verilator, Python 3, and SymbiYosys with Yosys's slang frontend, Z3 and Yices.

The test command is

    make test

It runs the reference model's self-test, checks that the committed vectors are current, and
runs the unit benches of the multiplier (D = 16 and D = 8), the final reduction, the butterfly,
the bank array, the scheduler, the stream units, the through-bus and the wrappers, the five reset
runs of the top-level testbench from a random start, and each run of the top-level testbench
with every macro clock edge checked against its chip enable.
`make proofs` runs the formal proofs in tests/proofs (about a minute), the macro gates' enable
proof among them, each beside a changed copy of the RTL on which it must fail. The top-level testbench runs in sign-off:

    signoff run signoff/torun_ntt.toml --only lock,design,bench

`make final` builds the layout from synthesis to the GDS in build/flow, a stage at a time.
`make check_floorplan` holds it to the floorplan and scan targets, `make checks` runs the
project's own checks of the targets that sign-off does not measure, `make equivalence` proves
the netlists equal to the RTL, `make views` writes the hand-off views and `make views_check`
compares the timing views with the routed block by port group and port by port (`make
views_ports` runs the port-by-port check alone). `make signoff` builds release 2.2 from
synthesis, runs the whole sign-off with `--record` (which rewrites runs/signoff.csv) and then
the project's checks and the views check. `make release_20` rebuilds and signs off release 2.0
from its commit in build/release_20 and compares its final DEF with runs/release_20.txt (about an
hour), and `make release_1x` does the same for releases 1.1 and 1.2 from release 1.2's commit in
build/release_1x with runs/release_1x.txt (about two and a half hours). `make macro_activity`
counts each macro's accesses and clock edges over the power workload, and `make power_groups`
splits the last sign-off's power by group. A metal-only change on this release's routed
database uses `make eco_src ECO_PATCH=...`, `make eco_test`, `make eco_synth`, `make eco_final
ECO_PLAN=...` and `make eco_equivalence` (doc/handover.rst). `make picture` and `make
congestion_picture` redraw doc/layout.png and runs/congestion.png. tools/README.rst names the
tools that run each step.

CI (.ci/run) runs the tests, the function checks (lock, design, bench, coverage, mutants), the
layout through the GDS with its floorplan, early, layout and slack checks, and the equivalence
proofs. It leaves the decks, drop, power, clocks, the project's checks and the views to `make
signoff`, and the formal proofs to `make proofs`. A CI trial of 40958dd on a clean checkout
(empty HOME, the lock beside it) passed in 25.9 minutes and built the same final DEF as the
clean `make signoff` of 61c33b8.

## Documents

- doc/plan.rst: the implementation plan, with its floorplan and clocking.
- doc/interface.rst: ports, packets, every outcome at the ports, resets.
- doc/design_review.rst: the review's failing cases, their fixes and what covers them.
- doc/integration.rst: the hand-off views and notes for chip integration.
- doc/handover.rst: copied registers, stage balance, fanout and latency.
- runs/index.rst: the table of runs and their records.
