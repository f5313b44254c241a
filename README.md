# TORUN-NTT

TORUN-NTT is the Groth16 quotient engine of a zero-knowledge prover chip. It takes the
evaluations A, B and C of one proof over the BN254 scalar field on a domain of 64 to 1,024
points, runs three inverse transforms, a coset scaling, three forward transforms and the
pointwise step (A B - C) Z, and streams H back as coset evaluations. It is one flat ASAP7 block,
`torun_ntt`, with a 741 ps core clock, 20 SRAM macros and a 512-bit fabric through-bus on its
own 1 GHz clock.

![Routed layout](doc/layout.png)

## Targets and results

**The block is not signed off.** The last whole sign-off run (the fourth routed layout, in
runs/final_signoff.rst) passes 26 checks and fails two, which stand in signoff/pending with their
causes: the clock-pin slew of the through-bus flops at TT, and one input port
(``m_axis_tready``) whose buffer repair folded away. The RTL is frozen.
Each figure names the run behind it; runs/index.rst lists the runs, and the fourth routed layout
is what the flow scripts of this commit build.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core and fabric clocks at SS, setup | 741 ps, 1,000 ps | +14.0 ps, sign-off slack 36 of 36 items | fourth routed layout |
| Hold at SS and FF | no violation | +4.8 ps | fourth routed layout |
| Port budgets and port-register skew | from the mean clock arrival | sign-off sdc and clocks port items passed | fourth routed layout |
| Clock-pin slew at TT | at most 60 ps | 80.4 ps on 126 through-bus flops (open) | fourth routed layout |
| Static IR drop | within 3% per rail | 1.9% VDD, 1.88% VSS | fourth routed layout |
| 64-point job | at most 29,552 cycles | 23,938 cycles | testbench workload run |
| Butterfly latency | at most 60 cycles | 26 cycles | project check |
| Stage balance | within 50 ps | 21.2 ps spread | project check, fourth routed layout |
| Loads per broadcast register | at most 48 | at most 22 | project check, fourth routed layout |
| SLVT share | at most 32% | 27.5% | project check, fourth routed layout |
| Scan | 16 chains within 10% | 16 chains of 564 to 565, all shift | project check, fourth routed layout |
| Starting utilization | 62% | 62.1% | floorplan |
| Routing, DRC, LVS, equivalence | clean | passed | fourth routed layout |
| Port buffers | a buffer at every switching port | one missing on m_axis_tready (open) | fourth routed layout |
| Cells | about 80,000 (estimate) | 41,678 synthesized | fourth routed layout |

## Using it

The project needs the installed `signoff` command, which is its sign-off, and the synthesis,
layout, simulation and equivalence tools that tools/README.rst names, with
OpenROAD-flow-scripts and its ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout's Python module,
Verilator and Python 3.

The test command is

    make test

It runs the reference model's self-test, checks that the committed vectors are current, and
runs the unit benches of the multiplier (D = 16 and D = 8), the stream units, the through-bus
and the wrappers. The top-level testbench runs in sign-off:

    signoff run signoff/torun_ntt.toml --only lock,design,bench

`make final` builds the layout from synthesis to the GDS in build/flow, a stage at a time.
`make check_floorplan` holds it to the floorplan and scan targets, `make checks` runs the
project's own checks of the targets that sign-off does not measure, `make equivalence` proves
the netlists equal to the RTL, and `make views` writes the hand-off views. `make signoff`
does all of it and runs the whole sign-off.

## Documents

- doc/plan.rst: the implementation plan, with its floorplan and clocking.
- doc/interface.rst: ports, packets, every outcome at the ports, resets.
- doc/design_review.rst: the review's failing cases and their fixes.
- doc/integration.rst: the hand-off views and notes for chip integration.
- doc/handover.rst: copied registers, stage balance, fanout and latency.
- runs/index.rst: the table of runs and their records.
