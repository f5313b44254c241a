# TORUN-NTT

TORUN-NTT is the Groth16 quotient engine of a zero-knowledge prover chip. It takes the
evaluations A, B and C of one proof over the BN254 scalar field on a domain of 64 to 1,024
points, runs three inverse transforms, a coset scaling, three forward transforms and the
pointwise step (A B - C) Z, and streams H back as coset evaluations. It is one flat ASAP7 block,
`torun_ntt`, with a 741 ps core clock, 20 SRAM macros and a 512-bit fabric through-bus on its
own 1 GHz clock.

![Placed layout](doc/layout.png)

## Targets and results

Figures are from the runs named in the last column; runs/index.rst lists them. The block is
**not signed off**: the whole sign-off has not been run yet, and the open items stand in
signoff/pending.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 741 ps | placed, ideal clocks: WNS +5.2 ps | first placement |
| Fabric clock at SS | 1,000 ps | placed, ideal clocks: WNS +80.3 ps | first placement |
| 64-point job | at most 29,552 cycles | 23,938 cycles | testbench workload run |
| Butterfly latency | at most 60 cycles | 26 cycles (schedule constant) | elaboration check |
| SLVT share | at most 32% | 25.3% after placement | first placement |
| Starting utilization | 62% | 61.2% at the floorplan | first placement |
| Scan chains | 16, lengths within 10% | 16 chains of 564 to 565 | first placement |
| Cells | about 80,000 (estimate) | 39,864 synthesized, 49,073 placed | trial synthesis |
| Setup and hold after routing, IR drop, DRC, LVS | see the specification | not run yet | |

## Using it

The tools that the project needs are the installed `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools described in tools/README.rst,
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator and Python 3.

The test command is

    make test

It runs the reference model's self-test, checks that the committed vectors are current, and
runs the unit benches of the multiplier (D = 16 and D = 8), the stream units, the through-bus
and the wrappers. The top-level testbench runs in sign-off:

    signoff run signoff/torun_ntt.toml --only lock,design,bench

`make synth`, `make floorplan` and `make place` build the layout through placement in
build/flow, and `make check_floorplan` holds it to the floorplan and scan targets.

## Documents

- doc/plan.rst: the implementation plan, with its floorplan and clocking.
- doc/interface.rst: ports, packets, every outcome at the ports, resets.
- doc/design_review.rst: the review's failing cases and their fixes.
- runs/index.rst: the table of runs and their records.
