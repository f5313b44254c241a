Runs
====

One row for each run that decided something. Figures are the run's own reports at the slow
corner (SS, 0.63 V, 100 C) unless a column says otherwise. Placement timing uses ideal clocks
with scan flops, clock gates, 5% derates and 25 ps of setup uncertainty in. The SRAM figures
rest on the kit's abstract ``fakeram7_256x256`` views and are estimates. Overflow counts the gcell
edges that the global router left short of tracks. Edges over the router's adjusted capacity
that still have free tracks are not counted (2,100 to 3,000 of them on every layout from the
fifth on, all routed clean in detailed routing).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - Trial synthesis, D = 16
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 5,390
     - :doc:`trial_synthesis`
   * - Turned macros
     - floorplan, router pin access
     - not timed
     - not timed
     - not timed
     - n/a
     - no pin access
     - n/a
     - :doc:`floorplan_orientation`
   * - First placement
     - placement (3_6)
     - clk +5.2, fab_clk +80.3
     - 0
     - not run
     - not run
     - not run
     - 5,390 before repair
     - :doc:`first_placement`
   * - Mutants and coverage
     - function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`mutants`
   * - First routed layout
     - final (GDS)
     - -39.1 (extracted)
     - -1,035
     - +0.8 (FF)
     - 0
     - 0
     - 64,566 (macros included)
     - :doc:`first_route`
   * - Second routed layout
     - final (GDS), whole sign-off
     - +13.8 (flow), sign-off slack passed
     - 0
     - sign-off slack passed
     - 0
     - 0
     - not recorded
     - :doc:`second_route`
   * - Third routed layout
     - final (GDS), whole sign-off
     - +12.1 (flow), sign-off slack passed
     - 0
     - sign-off slack passed
     - 0
     - 0
     - 8,815 (cells)
     - :doc:`third_route`
   * - Fourth routed layout, denser grid
     - final (GDS), whole sign-off
     - +14.0 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 8,837 (cells)
     - :doc:`fourth_layout`
   * - Random-start reset runs
     - RTL sign-off bench and gatesim
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`random_start`
   * - Trial layouts A to D (same netlist)
     - final (GDS)
     - -10.3 to +14.6 (flow)
     - 0 to -11.3
     - not run
     - 0
     - 0
     - not recorded
     - :doc:`fifth_layout`
   * - Fifth routed layout (E), partial sign-off
     - final (GDS), sign-off slack, clocks, electrical
     - +16.5 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - not recorded
     - :doc:`fifth_layout`
   * - Fifth routed layout, clean build of 0401e8c
     - final (GDS), whole sign-off PASS, clock slew check failed
     - +20.9 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 8,541 (cells)
     - :doc:`final_signoff`
   * - Trial F, north macros turned
     - final (GDS)
     - +20.6 (flow)
     - 0
     - not run
     - 0
     - 0
     - not recorded
     - :doc:`sixth_layout`
   * - Sixth routed layout, clean build of 2c51135
     - final (GDS), whole sign-off PASS, project checks 7 of 7
     - +29.8 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0
     - 8,289 (cells)
     - :doc:`final_signoff`
   * - Sixth routed layout, clean build of 352a563 on a new machine
     - final (GDS), whole sign-off PASS, project checks 7 of 7
     - +29.8 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0
     - 8,289 (cells)
     - :doc:`final_signoff`
   * - Trial G, through-bus input buffers at their pins
     - final (GDS), views check failed (stream in hold 5.70 ps)
     - +19.9 (flow)
     - 0
     - not run
     - 0
     - 0
     - not recorded
     - :doc:`seventh_layout`
   * - Trial H, every input buffer at its pin; clean build of 28ebc0d
     - final (GDS), whole sign-off PASS, project checks 7 of 7, views check passed
     - +22.8 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0
     - 8,446 (cells)
     - :doc:`seventh_layout`
   * - Trial I, trial H with the SLVT tree library named
     - final (GDS), sign-off slack and electrical, views check passed
     - +18.8 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - not recorded
     - :doc:`seventh_layout`
   * - Trial J, stream input buffers dealt over four rows
     - final (GDS), views check failed (stream in hold 6.62 ps)
     - +14.5 (flow)
     - 0
     - not run
     - 0
     - 0
     - not recorded
     - :doc:`seventh_layout`
   * - Seventh routed layout, clean build of 53b6e35
     - final (GDS), whole sign-off PASS, project checks 7 of 7, views check passed
     - +18.8 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - 8,268 (cells)
     - :doc:`final_signoff`
   * - Release 1.0 views judged port by port
     - views check failed (3,312 of 6,308 port checks optimistic)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`eighth_layout`
   * - Eighth layout, trial 1: leaves at 30 ps
     - final (GDS), slew check failed (11 tree pins over at SS, 80.8 ps)
     - +28.1 (flow)
     - 0
     - not run
     - 0
     - 0
     - not recorded
     - :doc:`eighth_layout`
   * - Eighth layout, trial 2: trunk buffers every 60 um
     - final (GDS), slew check failed (7 over, 63.5 ps)
     - +14.2 (flow)
     - 0
     - not run
     - 0
     - 0
     - not recorded
     - :doc:`eighth_layout`
   * - Eighth layout, trial 3: trial 2 with the north strip
     - final (GDS), slew check passed (59.4 ps), views check passed
     - +33.7 (flow)
     - 0
     - not run
     - 0
     - 0
     - not recorded
     - :doc:`eighth_layout`
   * - Eighth layout, trial 4: trial 2 built to 48 ps
     - final (GDS), slew check passed (49.4 ps)
     - +16.6 (flow)
     - 0
     - not run
     - 0
     - 0
     - not recorded
     - :doc:`eighth_layout`
   * - Eighth layout, trial 5: trial 1 built to 48 ps
     - final (GDS), slew check failed (2 over, 63.1 ps)
     - +17.3 (flow)
     - 0
     - not run
     - 0
     - 0
     - not recorded
     - :doc:`eighth_layout`
   * - Eighth layout, trial 6: trial 4 with the north strip
     - final (GDS), slew check passed (49.5 ps)
     - +21.7 (flow)
     - 0
     - not run
     - 0
     - 0
     - not recorded
     - :doc:`eighth_layout`
   * - Eighth layout, trial 7: trial 5 with the north strip
     - final (GDS), slew check passed (54.6 ps), sign-off slack, clocks and electrical passed
     - +44.8 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0
     - not recorded
     - :doc:`eighth_layout`
   * - Eighth layout, trial 8: trial 7 built to 44 ps, and to 40 ps
     - final (GDS), slew check passed (54.1 ps), and failed (1 over, 60.5 ps)
     - +13.6 and +46.7 (flow)
     - 0
     - not run
     - 0
     - 0
     - not recorded
     - :doc:`eighth_layout`
   * - Eighth layout, trial 9: trial 7 on eight threads; clean build of e62d4a8
     - final (GDS), same DEF and netlist as trial 7, whole sign-off PASS (lock not applicable), project checks 7 of 7, views check passed; moved the west and east pins
     - +44.8 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0
     - 8,347 (cells)
     - :doc:`eighth_layout`
   * - Eighth layout, trial 10: trial 9 with release 1.0's pins
     - final (GDS), slew check passed (59.0 ps)
     - +12.9 (flow)
     - 0
     - not run
     - 0
     - 0
     - not recorded
     - :doc:`eighth_layout`
   * - Eighth layout, trial 11: trial 10 built to 46 ps
     - final (GDS), slew check passed (56.5 ps), project checks and views check passed
     - +24.7 (flow)
     - 0
     - not run
     - 0
     - 0
     - not recorded
     - :doc:`eighth_layout`
   * - Eighth layout, trial 12: trial 10 built to 50 ps
     - final (GDS), slew check failed (2 over, 61.4 ps)
     - +9.3 (flow)
     - 0
     - not run
     - 0
     - 0
     - not recorded
     - :doc:`eighth_layout`
   * - Eighth routed layout, clean build of b799db4 (trial 11)
     - final (GDS), whole sign-off PASS, project checks 7 of 7, views check passed
     - +33.3 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0
     - 8,340 (cells)
     - :doc:`final_signoff`
   * - Release 1.1 trial: spares with gates held off, channel spares outside their region
     - final (GDS), equivalence ERROR (12 spare flops undecided), spare check failed (481 cells beyond 30 um)
     - met (sign-off slack check, value not recorded)
     - 0
     - not recorded
     - 0
     - 0
     - not recorded
     - :doc:`job_tag`
   * - Release 1.1 trial: reset-gated spares in the channel group
     - final (GDS), clock slew check failed (68.0 ps, tree pin in the north strip)
     - not recorded
     - 0
     - not recorded
     - 0
     - 0
     - not recorded
     - :doc:`job_tag`
   * - Release 1.1, clean build of 3ef4cbe
     - final (GDS), whole sign-off PASS (28), project checks 8 of 8, views check passed; --release PASS (29)
     - +21.8 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - 8,482.7 (cells, 153.0 of them spares and ties)
     - :doc:`job_tag`
   * - Release 1.2 plans 1 to 10 (metal-only job tag on release 1.1)
     - ECO routed (0 router violations), sign-off slack, electrical and equivalence
     - -734.9 to -41.1 (sign-off)
     - not recorded
     - +8.2 (sign-off)
     - n/a
     - 0
     - as release 1.1
     - :doc:`job_tag`
   * - Release 1.2, clean build of 3ef4cbe (plan 11)
     - ECO routed, whole sign-off OPEN (27 passed; slack and electrical open), project checks 8 of 8, views check passed
     - -44.3 (sign-off)
     - -188.8 (7 endpoints)
     - +8.2 (sign-off)
     - n/a
     - 0
     - as release 1.1
     - :doc:`job_tag`
   * - Release 1.2 plans 12 to 22 (second round)
     - ECO routed (0 router violations), sign-off slack, electrical and equivalence
     - -250.4 to +11.0 (sign-off)
     - not recorded
     - +8.2 (sign-off)
     - n/a
     - 0
     - as release 1.1
     - :doc:`job_tag`
   * - Release 1.2 plan 23 (committed)
     - ECO routed (0 router violations), sign-off slack, electrical and equivalence passed
     - +14.1 (sign-off)
     - 0
     - +8.2 (sign-off)
     - n/a
     - 0
     - as release 1.1
     - :doc:`job_tag`
   * - Release 1.1, clean build of 3da036f
     - final (GDS), whole sign-off PASS (28), project checks 8 of 8, views check passed
     - +21.8 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - 8,482.7 (cells, 153.0 of them spares and ties)
     - :doc:`job_tag`
   * - Release 1.2, clean build of 3da036f (plan 23)
     - ECO routed, whole sign-off PASS (29), project checks 8 of 8, views check passed; --release PASS (30)
     - +14.1 (sign-off)
     - 0
     - +8.2 (sign-off)
     - n/a
     - 0
     - as release 1.1
     - :doc:`job_tag`
   * - Releases 1.1 and 1.2, first clean run of ``make release_1x``
     - both whole sign-offs PASS (27 and 28, no lock beside), project and views checks passed, final DEFs equal to those of 3da036f
     - as the clean build of 3da036f
     - 0
     - as the clean build of 3da036f
     - 0
     - 0
     - as release 1.1
     - runs/release_1x.txt
   * - 667 ps trial placement, released RTL with the tag (43,269 cells)
     - placement (3_6)
     - -89.9 (look-ahead)
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`fast_grade`
   * - 667 ps layouts 1 to 9, released arithmetic (43,220 to 43,405 cells)
     - final (GDS)
     - -36.9 to 0.0 (flow)
     - -3,888 to 0 (flow)
     - 0 violations (flow)
     - 0
     - 0 (router)
     - not recorded
     - :doc:`fast_grade`
   * - 667 ps layout 8, sign-off on a copy
     - placement, structure, crossings, grid, equiv, macros, parasitics, electrical, corners, power and ir passed; slack failed
     - -11.6 (sign-off, 33 endpoints of the stream out)
     - -144.2 (sign-off)
     - passed (sign-off)
     - 0
     - 0 (router)
     - not recorded
     - :doc:`fast_grade`
   * - 667 ps layouts 10 to 12, restructured RTL (44,808 and 56,435 cells)
     - final (GDS)
     - -22.1 to 0.0 (flow); -3.2 after the routed repair
     - -61.4 to 0 (flow)
     - 0 violations (flow)
     - 0
     - 0 (router)
     - not recorded
     - :doc:`fast_grade`
   * - 667 ps layout 12, clean build of 3195ebc
     - whole sign-off FAIL (27 passed, slack failed at one endpoint), project checks 9 of 9, views check failed (3 port checks negative in the views)
     - -5.2 (sign-off)
     - -5.2 (sign-off)
     - +12.0 (sign-off, FF)
     - 0
     - 0
     - not recorded
     - :doc:`fast_grade`
   * - 667 ps layout 13, the stream input gate in SLVT (4291113)
     - final (GDS); sign-off's slack and equiv checks passed, views check passed, scan shift check could not build
     - +1.6 (sign-off)
     - 0
     - +11.8 (sign-off, FF)
     - 0
     - 0 (router)
     - not recorded
     - :doc:`fast_grade`
   * - Release 2.0, clean build of 4a83ffe (layout 13 rebuilt, same final DEF)
     - whole sign-off PASS (28), project checks 9 of 9, views check passed; --release PASS (29) on cc9d1b2
     - +1.6 (sign-off)
     - 0
     - +11.8 (sign-off, FF)
     - 0
     - 0
     - 9,904.1 (cells, 125.2 of them spares and ties)
     - :doc:`fast_grade`
   * - Release 2.0 rebuilt by ``make release_20`` (cc9d1b2 exported into build/release_20)
     - whole sign-off PASS (27, lock and record not applicable), project and views checks passed, final DEF equal to the record's
     - as recorded
     - as recorded
     - as recorded
     - 0
     - 0
     - as recorded
     - :doc:`power_recovery`
   * - 2.1 layout 1, macro gates (release 2.0's tree, leaves 30 ps)
     - final (GDS); project checks 7 of 9 (SLVT 32.8%, core tree span 35.4 ps)
     - +10.3 (flow)
     - 0 (flow)
     - +11.7 (project, FF)
     - 0
     - 0 (router)
     - 9,938.6 (cells)
     - :doc:`power_recovery`
   * - 2.1 layouts 2 to 9, tree and Vt trials (threshold recovery from layout 4 on)
     - final (GDS) each; core tree span 27.9 to 154.9 ps, table in the record
     - +10.3 to +22.4 (flow)
     - 0 (flow)
     - not recorded
     - 0
     - 0 (router)
     - not recorded
     - :doc:`power_recovery`
   * - 2.1 layout with SLVT recovery and release 2.0's tree, copy of the build
     - sign-off's parasitics, corners, slack, clocks, electrical, power and ir passed (goals not measurable in a partial run)
     - +7.4 (sign-off)
     - 0
     - +11.7 (sign-off, FF)
     - 0
     - 0 (router)
     - not recorded
     - :doc:`power_recovery`
   * - Release 2.1, layout 10 (leaves 25 ps), clean build of 08be2fa
     - whole sign-off PASS (28), project checks 9 of 9, views check passed; --release PASS (29) on 2047771
     - +33.6 (sign-off)
     - 0
     - +11.7 (sign-off, FF)
     - 0
     - 0
     - 10,325.8 (sign-off's cell area)
     - :doc:`power_recovery`
   * - CI trial of 08be2fa (.ci/run on a clean checkout, empty HOME, the lock beside it)
     - passed in 18.5 minutes
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router)
     - n/a
     - :doc:`power_recovery`
   * - Early sign-off on release 2.1's placed DEF, with release 2.1's and with the narrowed scan link exceptions
     - early PARTIAL (5 passed) each; the first narrowed form (``-through`` the latch's output) failed the exceptions check
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - n/a
     - :doc:`scan_link`
   * - Release 2.2, scan link exceptions narrowed, layout built again; working build of 61c33b8 (four threads)
     - final (GDS); project checks 10 of 10, same final DEF as the clean build
     - +18.1 (flow)
     - 0 (flow)
     - +11.7 (flow, route repair)
     - 0
     - 0 (router)
     - not recorded
     - :doc:`scan_link`
   * - Release 2.2, clean build of 61c33b8
     - whole sign-off PASS (28), project checks 10 of 10, views check passed
     - +20.0 (sign-off)
     - 0
     - +11.5 (sign-off, FF)
     - 0
     - 0
     - 10,156.4 (sign-off's cell area)
     - :doc:`scan_link`
   * - Release 2.2's release run (``--release`` on the clean build of 61c33b8, moved on to f946dfc)
     - whole sign-off PASS (29), the record check 21 of 21
     - +20.0 (sign-off)
     - 0
     - +11.5 (sign-off, FF)
     - 0
     - 0
     - 10,156.4 (sign-off's cell area)
     - :doc:`scan_link`
   * - CI trial of 40958dd (.ci/run on a clean checkout, empty HOME, the lock beside it)
     - passed in 25.9 minutes; final DEF equal to the clean build's
     - +20.0 (sign-off slack check)
     - n/a
     - +11.5 (sign-off slack check, FF)
     - 0
     - 0 (router)
     - n/a
     - :doc:`scan_link`
