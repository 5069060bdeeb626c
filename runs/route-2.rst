route-2: the outline from run route-1, routed clean, ECO and the full sign-off
===============================================================================

Run route-1 and its full sign-off left the following causes: the bus ports were split into bits, so the bench did
not bind to the netlists; synthesis widened an array, so equivalence paired the wrong flops; the band between the
slot and credit rows overflowed at global route, and the router left 1,930 violations; ``test_mode`` had no buffer
tree; repair removed port buffers; and hold failed after extraction at every corner. This run takes the committed
RTL through the whole flow again with these changes:

* synthesis keeps bus ports whole and maps arrays to flops at their declared width before the memory pass;
* the outline is recomputed from the routed area of run route-1 (469.8 x 93.96 um, 340 rows), and the credit
  table moves 20 um east, so that the band between the slot and credit rows is 35.8 um tall and 41.6 um long;
* placement buffers every port and builds the ``scan_en`` and ``test_mode`` trees with the case lifted, and the
  setup repairs keep port buffers;
* the tree builder clusters clock gates within 40 um (run cts-3), and skew buffers take the leaf driver's master;
* detailed routing may take twelve iterations;
* an ECO on the routed database extracts it, plans hold in one session for each mode and corner, repairs setup and
  routes the changed nets and their neighbours again.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 49,104 cells, 17,907 um2 with macros
   * - placement
     - 369 input and 355 output port buffers; SS setup CLK_CORE +14.7 ps, CLK_NET +40.9 ps (placement parasitics);
       20,168 um2 with macros (47%)
   * - clock tree
     - skew stage: CLK_CORE 368.1 to 428.0 ps at SS, 228.4 to 258.3 ps at FF; CLK_NET 292.1 to 324.9 ps at SS;
       10 SRAM clocks outside 30 to 40 ps after legalization
   * - repair after the tree
     - 4,189 hold buffers and 3,028 delay cells at pins; SS setup CLK_CORE +11.1 ps, CLK_NET +11.7 ps; 22,064 um2
       with macros (51%)
   * - global route
     - no overflow (467 in run route-1); repair 73 setup buffers and 1,338 hold buffers; then CLK_CORE -131.1 ps
       (37 endpoints) and CLK_NET -11.9 ps at SS, hold -36.3 ps, all on global-route parasitics
   * - detailed route
     - 27,166, 5,178, 4,069, 86, 12, 9, 9 and 0 violations after iterations 0 to 7 (49 minutes, 8 threads)
   * - extracted, before the ECO
     - setup -121.7 ps at SS, +115.1 ps at TT, +201.1 ps at FF; hold -10.0, -26.5 and -32.8 ps
   * - ECO
     - 992 delay cells on 962 pins from the plans, 185 more at pins, 56 cells resized and 6 buffers for setup;
       1,233 new or changed cells, whose nets and those of their 7,665 neighbours (12,668 nets) were routed again

The global route had no overflow, and the detailed router reached no violation in eight iterations, where run
route-1 had stopped at 1,930. The shift hold plans matched the func plans (worst -34.7 ps at FF in both), because
the port buffers now stand between ``scan_in`` and its gate.

The ECO did not route clean. In its first detailed route the router stopped at a pin that a new neighbour had left
without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_network.g_vc\[1\].u_transmit_fifo.g_entry\[6\].word\[39\]_reg/SE does not have access point

The stage then took the wires off that pin's net and routed again. That pass went past the pin, but it started
with the 8,671 violations left by the stopped one and ended with exactly as many after twelve iterations (no change
from iteration 4 on, 45 minutes). The final stage therefore took the routed database without the ECO, and the
ECO is taken in only with ``make final ECO=1``. A second attempt kept a free site on each side of every new cell
during legalization, and the router stopped at the same pin about 15 minutes in. That flop is in no hold plan, and
the padding did not change the outcome. The attempt was stopped, the padding was not kept, and the cause is not
found.

Sign-off
--------

``signoff run signoff/rosario_ami.toml --record -j 8`` on the final database, 20 minutes:

.. code-block:: text

   SIGNOFF FAIL rosario_ami (not signed off): 18 passed; failed: gatesim, rtl, power, ir, drc, lvs, goals, record;
   open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Gate-level simulation, equivalence, power, IR drop, DRC, LVS, goals and record failed only on their pending rows,
which were left from run route-1 and were removed after this run. Every item of those checks passed.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst setup
     - worst hold
   * - func
     - SS
     - -121.7 ps (36 endpoints)
     - -10.0 ps (31 endpoints)
   * - func
     - TT
     - +99.3 ps
     - -27.1 ps (185 endpoints)
   * - func
     - FF
     - +192.3 ps
     - -34.7 ps (617 endpoints)
   * - shift
     - SS
     - +4,389.0 ps
     - -21.3 ps (35 endpoints, from ``scan_in[0]``)
   * - shift
     - TT
     - +4,594.9 ps
     - -29.2 ps (189 endpoints)
   * - shift
     - FF
     - +4,692.4 ps
     - -34.7 ps (620 endpoints)

.. list-table::
   :header-rows: 1

   * - check
     - route-1
     - route-2
   * - global-route overflow, router violations
     - 467, 1,930
     - 0, 0
   * - DRC, LVS
     - 70 markers, 84 shorts
     - pass (94 of 470 windows read), pass
   * - gate-level simulation, equivalence
     - not run, 815 registers differ
     - pass, pass
   * - power, IR drop
     - not measured
     - 156.6 mW at TT, 1.19% VDD and 1.21% VSS
   * - port buffers, capacitance
     - 90 ports without buffer, 1 pin over
     - pass, pass
   * - slew over the limit at SS
     - 2,054 pins
     - 930 pins (worst 567 ps)
   * - port skew, clock slew at TT
     - 66 port registers over, 500 pins over
     - pass, 117 pins over (worst 111.1 ps)
   * - CLK_CORE register skew at SS, TT, FF
     - 103.7, 76.8, 61.4 ps
     - 79.3, 59.4, 47.7 ps
   * - CLK_CORE insertion delay at SS
     - 349.1 ps
     - 308.9 ps
   * - SRAM clock offset at FF
     - 10.8 ps late to 49.5 ps early
     - 2.9 ps late to 56.4 ps early (29 of 41 pins outside)
   * - hold-repair cells
     - 9.68%
     - 10.03% (1,174.2 um2 of 11,705.7 um2)
   * - SLVT share
     - 0.84%
     - 0.63%
   * - utilization
     - 61.7% at 432.0 x 86.4 um
     - 51.86% at 469.8 x 93.96 um
   * - scan shift simulation, four-state reset simulation
     - pass, pass
     - pass, pass

The skew and insertion figures come from ``scripts/clock_tree_report.py`` on the final database, the hold-repair
share from ``scripts/hold_repair.py`` (which now also counts the cells of the global-route and ECO repairs), and
the utilization from ``scripts/utilization.py``. The hand-off views (``make views``) were written, one corner to a
session, and were not read back.

Slew over 320 ps at SS remains on 930 pins, because no slew repair runs after placement. The clock slew misses are
on register clock pins of the receive dispatch stage. Neither was analysed further in this run.

Correction
----------

The skew, insertion and SRAM offset figures above came from the clock tree report's own extraction, which did not
reach the timer: without a SPEF round trip every wire read 0 fF. Read again with the extracted parasitics of this
run (run calibration-1), CLK_CORE skew is 95.1, 86.5 and 82.5 ps at SS, TT and FF and insertion 437.1 ps at SS,
all over their limits. The report now writes and reads a SPEF.
