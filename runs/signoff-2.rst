signoff-2: the ECO again with the scan and test cases lifted and 15 ps margins
===============================================================================

Run signoff-1 left setup 15.8 ps short at SS on one endpoint, hold 9.7 ps short at FF on two, and 25 pins over the
slew limit at SS, all from its ECO. The ECO's estimate with the new nets unextracted had read setup +0.3 ps and hold
+5.0 ps at FF, so the full reroute moved setup by 16 ps and hold by 15 ps. The slew misses were the first links of
the reordered chains, up to 399 um from their ``scan_in`` gates, and the select net of the PCLK clock mux, which
the func case analysis holds constant, so that no repair touched them.

Commit 76f8ca2 lifts the case on ``scan_en`` and ``test_mode`` around the ECO's ``repair_design`` and raises the
margins of the hold plans, the hold repair and the setup repair to 15 ps. Run signoff-2 is ``make signoff`` at that
commit in a clone whose build is a copy of the build of signoff-1. Every stamp up to the extraction matched, so the
run started at the hold plans, on the same routed database.

.. code-block:: text

   ECO plan func FF: 5501 endpoints under 15 ps, worst -16.5 ps, 0 of them ports
   ECO plan shift FF: 5390 endpoints under 15 ps, worst -70.9 ps, 0 of them ports
   ECO plans: 5626 pins, 5635 delay cells, 0 cut for setup
   [INFO RSZ-0034] Found 76 slew violations.
   [INFO RSZ-0038] Inserted 134 buffers in 76 nets.
   ECO: 8845 new or changed cells, 58198 nets routed again from their guides
   after the edits, new nets unextracted: SS setup 15.5 ps hold 15.2 ps
   after the edits, new nets unextracted: TT setup 140.2 ps hold 21.3 ps
   after the edits, new nets unextracted: FF setup 209.2 ps hold 15.0 ps

.. list-table:: The ECO of both runs
   :header-rows: 1

   * - 
     - signoff-1
     - signoff-2
   * - hold plan margin, endpoints planned at FF (func, shift)
     - 5 ps, 146 and 101
     - 15 ps, 5,501 and 5,390
   * - delay cells from the plans
     - 311
     - 5,635
   * - slew repair
     - 57 pins, 60 buffers
     - 76 pins, 134 buffers (cases lifted)
   * - new or changed cells
     - 647
     - 8,845
   * - estimate before routing: setup SS, hold FF
     - +0.3 ps, +5.0 ps
     - +15.5 ps, +15.0 ps
   * - router violations after iterations 0 to 5
     - 22,040, 4,834, 4,361, 150, 11, 0
     - 26,422, 6,894, 6,156, 631, 498, 320

A 15 ps hold margin at FF takes in most scan links and short register paths, so the plans grew to 5,635 delay
cells, and the routing converged more slowly than in signoff-1. After its 12 iterations the router left 7
violations (``[INFO DRT-0199] Number of violations = 7``), in 65 minutes against 46.

The run was stopped after the final stage, while the views were written, to land the work within the session. The
slack and electrical checks of the sign-off command then ran alone on its final database (``signoff run --only
slack,electrical``, so no sign-off), and none of the other checks, the views or the own scripts ran.

.. list-table:: Sign-off slack and slew, ps
   :header-rows: 1

   * - 
     - signoff-1
     - signoff-2
   * - func setup SS
     - -15.8 (1 endpoint)
     - -32.7 (14 endpoints)
   * - hold TT, both modes
     - +0.5
     - -0.3 (1 endpoint)
   * - hold FF, both modes
     - -9.7 (2 endpoints)
     - -10.0 (1 endpoint)
   * - pins over the slew limit at SS, TT, FF
     - 25, 19, 27 (worst 824)
     - 30, 0, 0 (worst 414, the PCLK clock mux input)

The lifted case cleared the scan links from the ``scan_in`` gates: no pin is over the limit at TT or FF, and the
worst at SS is now the PCLK clock mux input behind repair buffers. The wider margins made setup worse and left the
same hold endpoint (``u_launch_queue.u_candidate.q[22]`` into ``u_credit_stage.e_node[3]``) failing, so the flow
keeps signoff-1's margins of 5 ps for hold and 0 ps for setup in the ECO, with the case lifted for slew repair. That
combination has not been run. The best routed database stays that of signoff-1.
