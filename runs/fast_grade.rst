The 1.5 GHz grade: first layouts at 667 ps
==========================================

Release 2.0 moves the core clock from 741 to 667 ps on new base layers, with the job tag written
into the RTL. The port budgets stay in ns, so the time inside the block falls by 74 ps on every
stream port, and every arithmetic stage loses the same 74 ps of period. These runs took release
1.2's RTL with the tag folded in through the full flow at 667 ps before any restructuring, to
find which stages, ports and macro inputs fall short, and fixed the causes outside the
multiplier and the adders, which are restructured on their own (section Restructurings).

All figures are setup slack at SS with 5% derates and 25 ps of uncertainty, by
``flow/timing_groups.tcl`` (worst slack by stage, port group, macro input group and register
bank). At placement the clocks are ideal and the wires estimated; on the routed layouts the
clocks are propagated and the parasitics are the flow's extraction. Port budgets count from the
mean clock arrival at the registers. Each layout ran at six threads.

Trial placement
---------------

Synthesis of the folded RTL gave 43,269 cells (9,402 registers). Placement with the scan flops,
clock gates and setup repair:

.. list-table::
   :header-rows: 1

   * - Group
     - Slack (ps)
     - Worst endpoint
   * - 3x multiple
     - -3.3
     - ``u_mont_mul.multiplicand_triple[220]``
   * - Look-ahead
     - -89.9
     - ``u_mont_mul.next_low_product[15]``
   * - Stage P
     - -36.1
     - ``u_mont_mul.partial_sum[174]``
   * - Stage A
     - -27.9
     - ``u_mont_mul.acc_extra``
   * - Quotient loop
     - +28.5
     - ``u_mont_mul.quotient_copy[5][15]``
   * - Final reduction
     - -78.9
     - ``u_mont_mul.product[247]``
   * - Butterfly add
     - -47.1
     - ``u_butterfly.sum_register[213]``
   * - Butterfly subtract
     - -47.9
     - ``u_butterfly.diff_register[175]``
   * - r - b at the operand load
     - -63.1
     - ``u_butterfly.b_raised_register[188]``
   * - Stream in (data, valid, last)
     - +63.9
     - ``s_axis_tvalid``
   * - Stream in ready (output)
     - +116.1
     - ``s_axis_tready``
   * - Stream out (data, valid, last)
     - +50.1
     - ``m_axis_tdata[254]``
   * - Stream out ready (input)
     - -37.6
     - ``m_axis_tready`` to ``u_stream_out.out_word``
   * - Through-bus in
     - +144.7
     - ``point_in_data[13]``
   * - Through-bus out
     - +96.8
     - ``point_out_data[473]``
   * - Macro inputs, worst group
     - +18.9
     - coset table ``wd_in``
   * - Inverse twiddles ``g_twiddle[2]`` and ``[3]``, address
     - +228.4, +247.1
     -

At placement the stages spread over 118 ps, from the quotient loop to the look-ahead's low
product. The macro inputs had room everywhere, the inverse twiddles' address included.

First routed layout
-------------------

The first route of the same RTL, with the through-bus's first stage gated (below) and the new
spare rules (below), gave 43,405 cells and a flow WNS of -36.9 ps (TNS -3,888 ps, 424 endpoints):

.. list-table::
   :header-rows: 1

   * - Group
     - Placed (ps)
     - Routed (ps)
   * - 3x multiple
     - -3.3
     - +0.7
   * - Look-ahead
     - -89.9
     - -14.6
   * - Stage P
     - -36.1
     - -8.5
   * - Stage A
     - -27.9
     - -28.1
   * - Quotient loop
     - +28.5
     - +6.3
   * - Final reduction
     - -78.9
     - -17.7
   * - Butterfly add
     - -47.1
     - -20.0
   * - Butterfly subtract
     - -47.9
     - -18.2
   * - Stream in
     - +63.9
     - +9.4
   * - Stream out
     - +50.1
     - +43.8
   * - Stream out ready
     - -37.6
     - -32.1
   * - Through-bus in
     - +144.7
     - +8.8 (``point_in_valid``, the new gate enables)
   * - Macro inputs, worst group
     - +18.9
     - +36.2 (A bank ``wd_in``)

