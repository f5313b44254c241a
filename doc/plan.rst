TORUN-NTT implementation plan
=============================

TORUN-NTT computes the Groth16 quotient H of one proof over the BN254 scalar field. It is one
flat ASAP7 block, ``torun_ntt``, closed at 741 ps at the slow corner (SS, 0.63 V, 100 C) up to
release 1.2 and built for 667 ps (the 1.5 GHz grade) from release 2.0, with 20
``fakeram7_256x256`` macros. The specification estimates about 80,000 placed cells; release 1.2
synthesizes to about 42,000 and release 2.0, with its prefix adders, to about 56,000 (see
Floorplan and Stage budget at 667 ps). The chip carries 48 copies. The
ports, packets and every outcome seen at the ports are specified in *TORUN-NTT interface*. This
note gives the architecture, the floorplan and the clocking, and derives the main sizes and
margins.

Job
---

A job of n = 2^k points (k = 6 to 10) runs these passes in place on the banks:

#. Three inverse transforms, decimation in frequency, natural order in and bit-reversed order
   out, with inverse twiddles and no 1/n scaling.
#. Coset scaling. The coefficient at bit-reversed address a is multiplied by K[bitrev(a)], where
   K[j] = g^j / n folds in the 1/n.
#. Three forward transforms onto the coset, decimation in time, bit-reversed order in and
   natural order out.
#. Pointwise, A[i] = (A[i] B[i] - C[i]) Z, where Z is the inverse vanishing constant from the
   job packet.
#. Unload of A, which now holds H, in natural order.

A job needs 3 n log2 n + 5 n products, which is 1,472 at n = 64. The only multiplier delivers
one product every 256/D cycles (a slot), so the bound of 1,472 x 256/D + 6,000 cycles for a
64-point job leaves 6,000 cycles for loading, unloading and every pipeline drain. At D = 16 the
bound is 29,552 cycles.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Stream in
     - ``stream_in``
     - AXI4-Stream slave, packet parser, job registers and load checks
   * - Stream out
     - ``stream_out``
     - AXI4-Stream master with a four-word buffer, status words
   * - Bank array
     - ``bank_array``
     - 20 SRAM wrappers, address and data multiplexers, read registers
   * - Pass scheduler
     - ``pass_scheduler``
     - Passes, stages, addresses, fixed-latency write-back, unload
   * - Montgomery multiplier
     - ``mont_mul``
     - Digit-serial product, one every 256/D cycles
   * - Butterfly unit
     - ``butterfly``
     - Modular add, subtract and correction
   * - Through-bus
     - ``point_pipe``
     - Two fabric-clock register stages
   * - Wrappers
     - ``sram_256x256``, ``clock_gate``, ``reset_sync``
     - Macro, ICG cell and reset synchronizer

``torun_pkg`` holds the digit width ``DIGIT_BITS``, the modulus, the packet constants, the
multiplier latency and every schedule offset.

Montgomery multiplier
---------------------

The multiplier works in radix 2^D with 256/D steps a product. Because r = 1 (mod 2^28), the
Montgomery constant -r^-1 mod 2^D is 2^D - 1 for every D up to 28, and the quotient digit is
the negated low digit of t = acc + X y_i, with no multiplication. With r - 1 = 2^28 m, adding
q r cancels the low digit exactly, so a step is

   acc' = (t >> D) + [t mod 2^D != 0] + q m 2^(28-D).

- Stage P forms X y_i from the multiplicand register and the digit register and compresses it
  to carry-save form.
- A D x D low-half multiplier registers the low digit of X y_(i+1) one step ahead, so the
  quotient look-ahead starts from registers only.
- Stage A adds the partial product, the accumulator and q m in carry-save form. The accumulator
  never leaves carry-save form inside a product.
- The quotient and stage A are the two one-cycle loops of the block. Extra stages do not shorten
  them.
- After the last step, one stage forms S + C and S + C - r in parallel and selects on the borrow.
  Inputs below r and 4r < R keep the raw result below 2r, so the result is fully reduced.
- The digit and quotient registers are copied so that no copy drives more than 48 loads. The
  copies are explicit registers in the RTL and are kept through synthesis.

At the ports of ``mont_mul``, ``start`` is a one-cycle pulse, and the edge that takes it takes
both operands; ``done`` is high for one cycle and is seen at the edge 256/D + 4 after the one
that takes ``start``, with ``product`` valid from the cycle in which ``done`` rises until the next
result; a start may follow every 256/D cycles; ``rst`` is synchronous and active high.

