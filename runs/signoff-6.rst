signoff-6: the first RTL changes after freeze and the flow's new repairs, routed and through the ECO
====================================================================================================

``make signoff THREADS=12`` ran in a clean clone of commit a2b9e7b with ``build/`` empty, from 14:13 UTC. That
commit holds the first four RTL changes after freeze (README, section on RTL freeze) and three flow changes of
commit 02f9984: the credit banks' clock branches on the tap nets, clock gate clock pins in the ECO's slew split, and
every trim round routed whole. The design review of the RTL changes (design review, section Changes after RTL
freeze) led to three more RTL changes while the run went on, so this run does not lay out the RTL of main and is
not a release. It serves as the trial of the flow changes on the new RTL. The figures below are the flow's own
timing (the constraints' derates, extraction of the flow) and the project's scripts, not the sign-off command.

Placement, tree and route
-------------------------

The retimed copy of the network reset now reaches the credit stage's bank enables as an ordinary register path. At
placement it was the worst CLK_CORE path (-146.2 ps at SS, ideal clocks), from ``u_net_reset_core_sync`` beside the
reset pin across about 200 um of wire to the credit banks. The repair after the tree took CLK_CORE from -225.8 ps
(propagated clocks) to +10.1 ps with 19 buffers and 199 resized cells, so no change was needed. Global routing had
no overflow, and detailed routing ended with 0 violations.

.. list-table:: Clock tree report, extracted (``scripts/clock_tree_report.py``), ps
   :header-rows: 1

   * - figure
     - 6_route
     - 6_eco
   * - CLK_CORE skew at SS, TT, FF
     - 53.3, 46.1, 43.7
     - 53.0, 46.9, 44.6
   * - CLK_CORE latest register at SS, TT, FF
     - 321.5, 259.0, 227.7
     - 321.3, 258.6, 227.1
   * - CLK_NET skew at SS, TT, FF
     - 47.0, 44.1, 42.8
     - 46.8, 43.8, 42.6
   * - PCLK latest at SS (no skew limit)
     - 269.7
     - 267.9
   * - credit banks at SS (window -5 to 34) and FF (0 to 210)
     - 21.6 to 28.4, 15.2 to 25.9
     - 20.1 to 25.9, 14.4 to 23.9
   * - slot words at SS (up to 96) and FF (from 39)
     - 69.7 to 81.5, 43.7 to 54.6
     - 68.2 to 79.7, 42.8 to 53.3
   * - verdict
     - PASS
     - PASS

On the tap nets the credit banks sit 14.4 ps or more inside their FF window on the ECO database, against 2.2 ps in
run signoff-5. The slots keep 3.8 ps of room at FF. The SRAM clock stage's own FF band (5 to 25 ps for the credit
banks, 44 to 58 ps for the slots) left three macros outside at placement (credit bank 3 at 25.5 ps, two slot words
at 42.1 and 43.7 ps) with their buffers at the end of the size range; all are inside the specification's windows.

ECO
---

The extracted routed database had func setup +2.1 ps at SS and hold +0.4 ps at FF. The ECO split 35 clock nets for
slew, five more than in run signoff-5, which are those of the gate clock pins. It planned 12 delay cells for 11
pins, added 126 slew buffers, 75 hold cells at pins and one setup buffer, and routed all 61,063 nets again from
their guides with 0 violations (peak 33.8 GB at 12 threads).

.. list-table:: On the extracted ECO database (6_eco)
   :header-rows: 1

   * - figure
     - signoff-5
     - signoff-6
   * - func setup at SS, TT, FF
     - -14.8, +170.9, +228.9 ps
     - -2.2, +170.5, +241.2 ps
   * - func hold at SS, TT, FF
     - +21.9, +11.9, +4.9 ps
     - +17.3, +7.6, -0.4 ps
   * - clock slew at TT, register and gate clock pins
     - 45.4 ps, 63.2 ps (3 pins over 60)
     - 47.1 ps, 41.2 ps (none over 60)
   * - hold-repair cells (``scripts/hold_repair.py``)
     - 104.7 um2, 0.96%
     - 105.8 um2, 0.97% (func 53.4, shift 52.8; CLK_CORE 48.8, CLK_NET 56.8, PCLK 0.2)
   * - SLVT share (``scripts/vt_mix.py``)
     - 5.65%
     - 5.28%
   * - utilization (``scripts/utilization.py``)
     - 49.90% (FAIL)
     - 50.09% (FAIL), cells 10,944.6 um2, taps 187.3 um2, macros 10,369.7 um2
   * - CLK_CORE clock cells (``scripts/clock_buffers.py``)
     - 1,583 buffers, 463 padding, 576 gates
     - 1,534 buffers, 397 padding, 549 gates
   * - CLK_NET clock cells
     - 573 buffers, 256 padding, 170 gates
     - 448 buffers, 117 padding, 195 gates

The three gate clock pins over the slew limit in run signoff-5 are gone: the split now sees clock gate pins, and the
worst gate pin is at 41.2 ps at TT. Utilization stays below its target, as the pending row gives.

Trim
----

The trim's plans on the ECO database found 8 hold endpoints under 5 ps at FF (worst -0.2 ps in both modes) and 2
setup endpoints under 10 ps at SS (worst -2.2 ps), so round 1 ran: 8 delay cells, 180 slew and setup buffers, 8
resized cells, then every net routed again from its guides without a first attempt on the changed nets alone.
Before the reroute the trim's own estimate read setup +17.4 ps at SS and hold +5.3 ps at FF. At the time of this
record that reroute was running.

What was not run
----------------

The result of the first trim round and anything after it (further rounds, the final database, GDS, the hand-off
views, the sign-off command and the project's checks on the final database) are not part of this record. The
CLK_CORE tree over the ECO database is in ``signoff-6_clock_tree.png`` (``flow/clock_tree_image.py``): the credit
banks' branch buffers now hang on the taps of the north half. The clock tree report ran on the routed and ECO
databases with the flow's extraction for every corner, as in run signoff-5.
