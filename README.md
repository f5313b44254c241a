# TORUN-NTT

TORUN-NTT is the Groth16 quotient engine of a zero-knowledge prover chip. It takes the
evaluations A, B and C of one proof over the BN254 scalar field on a domain of 64 to 1,024
points, runs three inverse transforms, a coset scaling, three forward transforms and the
pointwise step (A B - C) Z, and streams H back as coset evaluations. It is one flat ASAP7 block,
`torun_ntt`, with a 741 ps core clock, 20 SRAM macros and a 512-bit fabric through-bus on its
own 1 GHz clock.

![Routed layout](doc/layout.png)

The picture shows release 1.2's routed layout: the SRAM macros in two rows (A, B and C banks,
forward twiddles TF, inverse twiddles TI and the coset table K), the hatched keep-outs of the
facing channels, the through-bus flops of both stages in the middle channels, the stream input
buffers in the rows above the north macros, standard-cell density in grey, and the clock trees
above their leaves, which reach the 46 spare clusters on a grid of 37 um (their clock gates are
the dark marks spaced evenly over the band and the strip). No metal is drawn.

## Targets and results

**Release 1.2** adds the job tag (doc/interface.rst, Job tag) as a metal-only change on release
1.1's base layers: the RTL, model, vector and bench changes are the patch eco/job_tag.patch, and
eco/job_tag.eco lists the 53 spares used and the 207 connections made. Release 1.2 is commit
fd0f71b, whose layout files are those of 3da036f. `make signoff` on a clean checkout of
3da036f (empty build folder, the lock beside it) gave `SIGNOFF PASS torun_ntt-tag: 29 passed`,
the project's checks 8 of 8 and the views check passed; the frozen check (base layers, pins,
outline, ports, no except) passed with no cell added, removed, moved or resized, and equivalence
with the resynthesized changed RTL passed. `signoff run signoff/torun_ntt_tag.toml --release` on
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

Each figure below names its run; "1.2" and "1.1" are the two releases in the clean
`make signoff` of 3da036f, and runs/index.rst lists every run.

| Target | Specification | Release 1.2 | Release 1.1 | Run |
|---|---|---|---|---|
| Core and fabric clocks at SS, setup | 741 ps, 1,000 ps | +14.1 ps (function), +627.2 ps (shift) | +21.8 ps (function), +627.2 ps (shift) | sign-off |
| Hold at SS and FF, 8 ps uncertainty | no violation | +8.2 ps (FF), +23.1 ps (SS) | +8.2 ps (FF), +23.1 ps (SS) | sign-off |
| Port budgets and port-register skew | from the mean clock arrival, 5% or 30 ps | 31.6 ps | 32.1 ps | sign-off |
| Clock-pin slew | at most 60 ps | 23.7 ps at TT; 39.0 ps at SS | 23.7 ps at TT (sign-off); 39.0 ps at SS (project check) | sign-off, project check |
| Clock-tree slew (every tree pin) | at most 60 ps | 50.4 / 39.9 / 37.4 ps at SS / TT / FF | 50.4 / 39.9 / 37.4 ps at SS / TT / FF | project check |
| Static IR drop | within 3% per rail | 1.27% | 1.27% | sign-off |
| 64-point job | at most 29,552 cycles | 23,938 cycles | 23,938 cycles | sign-off bench |
| Butterfly latency | at most 60 cycles | 26 cycles | 26 cycles | project check |
| Stage balance | within 50 ps | 18.8 ps spread | 18.9 ps spread | project check |
| Loads per broadcast register | at most 48 | at most 26 on a copy's own net | at most 26 on a copy's own net | project check |
| SLVT share | at most 32% | 29.4% | 29.4% (spares counted) | project check |
| Scan | 16 chains within 10% | 16 chains of 598 to 599, all shift | 16 chains of 598 to 599, all shift | project check |
| Spare cells | at least 1%, every logic cell within 30 um of a cluster | 867 left of 920 | 920, 1.74% of placed logic cells, 24.8 um at most | project check |
| Metal-only change | no cell added, removed, moved or resized | 0, 0, 0, 0 | n/a | sign-off frozen check |
| Routing, DRC, LVS, equivalence | clean | passed (equivalence with the resynthesized changed RTL) | passed | sign-off |
| Hand-off timing views | never optimistic at a port | 0 of 6,308 port checks optimistic | 0 of 6,308 port checks optimistic | views check |
| Power at TT (workload) | none given | 190.3 mW | 190.3 mW (SRAM share an estimate) | sign-off |
| Cells | about 80,000 placed (estimate) | 42,726 synthesized (changed RTL), 53,805 placed | 41,823 synthesized, 53,805 placed | sign-off |