Schedule
--------

The scheduler has no scoreboard. It issues one product a slot and writes results back at fixed
offsets from the issue cycle. Every offset is derived in ``torun_pkg`` from the butterfly latency
``BFLY_LATENCY`` and the slot length.

- Forward butterfly (u, v) to (u + w v, u - w v). The operands v and w are read at issue, and u
  is read late, when w v is due, so no 256-bit delay line is needed.
- Inverse butterfly (u, v) to (u + v, (u - v) w). The sum is written early and the product
  later.
- All accesses of one single-port macro fall on distinct phases of the slot. An elaboration-time
  check proves this for every pass at D = 16 and D = 8, and a run-time assertion allows one
  access per macro per cycle.
- A transform stage starts after the last write of the stage before.

The butterfly latency must not exceed 3 x 256/D + 12 cycles, which is 60 at D = 16.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Bank
     - Macros
     - Contents
     - Address of entry i
   * - A, B, C
     - 4 each
     - Evaluations, coefficients, and H over A
     - macro i[9:8], row i[7:0]
   * - Forward twiddles
     - 2
     - w^i for i < 512, w of order 1,024
     - macro i[8], row i[7:0]
   * - Inverse twiddles
     - 2
     - w^-i for i < 512
     - macro i[8], row i[7:0]
   * - Coset
     - 4
     - g^j / n for j < n
     - macro j[9:8], row j[7:0]

A transform of size n reads the twiddle table at a stride of 1,024/n. The kit's behavioural model
of the macro ORs a write into the old word, so the project's simulations use a model of its own
with a plain write.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Registers
   * - ``clk``
     - 667 ps (741 ps up to release 1.2)
     - 4 ns
     - everything but the through-bus
   * - ``fab_clk``
     - 1,000 ps
     - 4 ns
     - the two through-bus stages

No signal crosses between the two clocks in function mode, and the constraints declare them
asynchronous there. The one path between them is scan chain 14's link from its lockup latch;
from release 2.2 the function-mode constraints bound that path alone to one fabric period with
no hold check, and time every other path between the clocks. In shift mode one test clock source drives both clock ports, so the shift
constraints time the two clocks as synchronous and any lockup path between them is timed at both
corners.

Each reset pin enters a two-flop ``reset_sync`` in its own domain, which asserts and releases its
output on clock edges. All other registers take a synchronous reset from that output, because no
ASAP7 scan flop has an asynchronous reset. Only control registers are reset. The handshake
outputs ``s_axis_tready``, ``m_axis_tvalid`` and ``point_out_valid`` are gated by the
synchronizer output register, so they change only on a clock edge. ``clock_gate`` enables its
clock while its reset is asserted, so a gated register is reset even when its own enable is low.

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (``scan_en`` = 1,
``test_mode`` = 1, both clocks at 250 MHz). ``test_mode`` holds the synchronized resets released.

DFT and clock gating
--------------------

There are sixteen scan chains with lengths within 10% of one another. The netlist has 8,364 core
and 1,026 fabric flops (the four synchronizer flops stay off the chains). Two fabric chains of
513 next to fourteen core chains of 598 would differ by 16%, so chain 14 runs through core
flops and then fabric flops, joined by one lockup latch, and all sixteen chains hold 586 or 587
flops. The lockup latch (``DLLx1``) is clocked by the core flop's clock and is transparent
while it is low, so it holds the core bit over the fabric flop's capture edge. In function mode
``scan_en`` = 0 is a constant, and the chain's core-to-fabric path carries no data. Flops are
swapped to ``SDFH`` cells after the floorplan and stitched after global placement, both as
scripted stages. The stitch takes the flops clock gate by clock gate and, under each gate, by
location, because a link between flops under different gates needs hold buffers. ``SDFH`` has only an inverted output, so each chain
inverts and the shift simulation expects it. The ``reset_sync`` flops stay off the chains.

Clock gates are ICG cells behind ``clock_gate``, with the test enable tied to ``scan_en``, on
every register group with an enable: operand and digit registers, bank read registers, stream
buffers and the through-bus data stages.

