# TORUN-NTT

TORUN-NTT is the Groth16 quotient engine of a zero-knowledge prover chip. It takes the
evaluations A, B and C of one proof over the BN254 scalar field on a domain of 64 to 1,024
points, runs three inverse transforms, a coset scaling, three forward transforms and the
pointwise step (A B - C) Z, and streams H back as coset evaluations. It is one flat ASAP7 block,
`torun_ntt`, with a 741 ps core clock, 20 SRAM macros and a 512-bit fabric through-bus on its
own 1 GHz clock.

![Routed layout](doc/layout.png)

The picture shows the eighth routed layout: the SRAM macros in two rows (A, B and C banks,
forward twiddles TF, inverse twiddles TI and the coset table K), the hatched keep-outs of the
facing channels, the through-bus flops of both stages in the middle channels, the stream input
buffers in the rows above the north macros and the through-bus input buffers at the west end of
the band, standard-cell density in grey, and the clock trees above their leaves. No metal is
drawn.

## Targets and results

**Sign-off.** `make signoff` on a clean checkout of commit ff9cbc3, whose layout files are those
of b799db4 (the eighth routed layout), gave `SIGNOFF PASS torun_ntt: 28 passed`, and the
project's own checks passed 7 of 7 (runs/final_signoff.rst). signoff/pending is empty. The same
run ended with `make views_check`, which passed: by port group within 1.2 ps of the routed block, and port by port never
optimistic, at every input and output, both corners, setup and hold (doc/integration.rst). The
RTL is frozen. The changes after the freeze are in its assertion code alone, which waits for a
reset through a qualifier with a start value of its own (runs/random_start.rst). Each figure
below names the run behind it, and runs/index.rst lists every run.

**Release 1.0.1** is commit ba924ee, whose layout files are those of b799db4:
`signoff run signoff/torun_ntt.toml --release` on its checkout of the eighth layout gave
`SIGNOFF PASS torun_ntt: 29 passed`, the record check included with every figure equal to
runs/signoff.csv (runs/final_signoff.rst, section Release). Its figures are those of the table
below. It holds every clock-tree pin to 60 ps, hands off timing views that are never optimistic
at a port, runs the random-start resets in sign-off's bench, and measures every copied register
on the final netlist.

**Release 1.0** was commit c6593d5, whose layout files are those of 53b6e35:
`signoff run signoff/torun_ntt.toml --release` on its checkout of the seventh layout gave
`SIGNOFF PASS torun_ntt: 29 passed`, the record check included.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core and fabric clocks at SS, setup | 741 ps, 1,000 ps | +33.3 ps (function), +631.6 ps (shift) | sign-off, eighth layout |
| Hold at SS and FF, 8 ps uncertainty | no violation | +9.2 ps (FF), +19.7 ps (SS) | sign-off, eighth layout |
| Port budgets and port-register skew | from the mean clock arrival, 5% or 30 ps | 13.4 ps (clk), 5.9 ps (fab_clk) | sign-off, eighth layout |
| Clock-pin slew | at most 60 ps | 23.8 ps at TT (sign-off); 35.9 / 25.7 / 21.2 ps at SS / TT / FF, registers and macros, both modes (project check) | eighth layout |
| Clock-tree slew (every tree pin) | at most 60 ps (the constraints' clock-path limit) | 56.5 / 50.1 / 47.8 ps at SS / TT / FF, both modes | project check, eighth layout |
| Static IR drop | within 3% per rail | 1.28% VDD, 1.20% VSS | sign-off, eighth layout |
| 64-point job | at most 29,552 cycles | 23,938 cycles | testbench workload run, sign-off bench |
| Butterfly latency | at most 60 cycles | 26 cycles | project check, eighth layout |
| Stage balance | within 50 ps | 19.6 ps spread | project check, eighth layout |
| Loads per broadcast register | at most 48 | at most 23 on a copy's own net (every copied register, final netlist) | project check, eighth layout |
| SLVT share | at most 32% | 31.0% | project check, eighth layout |
| Scan | 16 chains within 10% | 16 chains of 586 to 587, all shift | project check, eighth layout |
| Outline | 4:3, 62% starting utilization | 371.456 x 278.592 um (4:3), 61.3% of the synthesized area | floorplan check, eighth layout |
| Routing, DRC, LVS, equivalence | clean | passed | sign-off, eighth layout |
| Port buffers | a buffer at every switching port | passed | sign-off, eighth layout |
| Hand-off timing views | never optimistic at a port | 0 of 6,308 port checks optimistic; pessimism at most 3.1 ps but at `scan_in[8]` (9.7 ps) | views check, eighth layout |
| Power at TT (workload) | none given | 189.8 mW (SRAM share an estimate) | sign-off, eighth layout |
| Cells | about 80,000 placed (estimate) | 41,823 synthesized, 52,721 logic cells placed | sign-off and project check, eighth layout |

Known limits of these figures:

- Every figure that involves the SRAM macros rests on their abstract, typical-only views and is
  an estimate.
- Sign-off's DRC ran its deck on 213 of the die's 1,064 windows, and does not judge the markers
  in the 16 rules that stock blocks also break.
- The timing views are corrected port by port against the routed block, at the port environment
  of the constraints (a `BUFx4` driver, 4 fF and 10 fF loads). A chip that drives the ports
  otherwise sees the writer's own error again, at most 4.4 ps on the stream and through-bus
  ports of this layout (doc/integration.rst).
- The broadcast-load limit is held on each copy's own output net. Behind their buffers the
  scheduler's select copies reach 48 sinks and the multiplier's first-step copy 64
  (doc/handover.rst).
- Every RTL run of the sign-off bench starts from a random register state, and none from all
  zeros. The simulators draw no two-state `bit` (runs/random_start.rst).
- The project's scan shift simulation is zero-delay; shift timing rests on sign-off's shift mode.
- Three mutants survive sign-off's mutant check, in logic that no port shows. `make proofs`
  proves that two of them change no output and holds the third, a clock enable, to the gating
  rule, but sign-off does not read these proofs (runs/mutants.rst).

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
the project's checks and the views check. `make picture` and `make congestion_picture` redraw doc/layout.png and
runs/congestion.png.

## Documents

- doc/plan.rst: the implementation plan, with its floorplan and clocking.
- doc/interface.rst: ports, packets, every outcome at the ports, resets.
- doc/design_review.rst: the review's failing cases, their fixes and what covers them.
- doc/integration.rst: the hand-off views and notes for chip integration.
- doc/handover.rst: copied registers, stage balance, fanout and latency.
- runs/index.rst: the table of runs and their records.
