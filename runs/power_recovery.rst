Power recovery (release 2.1)
============================

Release 2.0 drew 204.0 mW at the workload, and 80.7 mW of it was the macros' clock pins: the
macro's Liberty charges 1.345 pJ on each clock edge whatever ``ce_in`` is, and every macro clock
ran in every cycle while each macro is enabled in about 1.5% of them. Release 2.1 gates each
macro's clock on new base layers, with the function, the locked testbench and every port's cycle
behaviour of release 2.0 (23,938 cycles a 64-point job).

The saving rests on that macro model. A compiled SRAM whose clock energy follows its enable
would give less from the gates alone.

Release 2.0 rebuilt
-------------------

``make release_20`` exports release 2.0's commit (cc9d1b2) into build/release_20, runs that
tree's own ``make signoff`` there and compares its final DEF with runs/release_20.txt, which held
the checksum of the clean ``make signoff`` of 4a83ffe. Its first clean run, beside the first 2.1
layouts, took 59 minutes and gave:

.. code-block:: text

   SIGNOFF PASS torun_ntt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   9 passed, 0 failed
   VIEWS PORTS PASS: 6308 port checks, none optimistic by more than 0.05 ps, none negative in the view
   def_sha256 torun_ntt 9aace5916dbad0431329c922ca8dd1223fd1b49e51e420e220e66ef13c04e59f
   PASS release_20

The lock check has no lock beside the exported tree, and the record check, under ``--record``,
writes that tree's figures instead of comparing them. The final DEF equals the recorded one byte
for byte.

Gates and their enables
-----------------------

Each macro has its own clock gate (``u_cg_macro`` in ``rtl/bank_array.sv``), and the macro keeps
its chip enable. The gate's enable is a register, ``gate_enable``, set at the edge before the
access from the same terms that form the chip enable one cycle later: the stream input's
next-cycle load (``load_next``, ``load_target_next``, ``load_index_next``, the values that
``load_valid``, ``load_target`` and ``load_index`` take at the next edge) and the scheduler's
next-cycle requests (``poly_access_next`` and the rest, the D inputs of its request registers).
So out of reset a gate is open in exactly the cycles where its macro's chip enable is high. Reset
and scan shift open every gate, as the clock gate wrapper does everywhere.

A window taken from the parser's next state would have closed at the edge where ``load_valid``
rises for a packet's last word; the enable above follows the word itself.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/proofs/macro_gates.sby``: over the stream input, the scheduler and the bank array
       together, from reset with free stream inputs, free ``job_done``, ``status_taken``,
       ``out_free``, ``mul_done``, ``scan_en`` and write data, no macro's chip enable is high while
       its gate enable is low (all 20 macros)
     - proved by abc pdr in 3 s
   * - the same proof on a copy whose gate enables lose the load term (``load_next`` at 0)
     - fails as it must, at step 7 (a coset header and its first word)
   * - the same proof on a copy whose load window closes a word early (``load_next`` without
       the word that carries tlast)
     - fails as it must, at step 7 (a one-word coset packet)
   * - ``tests/proofs/gate_reset.sby``: every gate enable term is low after a reset edge
     - proved in 2 s; its changed task fails at step 0
   * - the bank array's assertion, armed after reset, that no chip enable is high behind a
       closed gate
     - silent in every run of ``make test`` and of the locked bench; fires on a copy without the
       load term
   * - unit benches ``bank_array_tb``, ``pass_scheduler_tb`` and the additions to
       ``stream_in_tb``
     - pass; each new check fails on a changed copy of the RTL (the bank array's bench reads
       back the last word of every bank and table)
   * - ``macro_clocks_*`` runs of ``make test``: each locked bench run, with every macro clock
       edge checked against its chip enable outside reset and shift
     - 12 of 12 pass; ``macro_clocks_open_gate`` (one gate held open) fails as it must
   * - sign-off's mutant draw on the changed RTL
     - 29 of 30 and 18 of 20 caught; every survivor and 22 hand-applied mutants of the gate
       logic answered (runs/mutants.rst, section Release 2.1)

The scheduler side of the proof is proved but was not seen to fail: in the combined set-up a
scheduled access comes only after a whole job load, over 1,300 cycles, and a copy without the
twiddle read term reached the proof's time limit on four of its twenty checks without a
counterexample. The unit benches and the macro clock runs cover that side by simulation.

Per-macro activity
------------------

