# TORUN-NTT

TORUN-NTT is the Groth16 quotient engine of a zero-knowledge prover chip. It takes the
evaluations A, B and C of one proof over the BN254 scalar field on a domain of 64 to 1,024
points, runs three inverse transforms, a coset scaling, three forward transforms and the
pointwise step (A B - C) Z, and streams H back as coset evaluations. It is one flat ASAP7 block,
`torun_ntt`, with a 741 ps core clock, 20 SRAM macros and a 512-bit fabric through-bus on its
own 1 GHz clock.

![Routed layout](doc/layout.png)

The picture shows the seventh routed layout: the SRAM macros in two rows (A, B and C banks,
forward twiddles TF, inverse twiddles TI and the coset table K), the hatched keep-outs of the
facing channels, the through-bus flops of both stages in the middle channels, the input buffers
beside their pins at the west ends of the band and under the north row, standard-cell density
in grey, and the clock trees above their leaves. No metal is drawn.

## Targets and results

**Sign-off.** `make signoff` on a clean checkout of commit 53b6e35 (the seventh routed layout)
gave `SIGNOFF PASS torun_ntt: 28 passed`, and the project's own checks passed 7 of 7
(runs/final_signoff.rst). signoff/pending is empty. The hand-off views of the same layout pass
`make views_check`: the timing views agree with the routed block within 3.12 ps in every port
group (doc/integration.rst). The RTL is frozen. The changes after the freeze are in its
assertion code alone, which waits for a reset through a qualifier with a start value of its own
(runs/random_start.rst). Each figure below names the run behind it, and
runs/index.rst lists every run.

**Release 1.0** is commit c6593d5, whose layout files are those of 53b6e35:
`signoff run signoff/torun_ntt.toml --release` on its checkout of the seventh layout gave
`SIGNOFF PASS torun_ntt: 29 passed`, the record check included (runs/final_signoff.rst,
section Release). Its figures are those of the table below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core and fabric clocks at SS, setup | 741 ps, 1,000 ps | +18.8 ps (function), +621.6 ps (shift) | sign-off, seventh layout |
| Hold at SS and FF, 8 ps uncertainty | no violation | +8.2 ps (FF), +23.1 ps (SS) | sign-off, seventh layout |
| Port budgets and port-register skew | from the mean clock arrival, 5% or 30 ps | 7.8 ps (clk), 9.1 ps (fab_clk) | sign-off, seventh layout |
| Clock-pin slew | at most 60 ps | 22.7 ps at TT (sign-off); 35.2 / 25.0 / 20.6 ps at SS / TT / FF, registers and macros, both modes (project check) | seventh layout |
| Static IR drop | within 3% per rail | 1.07% VDD, 1.10% VSS | sign-off, seventh layout |
| 64-point job | at most 29,552 cycles | 23,938 cycles | testbench workload run, sign-off bench |
| Butterfly latency | at most 60 cycles | 26 cycles | project check, seventh layout |
| Stage balance | within 50 ps | 21.0 ps spread | project check, seventh layout |
| Loads per broadcast register | at most 48 | at most 26 | project check, seventh layout |
| SLVT share | at most 32% | 28.9% | project check, seventh layout |
| Scan | 16 chains within 10% | 16 chains of 586 to 587, all shift | project check, seventh layout |
| Outline | 4:3, 62% starting utilization | 371.456 x 278.592 um (4:3), 61.3% of the synthesized area | floorplan check, seventh layout |
| Routing, DRC, LVS, equivalence | clean | passed | sign-off, seventh layout |
| Port buffers | a buffer at every switching port | passed | sign-off, seventh layout |
| Hand-off timing views | agree with the routed block | within 3.12 ps by port group; stream inputs up to 13.7 ps port by port | views check and port report, seventh layout |
| Power at TT (workload) | none given | 189.4 mW (SRAM share an estimate) | sign-off, seventh layout |
| Cells | about 80,000 placed (estimate) | 41,823 synthesized, 52,682 logic cells placed | sign-off and project check, seventh layout |

Known limits of these figures:

- Every figure that involves the SRAM macros rests on their abstract, typical-only views and is
  an estimate.
- Sign-off's DRC ran its deck on 213 of the die's 1,064 windows, and does not judge the markers
  in the 16 rules that stock blocks also break.
- The clock tree's own pins (buffer inputs) reach 73.5 ps at SS. The constraints set no
  clock-path slew limit, so only the clock pins of registers and macros are held to 60 ps.
- The timing views lump each input's port net into its pin capacitance. The stream inputs' pins
  stand over the north macros, so the view reads their hold up to 13.7 ps (SS) and 8.2 ps (FF)
  better than the routed block at single ports; integration keeps that margin
  (doc/integration.rst).
- Every RTL run of the sign-off bench starts from a random register state, and none from all
  zeros. The simulators draw no two-state `bit` (runs/random_start.rst).
- The project's scan shift simulation is zero-delay; shift timing rests on sign-off's shift mode.
- Three mutants survive sign-off's mutant check, in logic that no port shows
  (runs/mutants.rst).

## Using it

The project needs the installed `signoff` command, which is its sign-off, and the synthesis,
layout, simulation and equivalence tools that tools/README.rst names, with
OpenROAD-flow-scripts and its ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout's Python module,
Verilator and Python 3.

The test command is

    make test

It runs the reference model's self-test, checks that the committed vectors are current, and
runs the unit benches of the multiplier (D = 16 and D = 8), the stream units, the through-bus
and the wrappers, and the five reset runs of the top-level testbench from a random start. The top-level testbench runs in sign-off:

    signoff run signoff/torun_ntt.toml --only lock,design,bench

`make final` builds the layout from synthesis to the GDS in build/flow, a stage at a time.
`make check_floorplan` holds it to the floorplan and scan targets, `make checks` runs the
project's own checks of the targets that sign-off does not measure, `make equivalence` proves
the netlists equal to the RTL, `make views` writes the hand-off views and `make views_check`
compares the timing views with the routed block by port group, and `make views_ports`
reports the difference input by input. `make signoff` builds everything from
synthesis, runs the whole sign-off with `--record` (which rewrites runs/signoff.csv) and then
the project's checks. `make picture` and `make congestion_picture` redraw doc/layout.png and
runs/congestion.png.

## Documents

- doc/plan.rst: the implementation plan, with its floorplan and clocking.
- doc/interface.rst: ports, packets, every outcome at the ports, resets.
- doc/design_review.rst: the review's failing cases, their fixes and what covers them.
- doc/integration.rst: the hand-off views and notes for chip integration.
- doc/handover.rst: copied registers, stage balance, fanout and latency.
- runs/index.rst: the table of runs and their records.