Setup repair after the tree and after global routing closed most of the arithmetic stages to
within 30 ps, and the stages then spread over 34.4 ps. The worst path was the stream out's ready:

.. code-block:: text

   m_axis_tready (in)          607.8    330 ps input delay from the mean clock arrival
   input70 (BUFx3)             633.1
   OAI21, BUF, OR2x6, INV, BUF 766.9    the load select
   rebuffer81954 (BUFx12f)     796.3    fanout 36
   OA332, INV, AO21            869.5    the 2:1 word select with enable
   out_word[173]/D required    850.4    slack -19.1 (fifo_empty -32.1)

The output word's load select and the FIFO's empty flag were formed after ``m_axis_tready``
arrived, with the FIFO count's add in between. The fix is in the RTL (section Stream out ready).

Stream out ready
----------------

``rtl/stream_out.sv`` now forms both outcomes of a pop from registers, the free count and the
empty flag for a pop and for none, and ``m_axis_tready`` only selects between them. The output
word's load select has a copy for each 32 columns, each from its own copy of ``out_valid`` and
``fifo_empty`` (16 registers), so the port drives eight selects rather than a tree to 256
columns. The port's cycle behaviour is unchanged: the stream out's unit bench and the top-level
bench pass. On the second routed layout the ready's worst path went from -32.1 to +8.8 ps, and
the flow closed setup (WNS 0.00, TNS 0.00) with every arithmetic stage between +1.2 and +8.4 ps
(spread 7.2 ps).

Through-bus first stage
-----------------------

Release 1.0 left the first stage of the through-bus ungated after one gate near the root put the
enable from the west pins about 100 ps short. The stage now has a gate for each 32 bits
(``rtl/point_pipe.sv``), and each gate joins its bits' placement region in the middle channel
(``flow/macro_place.tcl``), so it stands among its flops at the leaves. The enable path from
``point_in_valid`` had +8.8 ps on the first routed layout and +23.3 ps on the second. Its
latency stays two cycles.

Core tree skew
--------------

The project's skew check (``checks/clock_skew.tcl``) reads the late rising arrival at the
clock pin of every flop and latch of ``clk`` at SS and holds their span to 5% of the period. On
release 1.1's routed layout it reads 74.4 ps (sign-off's figure was 74.5 ps) and fails against
its 37.1 ps limit at 741 ps. The latest registers there were the spare flops of the strip above
the north macros.

Spare clusters outside the band, in the strip and in the middle channels, now hold
combinational spares and ties only (``flow/spare_cells.tcl``). The channels' own registers run
on the fabric clock, so a core-clock spare flop there served no change. 16 of the 46 clusters
lost their gate and four flops, which leaves 932 spares. The spare check asks for this, and for
a spare flop within 60 um of every register of the stream units (22.6 um at worst on release
1.1). The long-wire split after the tree now leaves trunk nets alone and splits only leaf nets.

.. list-table::
   :header-rows: 1

   * - Layout
     - Tree builder's skew limit
     - Builder's own estimate (ps)
     - Routed span, all registers (ps)
     - Earliest and latest
   * - Release 1.1 (741 ps)
     - default
     - n/a
     - 74.4
     - spare flops of the strip latest
   * - First at 667 ps
     - default
     - not read
     - 31.9
     - 255.6 (a bank read copy) to 287.5 (a band spare flop)
   * - Second at 667 ps
     - default
     - 22.9
     - 41.0
     - 251.2 (a coset read copy) to 292.2 (``u_stream_in.job_z``)
   * - Third at 667 ps
     - 20 ps
     - 9.1
     - 34.5
     - 276.7 (a band spare flop) to 311.2 (an A bank read copy)

The builder's own estimate is much tighter than the routed span. Its leaf nets were routed
mostly on M2 to M4 (14,100 of 15,900 um), while the trunks ran on M5 to M7. The third layout
added about 20 ps of latency and still missed by 1.1 ps; its flow WNS was -1.6 ps.