From release 2.1 each of the 20 macros has a gate of its own in front of its clock pin, and keeps
its chip enable. The macro's Liberty charges its clock pin 1.345 pJ on every edge, enabled or not,
and each macro is enabled in about 1.5% of the workload's cycles. The gate's enable
(``gate_enable``) is a register set at the edge before the access, from the stream input's
next-cycle load and the scheduler's next-cycle requests, the same terms that form the chip enable
a cycle later. Formed in the cycle of the access, as the chip enable is, it would have cost the
gate's own setup (63 to 68 ps at SS for the strong gates) and the gate's delay ahead of the macro.
``make proofs`` proves over the stream input, the scheduler and the bank array together that no
chip enable is ever high behind a closed gate.

A gate opens only in the cycles in which its group loads, and in every cycle of a reset. The
sum and difference registers of the butterfly unit take one clock a slot, in the cycle after
the slot's add event, so ``add_run`` is high in at most one of any 256/D consecutive cycles.
Their words are used one or two cycles after the add, before either add operand is loaded
again, so a gate held open here would change the power and nothing at the ports. The
testbench sees only the ports and cannot check this rule. ``make proofs`` proves both facts on
the pass scheduler for every input sequence after a reset (Mutant runs, section Fourth run).

Clock trees
-----------

Both register trees are built by the flow's tree builder with leaves of at most 24 sinks and
20 um, held to 25 ps of slew from release 2.1 (30 ps before), and clock wires priced at M5's
resistance. The through-bus flops are held in the middle
channels by placement regions, which are removed before the tree is built, so that their leaf
buffers can stand among them. The 20 macros are taken off the register tree and hung on a branch
of their own that leaves the ``clk`` port ahead of the register tree's root, because their input
hold of 50 ps needs their clock no later than the registers'. Each macro's leaf in the cell row
beside its clock pin was a buffer up to release 2.0 and is the macro's clock gate from release
2.1, an ``ICGx8DC`` in SLVT that drives the 25 fF pin directly with about 30 ps of slew at SS:
the south macros' pins face the band, the inverse-twiddle macros' pins face the middle channel's
rows, and the other north macros stand upside down (see Floorplan). Setup and hold are repaired after the tree at both corners. The trees' buffers
come from the SLVT library, which the flow names, because the tree builder's own choice changed
with small changes of the placement (runs/seventh_layout.rst).

Every pin of both trees, buffers and clock gates as well as the clock pins, is held to 60 ps
by the constraints' clock-path limit in both modes. The tree builder aims its leaves at 30 ps at
the registers and builds its own nets to 48 ps by its estimate, which leaves room for the
routed wires (runs/eighth_layout.rst).

On the eighth layout (runs/final_signoff.rst) the registers' mean clock arrival at SS is
239.9 ps on ``clk`` and 232.5 ps on ``fab_clk``, the skew 23.4 ps, the worst clock pin 23.8 ps
at TT and 35.9 ps at SS, and the worst pin of either tree 56.5 ps at SS. With the spare clusters
of release 1.1 (runs/job_tag.rst) the trees reach 46 more clock gates and every tree net longer
than 60 um is split: the mean arrival on ``clk`` is 280.3 ps, the skew 74.5 ps, the worst clock
pin 23.7 ps at TT and 39.0 ps at SS, and the worst tree pin 50.4 ps at SS.

Release 2.0 holds the core tree's skew over all its registers to 5% of the period at SS
(33.4 ps), which the project's skew check measures. The causes of release 1.1's 74.5 ps are
gone: no clocked spare stands outside the band, no flop or clock gate stays above the north row
after global placement, and the core tree's trunk nets are never split (only its leaf nets, and
the fabric tree's nets but its root's). The trees are built to 40 ps of clock-path slew by the
builder's estimate, and the builder holds its own skew to 20 ps. The through-bus's two stages
have a clock gate for each 32 bits, placed among their flops in the channel regions.

Spare cells
-----------

From release 1.1 on the base layers carry spare cells, so that a late functional change can be
made in metal alone. The mix is sized from the changes that this block is likely to take: a
header field or a status bit (a few register bits with a load enable and a 2:1 select), a
decode or a length compare (NAND, NOR and XOR gates), and a hold or slew fix (a buffer). Every
cluster holds the same 20 spares and a tie cell of each kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
     - Use
   * - Clock gate
     - ``ICGx2_ASAP7_75t_R``
     - 1
     - load enable of the cluster's flops
   * - Scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 4
     - register bits
   * - AND-OR
     - ``AO22x1``, ``AO21x1``
     - 2, 4
     - 2:1 select, OR and AND
   * - NAND, NOR
     - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - decode, compare
   * - XOR
     - ``XOR2x1``
     - 2
     - compare, counter bit, inverter
   * - Inverter, buffer
     - ``INVx1``, ``BUFx4``
     - 2, 1
     - polarity, hold or slew fix
   * - Ties
     - ``TIEHIx1``, ``TIELOx1``
     - 1, 1
     - inputs of unused spares

