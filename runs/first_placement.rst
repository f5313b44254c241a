First placement
===============

The first placement of the full netlist ran the floorplan, the scan swap, global placement,
chain stitching by location, detailed placement and setup repair at SS.

Before setup repair the worst path was -754 ps. The placer's timing-driven buffering had strung
35 to 70 buffers in a chain on each bit of the bank array's read select, which drives 256
multiplexer inputs. That buffering was turned off (``GPL_KEEP_OVERFLOW = 0``), the netlist
synthesized at high effort (the estimated miss fell from 4.6% to 2.0%), and repair allowed to resize the scan flops
and change their threshold voltage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - clk WNS
     - -754 ps
     - +5.2 ps
   * - fab_clk WNS
     - not recorded
     - +80.3 ps
   * - TNS
     - not recorded
     - 0
   * - Cells (taps aside)
     - 39,864 synthesized
     - 49,073
   * - Utilization
     - 61.2% at the floorplan
     - 63.7%
   * - SLVT share
     - not recorded
     - 25.3%

Worst slack by group after repair:

.. list-table::
   :header-rows: 1

   * - Group
     - Slack (ps)
   * - butterfly difference
     - 5.2
   * - accumulator
     - 9.0
   * - product
     - 9.3
   * - partial product
     - 11.8
   * - low product
     - 12.5
   * - butterfly sum
     - 12.8
   * - quotient loop
     - 24.7
   * - stream out
     - 27.5
   * - macro inputs
     - 49.3
   * - stream in
     - 56.5
   * - bank read
     - 95.7
   * - through-bus
     - 108

The clocks are ideal here, so the tree's skew is still to come. The read select and the
butterfly's three-input difference stage were sent back to the RTL as the next changes. No
clock tree, hold repair, routing, drop or power was run.