Trees and the last port paths
-----------------------------

The next six layouts kept the RTL of the second but for the through-bus's second stage and one
net of the stream out, and changed the clock trees and the repair margin. Each ran the full
flow. The flow's WNS is its own final report; the span is the skew check's.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Flow WNS (ps)
     - Clock-path slew over 60 ps
     - Span (ps)
   * - 4
     - setup repair aimed 10 ps past the limit
     - -9.5
     - 4 fabric leaf buffer inputs, up to 61.0 ps
     - 32.8
   * - 5
     - long tree nets split again on trunks, all but the roots'
     - -30.6
     - 1
     - 44.7
   * - 6
     - trunks split in the fabric tree only
     - -5.7
     - 2, in the tree behind the second stage's single gate (64.2 ps)
     - 33.7
   * - 7
     - the second stage gated by groups of 32 bits, like the first
     - -24.7
     - 1, a fabric leaf buffer input (62.7 ps)
     - 39.9
   * - 8
     - trees built to 40 ps of clock-path slew instead of 46
     - -21.5
     - none
     - 29.7
   * - 9
     - the stream out's chosen word kept as a net of its own
     - 0.0
     - none
     - 35.3

A split on the core tree's trunk made every register behind it later: on the fifth layout the
read copies of the A bank came last at 334 ps, 45 ps after the earliest. The core tree now
splits leaf nets only, and the fabric tree, whose trunk runs up the middle channels, splits all
but its root's net. With one gate for all 512 second-stage flops, the fabric tree ran through
both channels from it; one gate for each 32 bits gives each channel its own. Built to 46 ps,
the trees still came out over 60 ps at a leaf buffer's input on four of the six layouts; built
to 40 ps, none did.