The spare clock gate is the block's kind with its functional enable tied off: like every clock
gate of the block it passes the clock while the core is in reset, so its enable is the core
reset alone (``spare_reset``, the synchronizer's output without ``test_mode``), and its test
enable is ``scan_en``. The four flops behind it clear in reset, hold in function mode and sit on
the scan chains like every other flop, so the scan and clock checks hold them. An ECO connects a
flop's D and its gate's enable (or a tie-high and a select in front of D), and the flop keeps its
chain place and its clock. The other spares have their inputs on the cluster's ties (the NAND
gates' on the tie-high, all others on the tie-low) and are held from resizing and removal.

The clusters stand at the centres of tiles of at most 37 um on a side, cut from each group of
rows of one width: 10 by 3 in the band, 10 in the strip above the north macros that holds the
stream input buffers under their pins, and 3 in each half of the middle channel, where they join
the through-bus placement group. A tile's centre lies at most 26 um from any point of it, so
every logic cell stands within 30 um of a cluster after legalization. The spares are placed
after global placement, before the scan chains are stitched, and legalized with the rest.

.. list-table:: Cluster map (centres in um, release 1.1)
   :header-rows: 1

   * - Rows
     - Clusters
     - x
     - y
   * - Middle channel, south half
     - 0 to 2
     - 184.9
     - 16.7, 45.4, 74.3
   * - Band, lower row
     - 3 to 12
     - 20.1 to 349.6, every 36.6
     - 105.2
   * - Band, middle row
     - 13 to 22
     - 20.2 to 349.6
     - 138.1
   * - Band, upper row
     - 23 to 32
     - 20.3 to 349.7
     - 171.0
   * - Middle channel, north half
     - 33 to 35
     - 184.9
     - 202.0, 231.6, 260.9
   * - North strip
     - 36 to 45
     - 17.9 to 349.6
     - 276.0

The 46 clusters hold 920 spares and 92 ties, 1.7% of the placed logic cells and 153 um2 of cell
area (checks/spare_cells.tcl gives the figures of each layout, with the utilization with and
without the spares). The strip's gates are 37 um apart in four rows above the macros, where
the tree builder joined them by wires of up to 100 um; the clock-tree step splits every tree net
whose load lies more than 60 um from its driver.

From release 2.0 on only the 30 clusters of the band carry the clock gate and the four flops.
The strip's 10 clusters and the channels' 6 hold the combinational spares and the ties, because
a clocked spare there pulled core tree wires over the north row, and the channels' registers
run on the fabric clock. Every register of the stream units lies within 60 um of a spare flop,
and every logic cell within 30 um of a cluster. The 46 clusters hold 840 spares.

Stage budget at 741 ps
----------------------

After the scan swap every register is an ``SDFH`` cell. At SS its clock-to-output and setup take
about 140 ps in RVT, 106 ps in LVT and 84 ps in SLVT. With 25 ps of uncertainty and 5% OCV
(37 ps), a stage has

   741 - 25 - 37 - 140 = 539 ps

of logic and wire in RVT, and about 595 ps in SLVT. The 5% derate acts on the whole data path
and on the clock paths that launch and capture do not share, not on the period. With about
300 ps of unshared clock path, a stage of logic L must meet 1.05 L <= 741 - 25 - 140 - 0.05 x 400,
so L <= 530 ps in RVT. The 500 ps target keeps some margin. The quotient loop must also reach its copies
across the array. Every arithmetic stage (P, A, quotient, conversion and correction, butterfly
add and subtract) is built to about 500 ps of logic at SS, so their worst slacks can lie within
50 ps of one another. A 256-bit prefix adder takes about 400 ps, so a stage holds one adder with
its correction select and never half of one.

Port budgets count from the mean clock arrival at the registers, so insertion delay cancels. The
port registers of each clock must lie within 5% of its period or 30 ps of that mean.

Stage budget at 667 ps
----------------------

By the same method a stage of logic L meets 1.05 L <= 667 - 25 - 140 - 20 in RVT, so L <= 459 ps,
491 ps in LVT and 512 ps in SLVT. Every stage therefore needs 40 to 50 ps less than at 741 ps,
and stage A and the quotient loop were already SLVT, so the time comes from structure:

- The look-ahead's low product ahead is kept in carry-save, and its selects are registered a
  cycle early, so the look-ahead word is a four-row sum of registers.
- The 3x multiple, the final reduction, the butterfly's add and subtract and r - b are
  parallel-prefix adders of 8 levels (Han-Carlson, or sparse Kogge-Stone for the 3x multiple),
  each with its correction selected on the carry out.
- The digit has 12 copies, so no copy's net drives more than about 21 loads.

No stage was added, so the latency and every access phase stay as they were. The port budgets
stay in ns, so the time inside the block falls from 386 to 312 ps on the stream inputs and from
416 to 342 ps on the outputs. The stream out forms both outcomes of a pop from registers, and
``m_axis_tready`` only selects between them.

Floorplan
---------

The 20 macros take 20 x 33.25 x 84 = 55,860 um2. The first synthesis gave 39,864 cells at
D = 16, so the planned size is about 42,000 synthesized cells, half of the 80,000 that the
specification estimates, and the cell limit of 84,000 is twice that as a ceiling. The netlist
frozen for release 1.0 had 41,678 cells, and release 2.2's has 57,277 on the same outline
(sign-off's counts). At the floorplan release 1.0's design held 62,089 um2, macros and tap cells
included, and the outline was fixed at RTL freeze from it at 62% starting utilization and 4:3:

   62,089 / 0.62 = 100,000 um2, so a core of 366.066 x 274.320 um (6,779 sites by 1,016 rows).

The die is exactly 4:3 around that core, 371.456 x 278.592 um (103,485 um2). Its margins
differ by side, 2.052 um west, 3.338 um east, 2.160 um south and 2.112 um north, because the
core is a whole number of sites and rows.

A row of ten macros needs 10 x 33.25 + 14 + 4 x 0.096 = 346.9 um plus its four facing channels,
so the core leaves 4.5 um for each facing channel. At D = 8 the core would shrink to about
358 um, and the facing channels to about 2.8 um, which is near the floorplan's lower bound of
2 um.

The macros stand in two rows of ten, one along the south edge and one along the north edge,
with the logic band between them (y = 86.2 to 189.3 um). The north row stands 3.1 um below the
core's north edge, which leaves the rows' 2 um halo and four full-width cell rows above it for
the stream inputs' buffers. The macros were first turned by 90
degrees so that the pin edge faced the band, but the router found no access to any pin of a
turned macro, so every macro keeps its pin edge upright. A macro's clock, address and write
enable pins lie at the top of that edge and its read data pins at the bottom. The south row
stands upright (R0 and MY), with the clock pins next to the band. The north macros of the
facing channels stand upside down (MX and R180), because upright their clock pins lay 84 um up
a channel that holds no cells, where no leaf buffer could stand and the pins saw 70 to 104 ps
edges at SS. The two inverse-twiddle macros beside the middle channel stay upright, since the
channel's rows reach their clock pins.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros, west to east
   * - North
     - C0 to C3, inverse twiddles 0 and 1, coset 0 to 3
   * - South
     - A0 to A3, forward twiddles 0 and 1, B0 to B3

- Within a row the macros stand in facing pairs, pin edge to pin edge across a 4.5 um channel
  under hard blockage. Two macros put 2 x 523 pins into a channel. About 290 wires can run along
  it (125 tracks on M3, 93 on M5, 70 on M7), so the rest leave it sideways on M6 and turn onto
  M5 and M7 over the macros, which block only M1 to M4. One channel edge has 84 / 0.064 = 1,313
  M6 tracks. Pairs stand back to back 0.096 um apart.
- The fifth and sixth macro of each row face a 14 um middle channel, which is wide enough for
  taps and holds cells.
- Each macro sits on the M4 track grid. The MY macro of a pair stands one track higher than its
  partner, so facing pins lie on different tracks. Upside down the pins fall half a track off
  the grid, so MX macros stand half a track higher and R180 macros half a track lower.
- The through-bus enters on the west edge and leaves on the east edge in two halves. Bits 0 to
  255 cross over the north row and bits 256 to 511 over the south row, on M6. Both register
  stages of each half sit in that row's middle channel. The hop from the west die edge to the
  channel is 2.05 + 5 x 33.25 + 2 x 4.5 + 2 x 0.096 = 177.5 um, and from the channel to the east
  edge 177.9 um, with no room for a repeater on either. With 500 ps of port budget and 25 ps of
  uncertainty, each hop has about 425 ps for wire, clock-to-output and skew. At one channel
  edge the 257 bus bits of a half join the 380 to 520 pin wires that leave on M6, against 1,313
  tracks less the straps. With all 513 bits in one row, a trial global route on a stand-in
  netlist overflowed (3,462 nets against 2,486 tracks in its worst cells), so the bus was split.
- Both streams and ``clk``, ``rst_n`` are on the north edge in the order of the interface
  note. ``fab_clk`` and ``fab_rst_n`` are on the west edge between the bus halves. Scan and test
  pins are on the south edge.
- Each input's buffer stands in the free row nearest its pin: the through-bus inputs' at the
  west end of the logic band, beside the corner macro, and the stream inputs' in the four rows
  above the north macros, under their pins. The port net is then only the run from the pin to
  that row, and the rest of the hop is driven from inside the block. A timing view holds each
  port net as one lumped load, and with the stream buffers below the north row (port nets of
  7.1 to 35.8 fF) it read their hold up to 13.7 ps better than the routed block
  (runs/eighth_layout.rst). The west and east pins keep the places they had before the north
  row stepped down.

Power and IR drop
-----------------

Rails run on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9, whose straps are the block's
supply pins. Static drop must stay within 3% of 0.63 V, which is 18.9 mV, on each rail, with
4 mW for each macro.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - rails
     - 0.018 um
     - row height
   * - M5
     - straps
     - 0.12 um
     - 5.4 um
   * - M6
     - straps
     - 0.288 um
     - 5.4 um
   * - M7
     - straps
     - 0.544 um
     - 10.8 um
   * - M8, M9
     - mesh and supply pins
     - 1.6 um
     - 10.8 um

A first grid with half these densities (M5 and M6 at 10.8 um, M7 to M9 at 21.6 um) dropped
7.6% on VDD and 6.9% on VSS in sign-off, worst in the logic band beside the south middle
channel. The grid above dropped 1.9% on each rail (runs/ has both).

Vias between M6 and M7 use a cut pitch of 0.078 um, the kit's via spacing. Between M8 and M9
the cut pitch is 0.114 um, wider than the kit's 0.097 um, because denser arrays there fail the
sign-off's check of the GDS wiring against the database. Each macro reaches the grid through M4
to M5 vias on its own stripes. The block is one level of the chip's hierarchy, and its 3% is
the block's share as the specification gives it, with an ideal supply assumed at the M8 and M9
pins.

Power budget
~~~~~~~~~~~~

Power at the workload (TT, the power check's own netlist run at 667 ps) by group, from sign-off's
instance table (runs/power_recovery.rst, section Power). Release 2.1's goal is 135 mW and 2,160 nJ
a 64-point job; the plan's estimate was 204.0 less 95% of the 80.7 mW at the macros' clock pins,
plus the gates, about 127 mW.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 2.0
     - Release 2.1
   * - fixed macro power, 4 mW a macro
     - 80.0
     - 80.0
   * - macro clock pins
     - 80.7
     - 1.2
   * - macro data and address pins
     - 0.5
     - 0.2
   * - clock tree, with the macro gates in 2.1
     - 6.1
     - 6.2
   * - logic (multiplier, through-bus, bank array, butterfly, stream units, scheduler)
     - 34.0
     - 35.4
   * - leakage
     - 2.9
     - 2.9
   * - total
     - 204.0
     - 126.0

The saving rests on the macro model, which charges the clock pin on every edge whether or not
the macro is enabled; a compiled SRAM whose clock energy follows its enable would give less from
the gates alone.

RTL freeze
----------

The RTL is frozen as it stands after the change that rebuilt the multiplier's low-digit product
with Booth rows. The routed layout of that RTL meets setup and hold in sign-off, and the runs
since then called for changes to the flow and the testbench only. Coverage passes at 90% of
lines and branches. After the freeze an RTL change needs a reason from a report, a review or a
failing test, written in its commit.

The outline of section Floorplan was fixed from this freeze's netlist, and every later release
keeps it.

Release 2.1's RTL is frozen again as of commit bab7a5e: release 2.0's RTL with a clock gate in
front of each macro and the registers that enable the gates. The unit benches of the changed
units, ``make test``, ``make proofs`` and the locked bench pass on it, and the new logic joined
the mutant draw (runs/mutants.rst, section Release 2.1).
