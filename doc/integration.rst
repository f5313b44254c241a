TORUN-NTT integration notes
===========================

TORUN-NTT is one flat ASAP7 block, ``torun_ntt``, of 369.36 x 278.02 um with 20 SRAM macros. The
chip places 48 of them. These notes give what the chip team needs to place, supply and time the
block, and how the hand-off views are made from the final layout.

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the final layout in
``build/flow/results/asap7/torun_ntt/base/``. It does not run the flow, so ``make final`` must
come first.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - File
     - View
     - How it is made
   * - ``torun_ntt.gds``
     - layout
     - copy of the final GDS
   * - ``torun_ntt.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - ``torun_ntt_ss.lib``
     - timing at SS, 0.63 V, 100 C
     - ``write_timing_model`` with the SS libraries
   * - ``torun_ntt_tt.lib``
     - timing at TT, 0.70 V, 25 C
     - ``write_timing_model`` with the TT libraries
   * - ``torun_ntt_ff.lib``
     - timing at FF, 0.77 V, 0 C
     - ``write_timing_model`` with the FF libraries
   * - ``torun_ntt.v``
     - netlist
     - copy of the final netlist, with the scan chains stitched
   * - ``torun_ntt.spef``
     - parasitics
     - copy of the final extraction
   * - ``torun_ntt.sdc``
     - function-mode constraints
     - copy of ``constraints/func.sdc``

``flow/write_views.tcl`` writes each timing view in a session of its own, with only that
corner's libraries loaded, because with several corners in one session the fast view takes the
slow corner's clock-to-output. Each session reads the final database, the SPEF and a run-time
copy of the function-mode constraints without ``set_driving_cell`` (``build/views/work/``), so
that no arc carries the delay of a driver outside the block. The slow corner's session also
writes the abstract. The logs stand in ``build/views/work/``.

Some properties of the views must be kept in mind:

- The abstract blocks M1 to M9 and the threshold implant layers over the whole outline, pins
  included, so nothing of the chip can be routed across the block.
- The SRAM macro has a typical view only. Its own delays get 10% either way at every corner, so
  every arc through a macro is an estimate.
- The setup and hold checks of the timing views include the 5% OCV derate of the constraints.
  The clock-to-output arcs do not.
- The timing views leave out the bound and the hold exception on the scan path from ``clk`` to
  ``fab_clk``. That path lies inside the block and touches no port, so no arc of the views
  depends on it.
- The views carry the clock insertion delay of both clocks (``max_clock_tree_path`` and
  ``min_clock_tree_path``), which the chip's clock tree must balance against.
- The Liberty area is the cell area. The outline is the one in the abstract.
- The constraints are in ps and fF. They source the sign-off command's port-budget helper, which
  refers the port delays to the mean clock arrival of the block's registers once
  ``::clock_tree_built`` is 1.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Function mode
     - Shift mode
     - Registers
   * - ``clk``
     - 741 ps (1.35 GHz)
     - 4 ns
     - everything but the through-bus
   * - ``fab_clk``
     - 1,000 ps (1.0 GHz)
     - 4 ns
     - the two through-bus stages

The two clocks are asynchronous, and no signal crosses between them in function mode. In shift
mode one test clock drives both ports. ``scan_en`` and ``test_mode`` must be held at 0 in
function mode.

Resets
------

Both resets are active low and asynchronous at the pin, and each goes through a two-flop
synchronizer in its own domain. The clock must run while the pin is low, because the registers
behind it take a synchronous reset.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the core. The through-bus runs on
   * - ``fab_rst_n``
     - 4 ``fab_clk`` cycles
     - the two valid stages of the through-bus. The core runs on

A shorter pulse can be missed by the synchronizer and is not allowed. The west neighbour must
hold ``point_in_valid`` low at every ``fab_clk`` edge from the first edge that sees
``fab_rst_n`` low up to and including the third edge after it rises. The interface note,
section Resets, gives the full rules.

Through-bus
-----------

The chip's 512-bit point stream and its valid cross the block from west to east on ``fab_clk``.
The block holds its two register stages, so a point captured at edge k is captured by the east
neighbour at edge k + 2. The latency is exactly two cycles, and a point can be sent every cycle.
The input and output budgets are 500 ps each on ``fab_clk``. Bit i of ``point_out_data`` leaves
at the height of bit i of ``point_in_data``, so the chip can abut the neighbours or join them by
straight M6 wires.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Layer
     - Pins
   * - north
     - M5
     - ``s_axis_*``, ``clk``, ``rst_n`` and ``m_axis_*``, in the DMA neighbour's order (interface
       note, section Pin order)
   * - west
     - M6
     - ``point_in_data[0]`` to ``[511]`` and ``point_in_valid``, valid northmost, then bits 0 to
       255 and 256 to 511 from north to south at a pitch of 0.128 um
   * - west
     - M4
     - ``fab_clk`` and ``fab_rst_n``, between the two bus halves
   * - east
     - M6
     - ``point_out_data[0]`` to ``[511]`` and ``point_out_valid``, at the heights of their west
       twins
   * - south
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]``

Supplies
--------

``VDD`` and ``VSS`` are the straps of the block's mesh on M8 (west to east) and M9 (south to
north), 1.6 um wide at a pitch of 21.6 um for each net. The chip's grid joins them there.
Signal routing inside the block uses M1 to M7 only.

The block's share of the static drop is 3% of 0.63 V (18.9 mV) on each rail, with an ideal
supply assumed at these pins, and the chip's own drop comes on top of it. The analysis takes
4 mW for each of the 20 SRAM macros, 80 mW a block, which the chip's power plan must assume too
until the macro has a real power view.

Open items
----------

The block is not signed off. The whole sign-off has not been run yet, and setup and hold after
routing, static IR drop, DRC and LVS have no result. The open items stand in
``signoff/pending``. The views are only as good as the final layout that they come from. The
layout that was on hand when the target was first built came from an older netlist, and its SS
view gives ``clk`` a minimum period of 780 ps against 741 ps, so views for the chip must be
built again from a final layout that passes sign-off. No abstract or timing view has been read
back into a chip-level design yet.