``make macro_activity`` runs the workload of sign-off's power check (the locked bench's
``+test=workload +seed=1`` at 0.667 ns, the whole run of 64,647 ns) with a monitor bound to every
macro. Reads and writes are counted at the core clock, edges at the macro's own clock pin. On
release 2.0's RTL (exported from cc9d1b2) every macro had 96,923 rising edges. Each 2.1 macro has
an edge in each access and in the four cycles of the power-on reset.

.. list-table::
   :header-rows: 1

   * - Macros
     - Reads
     - Writes
     - Rising edges, 2.0
     - Rising edges, 2.1
   * - A macro 0
     - 4,096
     - 4,096
     - 96,923
     - 8,196
   * - B and C macro 0, each
     - 3,584
     - 3,584
     - 96,923
     - 7,172
   * - A, B and C macros 1 to 3 (9 macros), each
     - 0
     - 0
     - 96,923
     - 4
   * - forward and inverse twiddles 0, each
     - 1,344
     - 256
     - 96,923
     - 1,604
   * - forward and inverse twiddles 1, each
     - 960
     - 256
     - 96,923
     - 1,220
   * - coset macro 0
     - 768
     - 64
     - 96,923
     - 836
   * - coset macros 1 to 3, each
     - 0
     - 0
     - 96,923
     - 4
   * - all 20
     - 16,640
     - 12,352
     - 1,938,460
     - 29,072

The 2.1 macros see 1.5% of release 2.0's clock edges. Macros 1 to 3 of each bank serve only
1,024-point jobs, which the workload does not run.

Macro branch
------------

The macros stay on their own early branch of the core tree, which leaves the ``clk`` port ahead
of the register tree's root, since their 50 ps input hold at FF needs their clock no later than
the registers'. In release 2.0 each macro had a leaf buffer in the row beside its clock pin; in
2.1 the macro's gate stands there, and the gates' clock pins are the branch's sinks, one gate a
leaf. The wrapper's ICGx2 would give the 25 fF pin about 195 ps of slew, so after placement each
gate takes ``ICGx8DC_ASAP7_75t_SL``, which drives the pin directly. The tree hook takes each gate's
clock pin off ``clk`` before the tree is built and stops on a macro whose clock pin is not driven
by a gate of its own clocked from the port.

Late rising arrival and slew at each macro's clock pin on the routed layouts, from
``flow/timing_groups.tcl`` at each corner (release 2.0: its clean build of 4a83ffe; release 2.1:
the layout of commit 08be2fa):

.. list-table::
   :header-rows: 1

   * - Pin
     - 2.0 SS (ps, arrival / slew)
     - 2.1 SS
     - 2.0 FF
     - 2.1 FF
   * - registers, mean arrival
     - 304.9
     - 294.7
     - 196.7
     - 192.2
   * - coset macros 0 to 3
     - 247.0 to 251.6 / 33.9
     - 257.5 to 261.8 / 31.1
     - 158.0 to 162.0 / 18.8
     - 163.9 to 167.1 / 17.9
   * - bank A macros
     - 245.4 to 255.1 / 33.4
     - 257.3 to 259.5 / 32.4
     - 157.3 to 164.7 / 18.4
     - 161.4 to 164.0 / 19.1
   * - bank B macros
     - 248.1 to 261.7 / 33.8
     - 260.7 to 263.3 / 32.3
     - 159.3 to 163.7 / 18.8
     - 165.0 to 170.7 / 19.0
   * - bank C macros
     - 245.5 to 252.2 / 34.2
     - 255.7 to 262.2 / 32.6
     - 157.4 to 161.3 / 19.1
     - 158.8 to 162.8 / 19.2
   * - twiddle macros
     - 259.0 to 260.7 / 35.5
     - 258.0 to 261.7 / 30.5
     - 161.4 to 162.9 / 20.5
     - 161.8 to 171.6 / 17.2

