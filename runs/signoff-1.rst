signoff-1: make signoff from a clean checkout
==============================================

The first run of ``make signoff`` on a clean clone of main with an empty ``build/``, at 8 threads. It began at
commit a119e98 (scan chains along the tree, calibrated estimates, SRAM windows by group, views read back). Before
the ECO stage started, the checkout was advanced to 4cc3018, which changed only ``flow/eco.tcl`` (clock leaves split
for slew) and run records, so no earlier stage was affected.

The hold plans then stopped:

.. code-block:: text

   Error: shift.sdc, 34 shift.sdc: 0 clock muxes between pclk and scan_clk

The tree stage's wire repair had put three buffers between ``pclk`` and the PCLK clock mux, once the calibrated
clock wire made that net look slow, and the shift constraints looked for the mux only three cells from the port.
Commit c333459 looks eight cells deep, and drops the shift constraints from the stamps of the tree repair and
route stages, which never read them. Those two stamps in the run's build were written again for the new input
lists (the databases, scripts and func constraints that they hash are unchanged), and ``make signoff`` went on from
the hold plans on the same routed database.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree repair
     - scan reorder: 11,828 of 14,442 links within a leaf net (2,735 before), 239 buffers removed; 393 buffers for
       137 slew pins; setup +8.2 ps at SS on placement parasitics; 3,965 hold buffers, no at-pin cells
   * - global route
     - 0 overflow, 771,783 um (route-2: 730,800 um); 450 buffers for 242 slew pins; 528 hold buffers. A fresh global
       route of the stored database reads CLK_CORE setup -59.2 ps at SS
   * - detailed route
     - 0 violations after 8 iterations, 48 minutes
   * - extracted, before the ECO
     - setup -222.3 ps at SS, +137.4 TT, +209.1 FF; hold -36.8, -3.9, -15.3 ps (func)
   * - hold plans, endpoints under 5 ps
     - func 152, 90, 146 and shift 158, 90, 101 at SS, TT, FF (route-2: 617 and 620 at FF)
   * - ECO edits
     - 28 clock leaves split, 311 delay cells on 304 pins, 60 buffers for 57 slew pins, 5 hold buffers, 52 setup
       endpoints repaired; 647 new or changed cells; estimate with the new nets unextracted: setup +0.3 ps, hold
       +5.1, +10.3, +5.0 ps
   * - ECO routing
     - all 65,237 nets routed again from their guides, 0 violations after 8 iterations, 46 minutes, no DRT-1231

The func hold misses before the ECO were the slot read registers of word 3 at SS (``g_word[3].u_read_data.q[49]``,
-36.8 ps), which take the slot macros' outputs. Those macros were 60 to 131 ps early at SS, and the window's
derivation bounds hold out of the macros at FF only, where the same paths kept their margin.

Sign-off
--------

``SIGNOFF FAIL rosario_ami (not signed off): 25 passed; failed: clocks; open: slack, electrical``. The clocks
check failed only on the pending row left from route-2: clock slew and port skew pass. Every item of bench,
coverage, mutants, equivalence, RTL equivalence, gate-level simulation, crossings, power, IR, routing, DRC and LVS
passed.

.. list-table:: Worst slack, ps
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - route-2, func
     - -121.7
     - +99.3
     - +192.3
     - -10.0
     - -27.1
     - -34.7
   * - signoff-1, func
     - -15.8 (1 endpoint)
     - +125.3
     - +192.3
     - +8.1
     - +0.5
     - -9.7 (2)
   * - route-2, shift
     - +4,389.0
     - +4,594.9
     - +4,692.4
     - -21.3
     - -29.2
     - -34.7
   * - signoff-1, shift
     - +4,344.7
     - +4,381.7
     - +4,403.2
     - +8.1
     - +0.5
     - -9.7 (2)

.. code-block:: text

   setup func SS
     0.4368 ^ u_transmit.u_slot_buffer.read_word[0]_reg/CLK   (7 delay buffers at the root of the ungated tree)
     0.5102 v u_transmit.u_slot_buffer.read_word[0]_reg/QN
     1.5549 v u_transmit.u_staging_queue.g_vc[1].u_output.q[123]_reg/D
     1.5898 ^ u_transmit.u_staging_queue.g_vc[1].u_output.q[123]_reg/CLK   (behind the staging clock gate)
    -0.0158   slack (VIOLATED)

   hold func and shift FF
     0.2472 ^ u_transmit.g_vc[1].u_launch_queue.u_candidate.q[22]_reg/QN
     0.2622 v u_transmit.u_credit_stage.e_node[3]_reg/D
     0.2719   data required time
    -0.0097   slack (VIOLATED)

Slew is over the limit on 25, 19 and 27 pins at SS, TT and FF (route-2: 930, 65, 38). The worst are the first scan
inputs of reordered chains, 387 to 399 um of wire from their ``scan_in`` gates at the west edge (``fifo_data[47]``
SI, 824 ps at SS), and the select net of the PCLK clock mux, 251 um from its inverter (661 ps). Both nets are
constant under the func case analysis, so no repair touched them.

Own checks and views
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - read_views
     - pass: LEF and GDS pins and size, Liberty against flat timing within 1.2 ps, every mode and corner equal to
       the sign-off figures
   * - utilization
     - pass, 51.64% (65,387 cells, 11,611.5 um2)
   * - vt_mix
     - pass, SLVT 1.12% of cells
   * - clock_tree_report
     - fail: CLK_CORE skew 208.0, 168.0, 148.0 ps and insertion 556.3, 433.0, 366.8 ps at SS, TT, FF; PCLK insertion
       351.2 ps at SS; credit bank 3 at -8.1 ps at SS against -5 to 34
   * - scan_shift_sim
     - pass, 24 chains, 0 mismatches
   * - reset_sim
     - pass
   * - hold_repair
     - failed in the run on 13 delay cells that reach no endpoint in func; read again with the script's
       fallback through every arc: pass, 361.9 um2, 3.12% (func 279.6, shift 89.3 um2)

The 13 cells sit on the first links of chains behind their ``scan_in`` gates, which the func case analysis holds
constant, so they had no timing fanout. The script now traces such cells through every arc.

The latest CLK_CORE register (``g_word[3].u_read_data.q[87]``, 556.3 ps at SS) hangs on the slot read clock gate,
whose ICGx2 drives 18.5 fF to its tree's first buffer (123.9 ps of slew, 106.8 ps of delay), with two more levels
and a skew buffer below. The skew stage had padded that leaf as early at placement. The tree is the limit on
skew and insertion, and on the remaining setup path.

Figures and commits
-------------------

Sign-off figures come from ``build/signoff/rosario_ami`` of the run, written to runs/signoff.csv by ``--record``.
The checkout at the end of the run was c333459. The next run (signoff-2) repeats the ECO with the scan and test
cases lifted for slew repair and with 15 ps margins for hold and setup, which the reroute's shift against the
estimate of this run sets.
