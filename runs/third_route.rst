Third routed layout and the second whole sign-off
=================================================

The scan stitch now renames the net that a scan output leaves behind, the port buffers are held
before global routing, the function-mode lockup path is bounded by one fabric period, and clock
leaves are at most 12 um and 16 sinks. The flow's final report gave +12.1 ps of setup slack
with no router violation.

The whole sign-off passed 26 checks and failed two:

::

    PASS  structure    7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 7.6319 % (at most 3), 53.4 mV at clkbuf_leaf_18__014515_ (179.226, 87.75)
            fail drop/VSS: 6.9281 % (at most 3), 48.5 mV at clkbuf_leaf_14__014515_ (179.28, 88.02)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 74.028 ps (at most 60), u_point_pipe.stage2_data[45]$_DFF_P_/CLK; 124 of 9395 pins over
    SIGNOFF FAIL torun_ntt (not signed off): 26 passed; failed: ir, clocks

Drop. The grid had M5 and M6 straps every 10.8 um and M7 to M9 every 21.6 um, half the density
of the kit's stock grid, and the worst drop lay in the logic band beside the south middle
channel, where the multiplier draws most current. With M5 and M6 every 5.4 um and M7 to M9
every 10.8 um, sign-off's power and drop checks on the rebuilt layout gave 1.9% on VDD and
1.88% on VSS (191 mW), and the flow closed setup at +7.7 ps with no router violation.

Clock slew. Smaller leaves took the worst clock-pin slew from 97 ps (second layout) to 74 ps
and the pins over 60 ps from 521 to 124, all on the through-bus flops in the middle channels.
The leaf buffers of those flops stand in the logic band, up to 70 um from their sinks, because
the channels are full of bus flops. The next step is room for the leaf buffers inside the
channels, or a leaf buffer placed with each group of bus flops.

The project's checks on this layout passed: 16 of 16 chains shift, stage spread 21.3 ps, at
most 22 loads on a broadcast copy, SLVT 28.3%, butterfly latency 26 cycles.
