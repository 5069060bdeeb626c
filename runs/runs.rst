Runs
====

Each row is one pass of the flow that decided something. Timing is setup at SS in ``func`` with placement
parasitics unless the stage says otherwise. Hold, overflow and DRC are only known after the stages that produce
them, so a dash means that stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - CLK_CORE WNS
     - CLK_CORE TNS
     - CLK_NET WNS
     - hold WNS
     - overflow
     - DRC
     - standard-cell area
   * - place-1
     - placement, 32 coalescer entries
     - -1366.5 ps
     - -459.5 ns
     - +39.5 ps
     - \-
     - \-
     - \-
     - not recorded (20,707 um2 with macros)
   * - place-2
     - placement, 16 entries
     - -358.0 ps
     - -50.8 ns
     - -7.9 ps
     - \-
     - \-
     - \-
     - about 9,400 um2
   * - cts-1
     - clock tree on place-2, with repair
     - +0.2 ps
     - 0
     - +5.3 ps
     - -61 ps at FF
     - \-
     - \-
     - 11,059 um2
   * - place-3
     - placement, restructured transmit path
     - -178.7 ps
     - -7.26 ns
     - +36.8 ps
     - \-
     - \-
     - \-
     - 9,931 um2
   * - place-4
     - placement, select restructuring
     - +50.4 ps
     - 0
     - +65.4 ps
     - \-
     - \-
     - \-
     - about 9,740 um2
   * - cts-2
     - clock tree on place-4, skew and SRAM stages, timing and hold repair
     - +13.0 ps
     - 0
     - +18.3 ps
     - +10 ps margin met at FF (placement parasitics)
     - \-
     - \-
     - about 11,870 um2
   * - route-1
     - routed (seven detailed-route iterations), filled, GDS, every sign-off group
     - -128.9 ps (extracted)
     - -2.89 ns
     - +29.2 ps (extracted)
     - -80.9 ps (shift, SS)
     - 467 at global route
     - 1,930 router violations; 70 deck markers, 84 shorts
     - 11,801 um2
   * - cts-3
     - clock trees on the first placement at the 469.8-um outline
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - route-2
     - 469.8 x 93.96 um outline, routed, filled, GDS, views, full sign-off (ECO tried, not taken)
     - -121.7 ps (extracted)
     - -1.16 ns
     - +5.6 ps (extracted)
     - -34.7 ps (func and shift, FF)
     - 0 at global route
     - 0 router violations; deck and LVS pass
     - 11,706 um2
   * - cts-4
     - three clock tree trials for leaf slew on the route-2 placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - cts-5
     - scan chains along the tree, calibrated estimates, through global route
     - -37.7 ps (global route)
     - \-
     - \-
     - -7.0 ps (func, FF, global route)
     - 0 at global route
     - \-
     - 11,424 um2 after the tree
   * - signoff-1
     - ``make signoff`` from a clean checkout: routed, ECO with full reroute, filled, GDS, views read back, full
       sign-off
     - -15.8 ps (extracted, 1 endpoint)
     - -0.02 ns
     - +2.7 ps (extracted)
     - -9.7 ps (func and shift, FF, 2 endpoints)
     - 0 at global route
     - 0 router violations; deck and LVS pass
     - 11,611 um2
   * - signoff-2
     - the ECO of signoff-1's routed database again, scan and test cases lifted for slew repair, 15 ps margins;
       stopped after the final stage
     - -32.7 ps (extracted, 14 endpoints)
     - -0.20 ns
     - not read
     - -10.0 ps (func and shift, FF, 1 endpoint)
     - 0 at global route
     - 7 router violations
     - not read
   * - cts-6
     - SLVT clock cells, ICGx4 on gates over 32 registers, through the tree repair
     - +11.7 ps (after the tree)
     - 0
     - +6.7 ps
     - \-
     - \-
     - \-
     - 21,864 um2 with the tree
   * - trim-1
     - trim on signoff-1's ECO database: extracted, hold planned again, repaired, only changed nets routed
     - -21.1 ps (extracted, 3 endpoints)
     - not read
     - not read
     - -3.4 ps (func and shift, FF, 3 endpoints)
     - \-
     - 0 router violations
     - not read
   * - signoff-3
     - ``make signoff`` from a clean checkout: SLVT tree, ECO, trim (second attempt after DRT-1231), views, own checks
     - +16.1 ps (extracted)
     - 0
     - +22.8 ps
     - -2.6 ps (func and shift, FF, 1 endpoint)
     - 0 at global route
     - 0 router violations
     - 11,418.8 um2
   * - signoff-4
     - signoff-3's build with a second trim, ``make signoff`` at release 1.0 (commit 23e49be): SIGNOFF PASS
     - +16.3 ps (extracted)
     - 0
     - +22.8 ps
     - +4.5 ps (func, FF)
     - 0 at global route
     - 0 router violations
     - 11,421.1 um2
   * - release-1.0
     - ``signoff run --release`` beside signoff-4: SIGNOFF PASS, 29 checks
     - as signoff-4
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - cts-7
     - tree stage alone on signoff-4's placement: the structured CLK_CORE, CLK_NET and PCLK trees and their trials
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - route-3
     - the structured tree (commit 0abea3b) routed from release 1.0's synthesis and placement, extracted, before the
       ECO; clock tree report PASS
     - -61.1 ps (extracted)
     - -0.3 ns
     - +22.7 ps
     - -7.9 ps (func, TT and FF)
     - 0 at global route
     - 0 router violations
     - 10,812.0 um2
   * - route-4
     - route-3 with PCLK by structure, macro buffers from ``BUFx6f`` and a 50-ps FF padding window, routed and
       extracted before the ECO; clock tree report FAIL (FF skew 73.5 ps passes, two credit banks 0.8 ps late)
     - -24.1 ps (extracted)
     - not recorded
     - not recorded
     - -18.2 ps (func, FF)
     - 0 at global route
     - 0 router violations
     - not recorded
   * - trim-2
     - the trim in rounds on a copy of signoff-4's ECO database, 4 threads: round 1 left hold -2.6 ps at FF, round 2
       met every margin, round 3 not run
     - +16.3 ps (after round 2, extracted)
     - \-
     - \-
     - +5.1 ps (func, FF)
     - \-
     - 0 router violations (both rounds)
     - \-
   * - signoff-5
     - the release 1.1 run: clean clone of 8a361dc, routed and through the ECO, stopped in the first trim round
       (DRT-1231 in all three attempts); clock tree report PASS on the routed and ECO databases, utilization 49.90%;
       resumed at 770d9c3 in the same build: round 1 routed in full (0 violations), round 2 in full again at the end
     - -14.8 ps (ECO database, extracted)
     - not recorded
     - not recorded
     - +0.6 ps (shift, FF, ECO database)
     - 0 at global route
     - 0 router violations (route and ECO)
     - 10,866.3 um2 (ECO database)
   * - place-5
     - placement of the RTL after the changes after freeze (commit 45a98dd, as the landing checks run it)
     - +0.3 ps
     - 0.0 ns
     - -8.4 ps
     - \-
     - \-
     - \-
     - 10,092 um2
   * - signoff-6
     - trial of the flow on the first four RTL changes after freeze: clean clone of a2b9e7b at 12 threads, one trim
       round routed whole, sign-off on the final database with every layout check passing (SIGNOFF FAIL on the
       unrecorded run's ``record`` alone); clock tree report PASS on the final database
     - +14.2 ps (sign-off, final)
     - 0.0 ns
     - not recorded
     - +5.6 ps (both modes, FF, sign-off)
     - 0 at global route
     - 0 router violations, 0 DRC violations
     - 10,960.2 um2
   * - signoff-7
     - release 1.1: the RTL of main, clean clone at 12 threads, route and ECO at ddd4f12, the trim with SRAM clock
       offsets at a2caea2 (two rounds), sign-off on the final database: SIGNOFF PASS (recorded); clock tree report PASS, utilization 50.62% (FAIL)
     - +27.9 ps (sign-off, final)
     - 0.0 ns
     - not recorded
     - +5.2 ps (both modes, FF, sign-off)
     - 0 at global route
     - 0 router violations, 0 DRC violations
     - 11,174.1 um2
   * - release-1.1
     - ``signoff run --release`` beside signoff-7: SIGNOFF PASS, 29 checks
     - as signoff-7
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - signoff-8
     - the eighth change after freeze: clean clone of f778af3 at 12 threads, one trim round (decided at 7b7dfa3),
       sign-off on the final database: SIGNOFF FAIL on slew (one net, 367.2 ps at FF) and one shift hold at FF
     - +17.2 ps (sign-off, final)
     - 0.0 ns
     - not recorded
     - -2.4 ps (shift, FF, sign-off)
     - 0 at global route
     - 0 router violations, 0 DRC violations
     - 10,934.9 um2
   * - signoff-9
     - release 1.2: the fix stage on the trim database of signoff-8 (slew buffers on two nets, 24 scan chain heads
       delayed), routed again, sign-off on the final database: SIGNOFF PASS (recorded); clock tree report FAIL (one
       slot macro 0.2 ps below its FF window), utilization 50.07% (FAIL)
     - +15.0 ps (sign-off, final)
     - 0.0 ns
     - not recorded
     - +4.8 ps (both modes, FF, sign-off)
     - \-
     - 0 router violations, 0 DRC violations
     - 10,937.0 um2
   * - release-1.2
     - ``signoff run --release`` beside signoff-9: SIGNOFF PASS, 29 checks
     - as signoff-9
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - tree-study-1
     - tree stages alone on the placement of commit 8a361dc, five variants of where the credit and slot SRAMs join the
       tree (none taken): credit banks on the tap nets reach their targets; every slot variant tried missed at FF
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

Each run named here has a record of its own in this folder, and run calibration-1 records the wire estimates
against the extraction of route-2. function-1 and function-2 record the function checks
of the place-3 and place-4 RTL. The pictures in this folder are the placed layout of place-4, the routed layout of the final database of release 1.2 (signoff-9) and the CLK_CORE trees of route-3, of the ECO databases of signoff-5 and signoff-6 and of the final databases of signoff-7 and signoff-9.
