signoff-6: the first RTL changes after freeze and the flow's new repairs, from a clean clone to sign-off
========================================================================================================

``make signoff THREADS=12`` ran in a clean clone of commit a2b9e7b with ``build/`` empty, from 14:13 UTC. That
commit holds the first four RTL changes after freeze (README, section on RTL freeze) and three flow changes of
commit 02f9984: the credit banks' clock branches on the tap nets, clock gate clock pins in the ECO's slew split, and
every trim round routed whole. The design review of the RTL changes (design review, section Changes after RTL
freeze) led to three more RTL changes while the run went on, so this run does not lay out the RTL of main and is
not a release. It serves as the trial of the flow changes on the new RTL. Until the section on the final database,
the figures are the flow's own timing (the constraints' derates, extraction of the flow) and the project's
scripts.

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
Before the reroute the trim's own estimate read setup +17.4 ps at SS and hold +5.3 ps at FF. The reroute routed
61,716 nets with 0 violations. On its extracted database the six plan sessions found no endpoint under the margins
(func setup +14.2 ps at SS, hold +5.6 ps at FF; shift hold +5.1 ps at FF), so round 2 did not run and the first
round's database is the trim's result. The trim took 1 h 10 min.

Final database and sign-off
---------------------------

The run was stopped by hand at the start of ``make final``, so that a second run could use the memory, and was then
taken on in the same build: ``make final gds THREADS=12`` (which redid no earlier stage) and ``signoff run
signoff/rosario_ami.toml -j 12 --out build/signoff/run6``, without ``--record``, followed by the project's checks on
``7_final.odb``. So this is not one uninterrupted ``make signoff``, and the hand-off views and their read-back, and
``make formal``, were not run.

The sign-off command gives SIGNOFF FAIL with 27 checks passed. Every check of the layout passes: placement, grid,
routing (0 router violations), parasitics, corners, slack, electrical, clocks, power, ir, drc (0 violations on the 94
windows that the deck read), lvs, macros, constrained, exceptions, sdc, crossings, equiv, rtl and gatesim. The one
failure is ``record``, which compares the run with the figures recorded for release 1.0 (cell area 10,960 against
11,421 um2, wire length 617,015 against 632,260 um); a run with ``--record`` writes the new figures instead. ``lock``
is not applicable from the clone's folder, which has no lock beside it. Mutants pass at 100% and 85% control with
survivors 94, 102 and 106 of this commit, which the tests on main now kill (94, 106) or prove (102).

.. list-table:: Sign-off figures of the final database (``report.json``)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - func setup
     - +14.2 ps
     - +161.3 ps
     - +224.9 ps
   * - func hold
     - +24.7 ps
     - +14.0 ps
     - +5.6 ps
   * - shift setup
     - +4,349.9 ps
     - +4,387.0 ps
     - +4,404.8 ps
   * - shift hold
     - +24.7 ps
     - +14.0 ps
     - +5.6 ps

Power at TT on the workload is 160.4 mW, 9.3 mW of it in the clock network, and static IR drop is 1.21%. The worst
clock slew is 47.2 ps and port skew 41.7 ps. The worst setup and hold path of each mode are in
``signoff-6_paths.txt`` (``scripts/path_excerpts.py``); the worst func setup path still runs from the slot read-word
register to a staging VC1 output register.

The project's checks on ``7_final.odb``: the clock tree report passes (CLK_CORE skew 52.3, 46.3, 44.0 ps at SS, TT,
FF, latest register 320.7, 258.0, 226.6 ps; CLK_NET skew 47.1, 44.2, 42.9 ps; credit banks 21.0 to 25.7 ps at SS and
15.1 to 23.7 ps at FF, slots 42.9 to 53.4 ps at FF), the first pass of that report on a final database. Vt mix, the
scan shift simulation through all 24 chains and the four-state reset simulation pass. Hold-repair cells take 106.2
um2, 0.97% of 10,960.2 um2 (func 53.8, shift 52.9; CLK_CORE 49.2, CLK_NET 56.8, PCLK 0.2 um2), and SLVT is 5.51%
of cells. Utilization fails at 50.12% against 52 +- 1%. The clock cells are as on the ECO database.

What was not run
----------------

The hand-off views, their read-back and ``make formal`` were not run on this build, and the sign-off run was not
recorded. This run does not hold the review's three RTL changes, so none of its figures is of the RTL of main. The
CLK_CORE tree over the ECO database is in ``signoff-6_clock_tree.png`` (``flow/clock_tree_image.py``): the credit
banks' branch buffers now hang on the taps of the north half. The clock tree reports on the routed and ECO databases
read the flow's extraction for every corner, as in run signoff-5; the one on the final database extracts by itself.
