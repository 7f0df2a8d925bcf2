Runs
====

One row per run of the flow. Timing is ``func`` at SS with 5% derates and
28 ps setup uncertainty, after placement repair with ideal clocks up to run
004, and from sign-off's extracted timing from run 005 on. Figures
rest on the SRAMs' abstract, typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - 3ee6b5f
     - placement
     - -91.5
     - -220,374
     - 27.1 / 4.8
     - not routed
     - not routed
     - 7,998
     - 001-first-placement.rst
   * - 002
     - db524a1
     - placement
     - +0.7
     - 0
     - 29.4 / 4.9
     - not routed
     - not routed
     - 7,896
     - 002-lvt-synthesis.rst
   * - 003
     - 88d5354
     - clock tree, unrepaired
     - -622.8
     - -82,800
     - -613 / -381
     - not routed
     - not routed
     - not measured
     - 003-first-clock-tree.rst
   * - 004
     - f242dd5
     - clock tree, repaired
     - -12.7
     - -14.7
     - +6.5 / -36.1
     - not routed
     - not routed
     - not measured
     - 004-clock-tree-without-matching-delay.rst
   * - 005
     - 3941b09
     - routed, ECO'd, GDS
     - -22.8
     - -108.4
     - -9.4 / -7.6
     - 0
     - 0 router, 84 M6.W.2
     - not measured
     - 005-first-route.rst
   * - 006
     - 3941b09
     - routed, ECO'd, GDS
     - -37.7
     - -970
     - met / -4.0
     - 0
     - 0
     - 8,227
     - 006-own-trunk-and-m7-straps.rst
   * - 007
     - 76a0d3a
     - routed, ECO'd, GDS, full sign-off
     - -59.4
     - -4,665
     - met / met
     - 0
     - 0
     - 8,292
     - 007-eco-with-margins.rst
   * - 008
     - 192de51
     - Vt ECO, GDS, full sign-off
     - -33.4
     - -89
     - met / met
     - 0
     - 0
     - 8,292
     - 008-vt-eco.rst
   * - 010
     - 9a67ca3
     - routed, ECO stopped
     - +6.4 (flow, before ECO)
     - 0
     - -6.8 shift FF (flow, before ECO)
     - 0
     - 0
     - not measured
     - 010-two-columns-first-route.rst
   * - 011
     - ccb334b
     - routed, ECO'd, GDS, full sign-off
     - +11.6
     - 0
     - +8.4 (worst scene)
     - 0
     - 0
     - 6,515
     - 011-scan-tree-and-listed-eco.rst
   * - 012
     - 7eb9f9a
     - routed, ECO'd, GDS, full sign-off
     - +10.9
     - 0
     - +10.6 (worst scene)
     - 0
     - 0
     - 6,525
     - 012-port-register-clocks.rst
   * - 013
     - 88438c5
     - routed, ECO'd, GDS, sign-off stopped at clocks
     - not recorded (flow +20.1)
     - 0
     - not recorded
     - 0
     - 0
     - not recorded
     - 013-sram-clock-buffers.rst
   * - 014
     - 7bb3ff5
     - stopped in detailed routing (rebuild of release 1.0)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not measured
     - 014-clean-build-of-release-1.0.rst
   * - 015
     - a188f09 (trials)
     - global route
     - 0.0 (flow, global route)
     - 0
     - +5.5 FF (flow)
     - 0
     - not routed
     - not measured
     - 015-clock-tree-trials.rst
   * - 016
     - a188f09 to 770e781
     - routed, ECO'd, GDS, full sign-off of both configurations
     - +17.7
     - 0
     - +10.3 (worst scene)
     - 0
     - 0
     - 6,478
     - 016-clock-tree-budget.rst
   * - 017
     - b060eaa
     - release 1.1 rebuilt from empty through the leakage recovery
     - +17.7 (equal to run 016)
     - 0
     - +10.3 (equal to run 016)
     - 0
     - 0
     - 6,478
     - 017-release-1.1-rebuilt.rst
   * - 018
     - 39f2593
     - functional ECO on a copy of run 016's closed database, recovery, full sign-off of both configurations
     - +17.7
     - 0
     - +10.3 (worst scene)
     - 0
     - 0
     - 6,505
     - 018-functional-eco-trial.rst
   * - 019
     - 39f2593
     - release 1.2: release 1.1 rebuilt, functional ECO, recovery, GDS, full sign-off of both configurations
     - +17.7
     - 0
     - +10.3 (worst scene)
     - 0
     - 0
     - 6,505
     - 019-release-1.2.rst
   * - 020
     - 388ee18
     - 1.2 GHz grade: global route (detailed routing stopped)
     - -28.0
     - -174
     - 21.5 / 5.0
     - 0
     - not routed
     - 6,613 (global route, flow)
     - 020-grade-trial.rst
   * - 021
     - 388ee18
     - 1.2 GHz grade with the operand gates on the trunk: GDS, sign-off of the closed database; the port-hold stage (667f021) on its result
     - +13.0
     - 0
     - -0.8 / -2.5, then +6.8 (worst scene)
     - 0
     - 0
     - 6,561
     - 021-operand-gates.rst
   * - 022
     - 667f021
     - 1.2 GHz grade, run 021's tree with double spacing on the upper clock nets: GDS, port hold, sign-off of the closed database (electrical fails: 4 pins over the slew limit)
     - +10.8
     - 0
     - +5.4 (worst scene)
     - 0
     - 0
     - see record
     - 022-clock-spacing.rst
   * - 023
     - 5a3df93
     - release 2.0: release 1.2 rebuilt (equal to run 019) and the 1.2 GHz grade, GDS, recovery, full sign-off of all four configurations
     - +13.0 (grade)
     - 0
     - +6.8 (grade, worst scene)
     - 0
     - 0
     - 6,562 (grade)
     - 023-release-2.0.rst
   * - 024
     - 158635c
     - release 1.3's base, first build with spare cells and double spacing on the upper clock nets: GDS, recovery, sign-off of both (clocks fail: port skew 50.2 ps at SS); the metal ECO on its recovered base, judged with --only
     - +17.7
     - 0
     - +5.8 (worst scene)
     - 0
     - 0
     - 6,634.5
     - 024-release-1.3-base-trial.rst
   * - 025
     - 9cd7862
     - release 1.3's base with the early operand gates: GDS, sign-off of the closed database; recovery, again with input-port paths kept; the metal ECO on it
     - +11.7
     - 0
     - +0.9 (shift SS, reset removal)
     - 0
     - 0
     - 6,662.8
     - 025-release-1.3.rst
   * - 026
     - 64a8e3d
     - two clean builds of all seven configurations, stopped (the ECO route's second attempt in 1d2a8ab, then a full disk); every stage built before the stop equals runs 019, 023 and 025 by digest; sign-off resumed in the second's folder
     - +11.7 (release 1.3)
     - 0
     - +0.9 (release 1.3 closed, shift SS)
     - 0
     - 0
     - 6,662.8 (release 1.3)
     - 026-clean-builds-stopped.rst
   * - 027
     - 95c20ce
     - release 1.3: one clean build of all seven configurations, release 1.2 and 2.0 equal to runs 019 and 023 and release 1.3 to run 025 by digest; full sign-off of all seven, release runs from the checkout, views
     - +11.7 (release 1.3)
     - 0
     - +0.9 (release 1.3 closed, shift SS)
     - 0
     - 0
     - 6,662.8 (release 1.3)
     - 027-release-1.3.rst
   * - 028
     - 5f52494
     - four-column derivative: first full pass to GDS on its own outline (slew repair resumed with 735bed1), leakage recovery; SIGNOFF PASS on the closed and the recovered database, recorded
     - +15.3
     - 0
     - +23.4 / +7.5
     - 0
     - 0
     - 8,599.7
     - 028-c4-first-pass.rst
   * - 029
     - 735bed1
     - four-column derivative, second pass with the 6 x 5 spare grid, the reg_clk root buffer and the port registers balanced on the global routes: GDS and sign-off of the closed database, not recorded
     - +19.8
     - 0
     - +1.7 (func FF)
     - 0
     - 0
     - 8,595.4
     - 029-c4-second-pass.rst
   * - 030
     - dc09077
     - four-column derivative, closure on the frozen RTL (accumulator and requantizer gates on their own tap, rebuffered placement, chains stitched on the tree; from run 029's placement, slew repair run three times): GDS, leakage recovery, views; SIGNOFF PASS on the closed and the recovered database, recorded
     - +12.2
     - 0
     - +28.6 / +11.3
     - 0
     - 0
     - 8,483.5
     - 030-c4-closure.rst
   * - 031
     - 60aeb18
     - release 3.0: one clean build of all nine configurations, the released seven equal to runs 019, 023 and 025 and the derivative to run 030 by digest at every stage; full sign-off of all nine, release runs of the derivative's two from the checkout, views named lahore_sce_c4 and their checks
     - +12.2 (derivative)
     - 0
     - +28.6 / +11.3 (derivative)
     - 0
     - 0
     - 8,483.5 (derivative)
     - 031-release-3.0.rst
   * - 032
     - 73ac43c
     - release 3.0's power before release 3.1: sign-off's power check again on both of run 031's databases, equal to run 031's figures and per-instance tables; breakdown by class, unit and clock-gate group
     - +12.2 (as run 031)
     - 0
     - +28.6 / +11.3 (as run 031)
     - 0
     - 0
     - 8,483.5 (as run 031)
     - 032-c4-power-reference.rst
   * - 033
     - ed0eaa1, 7ed0376
     - release 3.1, three attempts at the energy target (hit-list and walker gates; with the counter gates and a tree without dummy loads; with the leaf clock nets at double spacing): GDS, leakage recovery and sign-off's power check of the first two, the third judged on its routed database and stopped in its ECO routing; full sign-off of attempt 2's closed database (electrical fails on slew)
     - +10.3 (attempt 2)
     - 0
     - +8.1 (attempt 2, FF)
     - 0
     - 0
     - 8,419.3 (attempt 2)
     - 033-c4lp-attempts.rst
   * - 034
     - 9c97fc4
     - global route in all four; the grade's closed database; stopped before sign-off
     - -11.6 / -13.2 / -5.7 / -35.9 (global route: release 1.2, grade, release 1.3, derivative)
     - -18.7 / -78.5 / -5.9 / -1,431.9
     - +14.3 / +4.5 (release 1.2)
     - 0
     - not judged
     - not judged
     - 034-mends-first-layouts.rst
   * - 035
     - 51855d2, 3cb0f5d, 4b8d8b5
     - sign-off of run 034's release 1.2, release 1.3 and derivative databases (all fail); the four built again from the tree (the derivative from the floorplan); release 1.2's closed and recovered databases signed off; the grade's closed database fails rtl alone; the derivative in its slew repair
     - +18.1 / +14.1 (sign-off, release 1.2 closed / recovered); +16.6 (grade closed); -6.9 / -3.7 (sign-off, run 034's release 1.2 and derivative)
     - 0 (release 1.2)
     - +8.7 / +10.1 (sign-off worst, release 1.2 closed / recovered)
     - 0
     - release 1.2 and grade: drc passes
     - 6,612.8 (release 1.2 closed); 6,628.5 (grade closed)
     - 035-mends-closure.rst
   * - 036
     - cf24ea0, b6be3cb
     - the grade's closed database signed off; views of release 1.2, the grade and release 1.3 written and checked; the derivative's third slew round and second port-setup round, its closed and recovered databases signed off and its views written
     - +16.6 (sign-off, grade closed); +9.0 / +9.0 (sign-off, derivative closed / recovered)
     - 0
     - +2.2 (sign-off worst, grade closed); +10.7 / +11.0 (derivative closed / recovered)
     - 0
     - grade and derivative: drc passes
     - 8,569.6 (derivative closed)
     - 036-mends-signoff.rst
