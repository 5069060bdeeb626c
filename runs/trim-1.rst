trim-1: a trim after the ECO, routing only the nets it changes
==============================================================

The ECO of run signoff-1 estimated setup at +0.3 ps at SS and hold at +5.0 ps at FF before its reroute, with the
new nets unextracted, and sign-off then read -15.8 ps (one endpoint) and -9.7 ps (two endpoints, func and shift).
The ECO takes every routed wire off and routes the whole block again from its guides, so every path moves by a few
picoseconds, and the last misses are left by that reroute. Run signoff-2 showed that wider margins in the ECO do
not close them: more edits move more paths.

The trim (``flow/eco_trim.tcl``, stage ``6_trim``) works on the ECO's own database. The flow extracts it
(``6_eco.spef``), plans hold again in six sessions, one for each mode and corner (the ECO's plan script on the new
database), then inserts the planned delay cells, repairs slew with the scan and test cases lifted, setup and hold,
legalizes the new and resized cells only, and routes the nets on changed cells while every other net keeps its
wires. A pin that the router finds without an access point (DRT-1231) would send its net back to the router too,
at most three times.

Run trim-1 took the ECO database of signoff-1 (its build) through the trim of commit c01aaf5 at 8 threads, then
the fill stage, and ``signoff run --only slack,electrical``. The trim's hold plans reproduced sign-off's worst hold
exactly:

.. code-block:: text

   trim plan func FF: 17 endpoints under 5 ps, worst -9.7 ps, 0 of them ports
   trim plan shift FF: 8 endpoints under 5 ps, worst -9.7 ps, 0 of them ports
   trim plans: 17 pins, 17 delay cells, 0 cut for setup
   [INFO RSZ-0034] Found 325 slew violations.
   [INFO RSZ-0038] Inserted 550 buffers in 274 nets.
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 28 hold buffers.
   trim: 652 new or changed cells, 1006 nets on them (0 lost their wires here), 1006 nets to route
   after the trim, new nets unextracted: SS setup 6.4 ps hold 8.1 ps
   after the trim, new nets unextracted: FF setup 207.0 ps hold 5.1 ps
   [INFO DRT-0199]   Number of violations = 0.

Detailed routing took 29 minutes (3 min 47 s of pin access, peak 32.6 GB at 8 threads) and ended with no
violation. A comparison of the wires of both databases, net by net (point by point), found 65,417 nets with the
same wires, 1,015 changed and 595 new: the router kept the rest of the block as it was.

.. list-table:: Sign-off on the trimmed database (``--only slack,electrical``)
   :header-rows: 1

   * - 
     - signoff-1
     - trim-1
   * - setup, func at SS
     - -15.8 ps (1 endpoint)
     - -21.1 ps (3 endpoints)
   * - hold at FF, func and shift
     - -9.7 ps (2 endpoints)
     - -3.4 ps (3 endpoints)
   * - hold at TT
     - +0.5 ps
     - pass
   * - pins over the slew limit at SS, TT, FF
     - 25, 19, 27
     - 6, 0, 0 (worst the PCLK clock mux input, 351 ps)

The old misses are gone (``e_node[3]`` and ``q[123]``), and the new ones come from the trim's own edits. The worst
setup path (credit coalescer entry 10 into ``e_drain_last[3]`` of the credit stage) runs through
``load_slew13192``, an HB1xp67 delay cell that the slew repair took as a buffer for a net of 12 loads (80 ps at SS),
and a BUFx2 beside it. The ECO and the trim had opened the delay cells to every repair, not only to hold, and the
new nets are timed without wires until they are routed. The worst hold path (``u_request.q[28]`` into the read
enable of credit bank 3) passes a slew buffer (``wire13369``) as well. At a 30% margin the slew repair changed 274
nets, most of them far below the limit.

Commit 6c67b72 therefore keeps the delay cells out of the slew and setup repairs in the ECO and the trim, lowers
the trim's slew margin to 20% and raises its setup margin to 10 ps. That trim, run on the same database and stopped
before detailed routing, changed half as much:

.. code-block:: text

   [INFO RSZ-0034] Found 130 slew violations.
   [INFO RSZ-0038] Inserted 271 buffers in 121 nets.
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 15 hold buffers.
   trim: 316 new or changed cells, 469 nets on them (0 lost their wires here), 469 nets to route
   after the trim, new nets unextracted: SS setup 10.6 ps hold 8.1 ps
   after the trim, new nets unextracted: FF setup 207.3 ps hold 5.1 ps

It was not routed, so it has no sign-off figure. Run signoff-3 carries this trim.
