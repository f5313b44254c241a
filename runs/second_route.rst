Second routed layout and the first whole sign-off
=================================================

The RTL with the select copies, the split butterfly difference, the Booth low-digit product and
the port inputs off the clock gate enables went through the whole flow again (41,698 synthesized
cells). The flow's final report, with extracted parasitics at SS, gave a worst setup slack of
+13.8 ps and no negative slack, with no router violation.

The project's checks on this layout all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - scan shift
     - 16 of 16 chains
   * - control outputs after reset
     - 0 unknown samples
   * - broadcast loads
     - at most 22 a copy
   * - stage balance
     - 11.2 ps spread (worst 14.1 to 25.2 ps)
   * - butterfly latency
     - 26 cycles
   * - SLVT share
     - 25.1% of 57,092 cells

The first whole sign-off run on this layout passed lock, placement, size, design, grid,
coverage, crossings, bench, parasitics, slack (36 of 36 items), corners, LVS, macros and routing.
It failed on these items:

- structure: ``scan_out[0]`` had drivers that can fight;
- equiv and rtl: ``u_mont_mul.partial_carry[4]`` had another next state than in the synthesized
  netlist;
- electrical: ``s_axis_tvalid`` met logic with no buffer;
- gatesim, power and ir: every run of the bench failed on the final netlist, at its check that
  ``scan_out`` stays 0 in function mode.

The first two have one cause. Synthesis had joined a constant register input
(``partial_carry[4]``, a constant bit of the Booth rows) to the net of the port buffer of
``scan_out[0]``, and the scan stitch took that buffer over for the chain's last flop, so the
register took the chain's data. The stitch now takes over a port buffer only when the port is
its sole load. The repair after global routing had folded the input buffer of ``s_axis_tvalid``
into an AND gate; the port buffers are now held before global routing. The bench's
``scan_out`` check was wrong for a layout netlist, where the scan outputs carry the chain ends,
and it was taken out, with the interface note saying that their value in function mode is not
defined.

The project's own equivalence proof passed on this layout, because it compares outputs with the
registers free and the changed register did not reach an output. Sign-off's register-by-register
comparison found it.