Figures of release 1.1 that moved by more than 2% from release 1.0.1 have their cause in
runs/job_tag.rst: the clock trees reach 46 more clock gates, and the strip's gates and long
trunk wires get split buffers, so the mean clock arrival rose from 239.9 to 280.3 ps, the skew
from 23.4 to 74.5 ps, the port-register skew from 13.4 to 32.1 ps (limit 37 ps) and the clock
power from 4.35 to 4.99 mW. Setup fell from +33.3 to +21.8 ps, within 2% of the period.

Known limits of these figures:

- Release 1.2's worst setup path is 14.1 ps from the limit at SS, through the tag gates' enable,
  which is checked a clock-tree level ahead of the tag flops; 44 spare clock gates and 176 spare
  flops are left for a further change (doc/handover.rst).
- The project's own equivalence proof of release 1.2's netlist pairs the used spare flops with
  the changed RTL's registers by the names that the plan gives them (tools/README.rst).
- Release 1.1's release run is that of commit 8fb3ab5 (layout files of 3ef4cbe); the clean run of
  3da036f rebuilt the same final DEF and was not followed by a second release run of it.
- Every figure that involves the SRAM macros rests on their abstract, typical-only views and is
  an estimate.
- Sign-off's DRC ran its deck on a sample of the die's windows, and does not judge the markers
  in the rules that stock blocks also break.
- The timing views are corrected port by port against the routed block, at the port environment
  of the constraints (a `BUFx4` driver, 4 fF and 10 fF loads). A chip that drives the ports
  otherwise sees the writer's own error again (doc/integration.rst).
- The broadcast-load limit is held on each copy's own output net. Behind their buffers the
  scheduler's select copies reach 48 sinks and the multiplier's first-step copy 64
  (doc/handover.rst).
- Every RTL run of the sign-off bench starts from a random register state, and none from all
  zeros. The simulators draw no two-state `bit` (runs/random_start.rst).
- The project's scan shift simulation is zero-delay; shift timing rests on sign-off's shift mode.
- Release 1.1's draw leaves three mutants and release 1.2's one, in logic that no port shows.
  `make proofs` proves that the two length mutants change no output and holds the clock enable
  to the gating rule, but sign-off does not read these proofs (runs/mutants.rst).
- The project's checks of release 1.2 read its routed database; the broadcast-load check takes
  the copy registers from rtl/, which the job tag leaves as they are.

## Using it

The project needs the installed `signoff` command, which is its sign-off, and the synthesis,
layout, simulation and equivalence tools that tools/README.rst names, with
OpenROAD-flow-scripts and its ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout's Python module,
Verilator, Python 3, and SymbiYosys with Yosys's slang frontend, Z3 and Yices.

The test command is

    make test

It runs the reference model's self-test, checks that the committed vectors are current, and
runs the unit benches of the multiplier (D = 16 and D = 8), the stream units, the through-bus
and the wrappers, and the five reset runs of the top-level testbench from a random start.
`make proofs` runs the formal proofs in tests/proofs (about half a minute), each beside a
changed copy of the RTL on which it must fail. The top-level testbench runs in sign-off:

    signoff run signoff/torun_ntt.toml --only lock,design,bench

`make final` builds the layout from synthesis to the GDS in build/flow, a stage at a time.
`make check_floorplan` holds it to the floorplan and scan targets, `make checks` runs the
project's own checks of the targets that sign-off does not measure, `make equivalence` proves
the netlists equal to the RTL, `make views` writes the hand-off views and `make views_check`
compares the timing views with the routed block by port group and port by port (`make
views_ports` runs the port-by-port check alone). `make signoff` builds everything from
synthesis, runs the whole sign-off with `--record` (which rewrites runs/signoff.csv) and then
the project's checks and the views check, first for release 1.1 and then for release 1.2.
Release 1.2's own steps are `make eco_src` and `make eco_test` (the patched copy in build/eco/src
and its tests), `make eco_synth`, `make eco_final` (the plan check, the metal-only change on
release 1.1's routed database, its final report and GDS) and `make eco_equivalence`; its
sign-off configuration is signoff/torun_ntt_tag.toml. `make picture` and `make congestion_picture` redraw doc/layout.png and
runs/congestion.png.

CI (.ci/run) runs the tests, the function checks and the layout of release 1.1 through the GDS
with its early, layout and slack checks and its equivalence proof, and then release 1.2's
tests, bench, metal-only change and its frozen, equivalence and slack checks. It leaves release
1.2's coverage, mutants, routing, decks, drop, views and the project's checks to `make signoff`.

## Documents

- doc/plan.rst: the implementation plan, with its floorplan and clocking.
- doc/interface.rst: ports, packets, every outcome at the ports, resets.
- doc/design_review.rst: the review's failing cases, their fixes and what covers them.
- doc/integration.rst: the hand-off views and notes for chip integration.
- doc/handover.rst: copied registers, stage balance, fanout and latency.
- runs/index.rst: the table of runs and their records.