From one layout to the next the span moved by up to 10 ps with no change to the core tree
itself. The gated groups stayed within 287 to 313 ps on the seventh layout, and the registers
fed from the root without a gate, 494 control registers and read copies spread over the band,
spanned 277 to 317 ps alone. Both ends of the span are such registers (``coset_macro_copy`` at
the band's edge, ``y_select_copy`` in the middle), so the span rests on where the tree builder's
clusters of scattered sinks fall. The layout tool's own evening of a routed tree was tried on a
copy of the seventh layout: it undid its core-tree round (hold fell to 1.3 ps, one clock pin
over its slew limit) and left the span at 39.9 ps, so it was not taken into the flow.

Sign-off on the eighth layout
-----------------------------

Sign-off's placement, size, structure, crossings, grid, equiv, macros, parasitics, electrical,
corners, power and ir checks passed on a copy of the eighth layout. Its slack check failed on
33 endpoints of the stream out:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.011623 ns (at least 0), m_axis_tready to
         u_stream_out.out_word[198]$_DFFE_PP_/D; 33 of 24347 endpoints miss, by 0.1442 ns in all

Synthesis had merged the load select into the word select (OA332, INV, AO21), so the select
passed three gates after the eight load copies, and the output word's gated clock came 22 ps
before the mean arrival that the port budget counts from. With the chosen word kept as a net of
its own (``rtl/stream_out.sv``), the ninth layout reads this path at +21.2 ps, and every stage
lies between +12.4 and +30.6 ps (spread 18.2 ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Ninth layout (ps)
   * - 3x multiple
     - +18.7
   * - Look-ahead
     - +16.7
   * - Stage P
     - +12.4
   * - Stage A
     - +12.9
   * - Quotient loop
     - +30.6
   * - Final reduction
     - +16.6
   * - Butterfly add
     - +16.6
   * - Butterfly subtract
     - +18.1
   * - Stream in
     - +20.3
   * - Stream out
     - +77.2
   * - Stream out ready
     - +21.2
   * - Through-bus in
     - +29.8
   * - Through-bus out
     - +89.4

Restructurings
--------------

The ninth layout closed setup with the released arithmetic, but only after setup repair had
worked through misses of up to 104 ps at placement. The arithmetic was restructured until
placed timing at SS stood within about 5% of the period, as the plan asks, with every change
checked by the multiplier's unit benches at D = 16 and D = 8, the new unit benches of the final
reduction and the butterfly, and the locked bench on the RTL. The multiplier's latency, the
butterfly latency and every access phase are unchanged, so the 64-point job still takes 23,938
cycles.

In the multiplier (``rtl/mont_mul.sv``), each change answered a path read at placement:

1. Stage A ended in a 32-input OR for the extra bit. The step sum's low digit is always 0 or
   2^D, so the OR now takes only bits D-1 to 1 of the low carry digit. ``acc_extra`` went from
   -31 ps to +5 ps or better.
2. The look-ahead's low tree and low product started at ``multiplier_word`` (fanout 20) and a
   Booth decode of about 190 ps. Their selects are registered a cycle early, decoded from
   ``operand_y`` at a start.
3. The low product ahead was rows, three full-adder levels and a 16-bit add of about 330 ps.
   It is now registered in carry-save (``next_low_product[0]`` and ``[1]``), and the look-ahead
   word becomes a four-row sum with its constant in the tree's empty columns. This took the
   look-ahead from -104 ps to about 0.
4. The low trees take x from registers of their own, held inverted, and the digit is recoded to
   {-1, 0, 1, 2} so that each row is one AO222 cell, as in stage P.
5. Stage P's worst path started at a digit copy whose inverter drove 34 loads: the digit has 12
   copies instead of 8.
6. The 3x multiple, a 254-bit adder ending in a ripple, is a kept sparse Kogge-Stone tree.

The 256-bit adders (``rtl/prefix_adder.sv``) are Han-Carlson prefix trees of 8 levels with
fanout 2 to 3 a node, their nets kept with alternating polarity so that each join maps to one
AOI21 or OAI21 cell, and the even columns' sums chosen on the carry below. The final reduction
forms the plain and the reduced sum side by side and selects on the reduced tree's carry out,
which has a copy for each group of result columns. The butterfly's add now corrects as
a - (r - b) with the r - b register it already had, so both its stages add two registered words,
and r - b goes through the same tree. Left free, synthesis had folded the trees into chains of
complex gates; worst paths had 15 to 20 cells of them.

.. list-table::
   :header-rows: 1

   * - Group at placement, SS
     - Released RTL (ps)
     - Restructured, tenth layout (multiplier only)
     - Restructured, eleventh layout (both)
   * - 3x multiple
     - -3.3 to -32.7
     - +33.1
     - +20.5
   * - Look-ahead
     - -89.9 to -104.2
     - +4.4
     - -1.6
   * - Stage P
     - -26.8 to -36.1
     - +27.7
     - -9.9
   * - Stage A
     - -27.9 to -31.4
     - +19.7
     - +7.2
   * - Quotient loop
     - +1.2 to +28.5
     - +33.2
     - +21.2
   * - Final reduction
     - -65.5 to -78.9
     - -33.4
     - +22.4
   * - Butterfly add
     - -47.1 to -94.2
     - -34.6
     - +15.1
   * - Butterfly subtract
     - -47.9 to -57.0
     - -18.5
     - +5.3

The released RTL's range is over the trial and two more placements of the same netlist, each
made beside one of the restructurings. Unchanged logic moved by up to 40 ps between netlists, since setup repair at placement
works from the worst endpoint. Synthesis gave 43,269 cells for the released RTL, 44,808 with the
multiplier restructured and 56,435 with both; the SLVT share at synthesis went from 12.3% to
25.9%, within the 32% limit. The prefix trees cost most of the new cells, which the
specification's cell count, an estimate, allows.

Eleventh and twelfth layouts
----------------------------

The eleventh layout, with both restructurings and the core registers held in the band, had a
flow WNS of -22.1 ps at one look-ahead path, where a weak register output and RVT full adders
remained after repair, and 31.2 ps of skew with no clock-path slew violation. Every stage lay
between -22.0 and +18.8 ps routed (spread 40.8 ps).

A repair on the extracted routed block (the routing stage's hook in ``tools/``) took a copy of
that layout from -22.1 to -3.7 ps in 34 s, with hold at +12.2 ps and no new router violation.
In the flow it gave the twelfth layout a WNS of -3.2 ps at one endpoint, no slew, capacitance or
hold violation and no router violation, with the skew unchanged at 31.2 ps.

Clean sign-off of 3195ebc
-------------------------

``make signoff`` ran on a clean checkout of 1b03fb8 with an empty build folder and the lock
beside it, and the checkout was moved on to 3195ebc, which changes only the broadcast-load
check, before make reached the project's checks. The flow at eight threads gave the same
layout figures as the twelfth layout at six (flow WNS -3.2 ps, skew 31.2 ps). Sign-off took 64
minutes:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.005155 ns (at least 0), s_axis_tvalid to
         u_stream_in.u_cg_input.u_icg/ENA; 1 of 24935 endpoints miss, by 0.005155 ns in all
   PASS  clocks       16 of 16 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF FAIL torun_ntt (not signed off): 27 passed; failed: slack; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, placement, structure, design, grid, crossings, coverage,
macros, bench, electrical, parasitics, corners, lvs, rtl, equiv, power, ir, routing, exceptions,
constrained, sdc, gatesim, drc and mutants. The goals of the grade passed: period 0.667 ns and
a 64-point job in 15,967 ns (at most 16,200). Since make stopped at the failed sign-off, the
project's checks and the views check ran in the same tree afterwards (section Project checks of
the clean run).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 2.0, 3195ebc
     - Release 1.2, 3da036f
   * - Setup, function mode at SS
     - -5.2 ps
     - +14.1 ps
   * - Hold at FF and SS
     - +12.0 and +25.1 ps
     - +8.2 and +23.1 ps
   * - Clock skew, port-register skew
     - 26.5 ps, 15.2 ps
     - 74.3 ps, 31.6 ps
   * - Mean clock arrival on clk at SS
     - 281.3 ps
     - 280.3 ps
   * - Static IR drop
     - 1.06%
     - 1.27%
   * - Power at the workload (TT)
     - 203.2 mW (macros 163.7, clock 6.0, leakage 2.8)
     - 190.3 mW (macros 155.6, clock 5.0, leakage 2.8)
   * - 64-point job, energy
     - 23,938 cycles, 15,967 ns, 3,245 nJ
     - 23,938 cycles, 17,738 ns, 3,376 nJ
   * - Cells synthesized, placed
     - 56,415, 69,255
     - 42,726, 53,805
   * - Utilization
     - 65.6%
     - 64.2%

Power rose by 12.9 mW: the macros' estimate follows the clock, and the logic has 14,000 more
cells, most of them in the prefix adders. Hold at FF is 3.8 ps better than release 1.2's. The
port-register skew halved, since no core register stands above the north row.

The failing path
----------------

The stream input's clock gate takes ``s_axis_tvalid`` and ``ready`` on its enable. The gate's
clock comes at the leaves, but its own setup is 58 to 62 ps at SS in RVT (63.7 ps at the
path's slew), so the 312 ps inside the block fell 5.2 ps short. Its SLVT cell of the same
function has 35 to 38 ps. The cell is swapped after global placement (``flow/place_post.tcl``),
and the RTL keeps the wrapper's RVT cell, so the synthesized netlist and every simulation stay
as they were. The thirteenth layout (commit 4291113) has a flow WNS of 0.0 ps and 28.8 ps of
skew, and sign-off's slack and equiv checks on a copy of it passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.667 setup_slack_ns=0.001553 hold_slack_ns=0.011776

The project's equivalence proofs of its synthesized and layout netlists passed too. A CI trial
of 4291113 (.ci/run on a clean checkout with an empty HOME) passed its function, floorplan,
early, grid, macros, slack and routing checks. Its whole sign-off is the next section but two
(Clean sign-off of 4a83ffe).

Project checks of the clean run
-------------------------------

``make checks`` in the clean run's tree (3195ebc) passed 9 of 9:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - scan_shift
     - 16 of 16 chains of 614 to 615 flops shift, on the synthesized and the layout netlist
   * - reset_outputs
     - 0 unknown control outputs after reset
   * - broadcast_loads
     - at most 28 loads on a copy's own net, 56 sinks behind its buffers
   * - stage_slack
     - +3.7 ps (butterfly subtract) to +18.7 ps (quotient loop), spread 15.0 ps
   * - butterfly_latency
     - 26 cycles
   * - slvt_share
     - 27.0%
   * - clock_slew
     - 36.2 ps at a clock pin, 47.0 ps at a tree pin, at SS
   * - clock_skew
     - 31.2 ps over 8,806 core registers (282.2 to 313.4 ps)
   * - spare_cells
     - 840 spares, 1.23% of 68,323 placed logic cells, 25.0 um reach, stream registers within
       22.9 um of a spare flop

Views check of the clean run
----------------------------

``make views_check`` in the same tree wrote the views at 667 ps and failed its port-by-port
part:

.. code-block:: text

   ss scan_out[2] setup: the view's slack is -11.615 ps
   ss scan_out[5] setup: the view's slack is -3.145 ps
   ss s_axis_tvalid setup: the view's slack is -3.860 ps
   VIEWS PORTS FAIL: 3 of 6308 port checks are optimistic by more than 0.05 ps or negative in the view

No port check was optimistic; the three are negative in the view. ``s_axis_tvalid`` is the
stream input gate's path, which sign-off also reported. The scan outputs are timed in function
mode with a 300 ps budget, so that no path stays unconstrained, and the routed block itself
reads ``scan_out[2]`` at -11.0 ps there with the flow's extraction, while sign-off's slack
check, which passed every other endpoint, reports no miss at either scan output. At 667 ps the
last flop of a chain has 342 ps to reach its pin on the south edge, and on the clean run's
layout the output buffer of chain 2 (``BUFx2``, RVT) drove the long wire to its pin.

``make views_check`` on the thirteenth layout passed every part:

.. code-block:: text

   VIEWS PORTS PASS: 6308 port checks, none optimistic by more than 0.05 ps, none negative in the view
   VIEWS LEF PASS: outline 371.456 x 278.592 um, 1582 signal pins and VDD, VSS as placed
   VIEWS SDC PASS: each mode's resolved constraints time every port group as sign-off's at SS and FF
   VIEWS TIMING PASS: 22 group checks within 5.0 ps of the routed block

Its worst slacks in the views at SS are +8.5 ps on the scan outputs (``scan_out[4]``), +9.4 ps
on the through-bus inputs (``point_in_valid``) and +14.4 ps on the stream inputs. The scan
outputs' function-mode paths still rest on where the stitcher ends each chain and on a weak
output buffer, with 8.5 ps to spare.

Clean sign-off of 4a83ffe (release 2.0)
---------------------------------------

``make signoff`` ran on a clean checkout of 4a83ffe with an empty build folder, an empty HOME and
the lock beside it. The commit has the thirteenth layout's flow and constraints; since 4291113
only the project's scan shift check, the stream_in proofs and the records changed. The flow at
eight threads rebuilt the thirteenth layout exactly: its final DEF has the same sha256 as the
main build's (9aace591...). The whole run took 83 minutes, sign-off 64 of them:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 464 s
   PASS  clocks       16 of 16 items passed, 3796 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS torun_ntt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 2.0, 4a83ffe
     - 3195ebc
     - Release 1.2, 3da036f
   * - Setup at SS, function and shift mode
     - +1.6 ps, +551.4 ps
     - -5.2 ps, +554.3 ps
     - +14.1 ps, +627.2 ps
   * - Hold at FF and SS
     - +11.8 and +26.5 ps
     - +12.0 and +25.1 ps
     - +8.2 and +23.1 ps
   * - Clock skew, port-register skew
     - 26.2 ps, 10.6 ps
     - 26.5 ps, 15.2 ps
     - 74.3 ps, 31.6 ps
   * - Mean clock arrival on clk at SS, clock-pin slew at TT
     - 284.4 ps, 22.6 ps
     - 281.3 ps, 22.0 ps
     - 280.3 ps, 23.7 ps
   * - Static IR drop
     - 1.18%
     - 1.06%
     - 1.27%
   * - Power at the workload (TT)
     - 204.0 mW (macros 163.7, clock 6.1, leakage 2.9)
     - 203.2 mW
     - 190.3 mW
   * - 64-point job, energy
     - 23,938 cycles, 15,967 ns, 3,258 nJ
     - 23,938 cycles, 15,967 ns, 3,245 nJ
     - 23,938 cycles, 17,738 ns, 3,376 nJ
   * - Cells synthesized, placed; utilization
     - 56,415, 68,597; 65.6%
     - 56,415, 69,255; 65.6%
     - 42,726, 53,805; 64.2%

The figures that are worse than release 1.2's have these causes. Power rose by 13.7 mW: the
macros' estimate follows the clock (163.7 against 155.6 mW), and the logic has 14,000 more cells,
most of them in the prefix adders; the energy per 64-point job is 3.5% lower, since the job
takes 10% less time. The mean clock arrival is 4.1 ps later, with the tree built to a tighter
slew and every core register in the band. Hold, static drop and port-register skew are better
than release 1.2's.

``make checks`` in the same tree passed 9 of 9:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - scan_shift
     - 16 of 16 chains of 614 to 615 flops shift on the layout netlist, with the SLVT stream input
       gate modelled
   * - reset_outputs
     - 0 unknown control outputs after reset
   * - broadcast_loads
     - at most 28 loads on a copy's own net, 56 sinks behind its buffers, 571 copy flops
   * - stage_slack
     - +13.1 ps (butterfly add) to +34.0 ps (quotient loop), spread 20.9 ps
   * - butterfly_latency
     - 26 cycles
   * - slvt_share
     - 28.4% of 68,597 logic cells
   * - clock_slew
     - 35.5 ps at a clock pin, 44.7 ps at a tree pin, at SS
   * - clock_skew
     - 28.8 ps over all core registers (limit 33.4 ps)
   * - spare_cells
     - 840 spares, 1.24% of 67,665 placed logic cells, 24.8 um reach, stream registers within
       23.0 um of a spare flop

``make views_check`` passed every part:

.. code-block:: text

   VIEWS PORTS PASS: 6308 port checks, none optimistic by more than 0.05 ps, none negative in the view
   VIEWS LEF PASS: outline 371.456 x 278.592 um, 1582 signal pins and VDD, VSS as placed
   VIEWS SDC PASS: each mode's resolved constraints time every port group as sign-off's at SS and FF
   VIEWS TIMING PASS: 22 group checks within 5.0 ps of the routed block

The views' worst setup slacks at SS are +8.5 ps on the scan ports, +9.4 ps on the through-bus
inputs, +14.4 ps on the stream inputs and +27.8 ps on the stream outputs.

Release run
-----------

``signoff run signoff/torun_ntt.toml --release -j 8`` ran on the same checkout and build, moved
on to cc9d1b2, whose runs/signoff.csv holds the figures that the clean run's ``--record`` wrote.
It took 65 minutes:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS torun_ntt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 2.0 is commit cc9d1b2, whose layout files are those of 4a83ffe.

Margins
-------

The worst setup endpoints at SS in function mode, from the clean run's timing table
(``make worst_endpoints``):

.. code-block:: text

   clk          16.0 ps  u_stream_in.ready$_DFF_P_/D
   clk          16.3 ps  u_stream_in.in_data[7]$_DFF_P_/D
   clk          21.3 ps  u_mont_mul.acc_sum[227]$_DFF_P_/D
   fab_clk       1.6 ps  u_point_pipe.g_stage1[8].u_cg_stage1.u_icg/ENA
   fab_clk       2.0 ps  u_point_pipe.g_stage1[13].u_cg_stage1.u_icg/ENA
   fab_clk       3.2 ps  u_point_pipe.g_stage1[9].u_cg_stage1.u_icg/ENA

The stream input's gate, which the SLVT cell took from -5.2 ps, is no longer among them. The
through-bus's first-stage gates take ``point_in_valid`` within its 500 ps budget, and setup has
1.6 ps to spare there, with the core tree's skew 4.6 ps under its limit. Neither margin was
widened, since each further layout moves both by more than that (section Trees and the last
port paths).