At the first clock tree the flow's estimate put the registers at 295 ps and the macro pins at 257
to 259 ps on the first layout (release 2.0's tree step: 301 ps and 249 to 252 ps), and at 288 ps and
256 to 258 ps on the kept one.

The gated pins come 0 to 10 ps later at SS than release 2.0's and up to 9 ps later at FF, while
the registers come 10 and 4 ps earlier, with sharper edges at every pin. The worst macro input
hold at FF is 34.4 ps past the macro's 50 ps (bank C's ``ce_in``), against 32.2 ps on release
2.0 (the twiddles' ``wd_in``).

Trial
-----

The changed RTL was synthesized (57,425 cells, 990 more than release 2.0) and placed with
release 2.0's floorplan, macro rows, pins and flow. Worst slack in ps by group, from
``flow/timing_groups.tcl``: setup at placement with ideal clocks (the first placement), and
setup and hold on the routed layout of 08be2fa at SS, hold at FF. The flow's own repairs after
the tree and after routing aim 10 ps past each limit.

.. list-table::
   :header-rows: 1

   * - Group
     - Placed, setup SS
     - Routed, setup SS
     - Routed, hold SS
     - Routed, hold FF
   * - stage A
     - -22.2
     - 28.0
     - 28.4
     - 12.4
   * - quotient loop
     - 36.2
     - 34.9
     - 29.1
     - 12.4
   * - lookahead
     - 6.7
     - 36.8
     - 31.0
     - 11.8
   * - stage P
     - -17.0
     - 50.8
     - 29.6
     - 13.9
   * - final reduction
     - 6.4
     - 59.6
     - 32.8
     - 13.0
   * - butterfly add, subtract
     - -68.3, -55.5
     - 66.1, 61.1
     - 27.0, 28.5
     - 13.2, 13.2
   * - stream in data, ready
     - 65.2, 143.7
     - 35.4, 141.2
     - 46.2, 132.2
     - 19.1, 86.0
   * - stream out data, ready
     - 46.4, 23.3
     - 98.9, 31.7
     - 91.1, 57.8
     - 56.2, 29.4
   * - through-bus in, out
     - 122.2, 69.1
     - 69.0, 79.5
     - 70.2, 177.0
     - 39.5, 107.4
   * - scan in
     - -43.3
     - 45.3
     - 70.0
     - 29.1
   * - scan out
     - 134.5
     - 133.3
     - 70.5
     - 45.6
   * - macro inputs, worst group (setup: coset ``wd_in`` placed, bank B ``wd_in`` routed;
       hold at FF: bank C ``ce_in``)
     - 15.9
     - 59.0
     - 80.6
     - 34.4
   * - macro gate enables
     - 190.7
     - 70.9
     - 196.0
     - 97.2
   * - through-bus first-stage gate enables
     - 165.6
     - 69.0
     - 226.0
     - 132.5
   * - stream input gate enable
     - 153.7
     - 40.4
     - 154.5
     - 83.6

The placed butterfly and scan-in misses are long wires from the read registers and from
``scan_in[14]`` to the stream input's first flop, which the repairs after the tree close. Every
macro input group has at least 59 ps of setup and 34 ps of hold at FF; the full table by bank
and pin is in the trial's reports (``build/`` of the run, not committed).

Margins of release 2.0
----------------------

Through-bus gates. The first-stage gates of the through-bus take ``point_in_valid`` on their
enable, and their own setup left 1.6 to 3.2 ps at SS on release 2.0. They now take
``ICGx2_ASAP7_75t_SL`` after placement, as the stream input's gate does, and their enables have
69.0 ps by the project's timing (the whole ``bus_in`` group 69.0 ps).

Scan outputs. The south scan pins lie under the south macros and their channels. The stitch now
ends each chain at the flop of its own clock nearest the band's bottom row above its pin, moving
no flop, and the output buffer (a BUFx6f in LVT, where release 2.0 had a BUFx2 in RVT) stands at
the band's edge above the pin. The fourteen core chains end 1.4 to 18.4 um from that point. The
two chains that end on the fabric clock (``scan_out[14]`` and ``[15]``, which the constraints put on
``fab_clk``) end 24.8 and 29.4 um from it in the middle channels, since no fabric flop stands in
the band; their outputs have the fabric clock's 1 ns. A first try gave the fabric chains the pins
nearest the middle channels, which broke the constraints' mapping of scan pins to clocks
(-543.6 ps at placement) and was taken back.

SLVT share. Setup repair after the tree and after routing takes SLVT cells for any miss and goes
on spending them once setup is met: the first layout with the gates came out at 32.8% (release
2.0: 28.4%), and one with 30 ps of setup to spare at 55.2% before recovery. On the repaired,
routed block ``flow/vt_recovery.tcl`` now swaps SLVT cells with 30 ps of slack or more back to
LVT, most slack first, until the share is 30%, and takes back a round that costs setup. On
08be2fa it swapped 18,000 cells, and the worst setup by the flow went from 34.9 to 29.9 ps.

Core tree span. The span over all core registers at SS (``checks/clock_skew.tcl``) had 4.6 ps to
spare on release 2.0 and moved by up to 10 ps between layouts with the tree unchanged. On the
first 2.1 layout its ends were again root-fed registers on small leaves: leaves of one to four
sinks came out between 273.6 and 308.9 ps, those of five or more between 287.1 and 306.7 ps, and
the earliest were the banks' lone read copies along the macro rows, the latest the spare flops
behind their gates. Small leaves carry little load, and their routed arrival strays furthest from
the builder's estimate. Each layout, with the builder's own
skew estimate on ``clk`` (its routing reserve in brackets) and the routed span:

.. list-table::
   :header-rows: 1

   * - Layout
     - Change to the tree
     - Builder (ps)
     - Routed span (ps)
     - Earliest and latest
   * - first
     - release 2.0's (leaves 30 ps, 24 sinks, 20 um)
     - 9.9 (18.6)
     - 35.4
     - read copy of bank A 273.6, spare flop 309.0
   * - 2
     - clock wires priced at M3 for the builder
     - 9.9 (18.6)
     - 35.4
     - the same; the layout tool says that it prices clock trunks by their routed layers
   * - 3
     - power recovered after the tree
     - 9.9 (18.6)
     - 34.2
     - read copy 273.7, spare flop 307.9 (SLVT share 48.8%, so not kept)
   * - 4
     - leaves of up to four sinks merged into larger ones
     - 9.9 (18.6)
     - 142.8
     - a leaf buffer joined to its own output (the builder chains leaf buffers); fixed
   * - 5
     - the same, register sinks only
     - 9.9 (18.6)
     - 154.9
     - the larger leaves' buffers overloaded, 430.0 ps at a read register
   * - 6
     - small leaves early by the placement estimate buffered
     - 9.9 (18.6)
     - 69.9
     - the estimate does not see the routed early leaves, and gate leaves were delayed
   * - 7
     - leaves of 30 um
     - 8.1 (17.9)
     - 35.3
     - spare flop 277.3, read register 312.6
   * - 8
     - builder skew limit 10 ps
     - 9.9 (18.6)
     - 35.4
     - no change
   * - 9
     - leaves of 16 sinks and 15 um
     - 9.3 (19.2)
     - 27.9
     - coset read copy 284.6, twiddle read register 312.5 (1,546 tree buffers)
   * - 10 (kept)
     - leaves held to 25 ps of slew
     - 9.7 (17.9)
     - 28.6
     - coset read copy 281.3, spare flop 310.0 (1,394 tree buffers)

Sharper leaves (10) and smaller ones (9) both take the span under the limit; the first keeps
release 2.0's leaf sizes, the lower latency (264 to 274 ps at the tree, against 271 to 281) and
fewer buffers, so 2.1 holds the leaves to 25 ps. Layouts 2, 3 and 7 to 9 ran in copies of the
build with four or six threads, the others in the build with eight; the flow gave the same final
DEF at four and eight threads on layout 10.

Power
-----

Sign-off's power at the workload (TT, activity of its own netlist run, 0.667 ns) split by
``make power_groups`` from its instance table, the final netlist and the per-macro counts.
Release 2.0's column is its clean build of 4a83ffe, release 2.1's the clean build of 08be2fa.
The script fails unless the groups add up to sign-off's total.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 2.0
     - Release 2.1
   * - fixed macro power (4 mW a macro, the specification's)
     - 80.000
     - 80.000
   * - macro clock pins (edges times 1.345 pJ, over the run)
     - 80.660
     - 1.210
   * - macro data and address pins
     - 0.478
     - 0.237
   * - clock tree (buffers, inverters, clock gates and their nets; 2.1's macro gates included)
     - 6.074
     - 6.235
   * - multiplier
     - 19.146
     - 20.892
   * - through-bus
     - 8.443
     - 8.067
   * - bank array
     - 3.386
     - 3.327
   * - butterfly
     - 1.466
     - 1.555
   * - stream input, scheduler, stream output, reset synchronizers
     - 1.377
     - 1.356
   * - logic reaching several units, spares
     - 0.136
     - 0.184
   * - leakage (2.578 of it in the macros)
     - 2.878
     - 2.911
   * - total
     - 204.044
     - 125.974

The macro clock pins fall by 79.45 mW, 98.5% of their share, and the whole block by 78.07 mW. The
multiplier's 1.7 mW more comes with a new layout of the same RTL, and its cause was not looked
into. Register clock pins stay with their units' registers, since the instance table does not
split a cell's internal power by pin.

Further recovery was left out. The table gives all 20 macros' data and address pins 0.24 mW, so
a quieter write bus gains less than the 1 mW a change must, and the bus's own nets in the bank
array's 3.3 mW were not split out. The multiplier's registers hold 8.1 mW over the whole run, and
the share that they spend between jobs was not measured.

Clean sign-off
--------------

``make signoff`` on a clean checkout of 08be2fa (empty build folder, empty HOME, the lock
beside it) rebuilt the layout to the same final DEF as the working build (SHA-256 beginning
``92cbc6628b5c``) and gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 270 s
   PASS  power        4 of 4 items passed, 923 s
   PASS  clocks       16 of 16 items passed, 1987 s
   PASS  mutants      2 of 2 items passed, 2286 s
           note: survivor 101 (control): rtl/clock_gate.sv:14: u_point_pipe.g_stage1[0].u_cg_stage1.reset stuck at 0 ...
           note: survivor 107 (control): rtl/pass_scheduler.sv:398: u_scheduler.add_run_next stuck at 1 ...
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS torun_ntt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.0
   * - setup at SS, function and shift mode
     - +33.6 ps, +547.3 ps
     - +1.6 ps, +551.4 ps
   * - hold at FF and SS
     - +11.7 ps, +26.5 ps
     - +11.8 ps, +26.5 ps
   * - clock skew (sign-off), port-register skew
     - 25.3 ps, 9.2 ps
     - 26.2 ps, 10.6 ps
   * - core tree span over all registers at SS (project check)
     - 28.6 ps
     - 28.8 ps
   * - clock-pin slew at TT, latency
     - 21.2 ps, 317.4 ps
     - 22.6 ps
   * - static IR drop
     - 0.98% (6.84 mV)
     - 1.18%
   * - power at the workload, clock tree's share
     - 125.97 mW, 6.30 mW
     - 204.04 mW, 6.1 mW
   * - 64-point job, energy
     - 23,938 cycles, 15,967 ns, 2,011 nJ
     - 23,938 cycles, 15,967 ns, 3,258 nJ
   * - 1,024-point job run
     - 580,269 cycles, 387.0 us
     - 580,269 cycles, 387.0 us
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - cells, synthesized and placed (sign-off's count)
     - 57,405 and 70,074
     - 56,415 and 68,597
   * - DRC
     - 0 on 213 of 1,064 windows
     - 0 on a sample of windows

The two survivors are those of the draw on the RTL (runs/mutants.rst, section Release 2.1), and
both are answered by proofs in ``make proofs``. Hold at FF is where release 2.0 had it; no figure
is worse than release 2.0's by more than 0.1 ps.

The project's checks then passed 9 of 9 and the views check passed, 52 minutes in all for the
run. The checks read a core tree span of 28.6 ps over all registers at SS (limit 33.4 ps), a stage
spread of 43.7 ps, an SLVT share of 29.5%, at most 31 loads on a copy's own net, a butterfly
latency of 26 cycles, 16 chains of 607 to 617 flops that all shift, and 840 spares (1.21% of the
placed logic cells, every logic cell within 24.9 um of a cluster). The views were written at
667 ps, one session a corner, and checked port by port: 6,308 port checks, none optimistic by more
than 0.05 ps and none negative in the view. The scan group's worst setup in the view at SS is now
48.45 ps (release 2.0: 8.5 ps), and its worst hold at FF 15.69 ps.

The only figure below release 2.0's by more than 0.1 ps is the shift mode's setup, +547.3 against
+551.4 ps. Its worst path is the core reset's maximum delay from ``rst_n`` to the first
synchronizer flop, which is not a scan path: the reset's input buffer and the inverter behind it
stand where the new placement put them, and the path takes 98.6 ps.

Release run
-----------

Release 2.1 is commit 2047771, which adds to the layout files of 08be2fa only runs/signoff.csv
from the clean run's ``--record``. ``signoff run signoff/torun_ntt.toml --release`` on the clean
build, moved on to 2047771, with an output folder of its own, gave:

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS torun_ntt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
