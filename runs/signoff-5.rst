signoff-5: the release 1.1 run, stopped at the first trim round
================================================================

Release 1.1 was to be one uninterrupted ``make signoff`` on a clean clone of commit 8a361dc, the structured clock
trees of runs route-3 and route-4 with PCLK built by structure, the size floors and the 30-ps padding window at FF.
The clone started at 00:10 with ``build/`` empty, 8 threads, an empty home folder, and nothing else heavy on the
machine beyond the tree-stage variants of run tree-study-1 (4 threads, at most 5 GB, tree stages only). It stopped
after 3 h 26 min (peak 33.0 GB), in the first trim round:

.. code-block:: text

   [ERROR DRT-1231] Pin u_network.u_net_transmit.g_pending\[0\].data\[96\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin u_network.g_vc\[1\].u_transmit_fifo.g_entry\[6\].word\[39\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin u_network.g_vc\[0\].u_receive_fifo.g_entry\[0\].word\[99\]_reg/SE does not have access point
   make: *** [Makefile:205: build/flow/reports/6_trim1.txt] Error 1

Each line is one of the three attempts that the flow allowed a round: the second and third rerouted the nets of the
cells at the pins that the attempts before had listed, and each then stopped on another scan-enable pin of a
CLK_NET register, none of them on a net that the trim had changed. In runs signoff-3, signoff-4 and trim-2 one such
retry had served. So release 1.1 was not made, and the run does not count as one: the next one starts again from
a clean clone.

Commit 770d9c3 changes the retry: after DRT-1231 the round's second and last attempt takes the wires off every net
and routes the whole block again from its guides, as the ECO does, which has not met DRT-1231 in any run; the
round's plans on its extracted database then see what that reroute moved.

The same clone was then advanced to 770d9c3 and ``make signoff`` ran again in the same build (from 03:52): every
stage up to the trim matched its stamp and was kept, and the first trim round ran again, as a test of the new retry.
Its first attempt stopped on the same pin as before, and the second routed all 61,798 nets from their guides with 0
violations (70 minutes for the attempt, 58 of them in detailed routing, peak 32.1 GB):

.. code-block:: text

   trim round 1, attempt 1: DRT-1231 at u_network.u_net_transmit.g_pending\[0\].data\[96\]_reg/SE
   trim round 1: 187 cells added (3 delay cells from the plans, 1 hold buffers, 183 slew and setup buffers), 16 resized, 0 moved
   trim round 1: every net routed again from its guides after DRT-1231 in the attempt before (61480 more nets lost their wires)
   trim round 1: 61798 nets routed again, 0 violations
   6_trim1, planned:
   trim margins func FF: 4 hold endpoints under 5 ps (worst -5.1 ps), 0 setup endpoints under 10 ps (worst 228.1 ps)
   trim margins func SS: 0 hold endpoints under 5 ps (worst 9.7 ps), 0 setup endpoints under 10 ps (worst 17.6 ps)
   trim margins func TT: 1 hold endpoints under 5 ps (worst 0.5 ps), 0 setup endpoints under 10 ps (worst 170.2 ps)
   trim margins shift FF: 4 hold endpoints under 5 ps (worst -5.1 ps), 0 setup endpoints under 10 ps (worst 4399.8 ps)

The reroute moved hold as the ECO's reroute does: the round's repair had read +5.1 ps at FF on its unextracted
estimate, and its extracted database read -5.1 ps on four endpoints (setup at SS went from -14.8 to +17.6 ps). So the
second round ran, on the cheap path (23 cells added, 42 nets to route). Its first attempt stopped on the same pin once more (``u_network.u_net_transmit.g_pending[0].data[96]_reg/SE``),
so its second attempt took the wires off every net again; that attempt was still routing when the session ended.
On this build the cheap path now fails on that one pin in every round, so each round costs a full reroute (about
70 minutes) and the hold that the reroute moves, and the third round may end with endpoints under the trim's margins
(the flow then warns and sign-off judges). Why that scan-enable pin loses its access points under the kept wires
of the other nets, while a full reroute reaches it, was not found. The rest of ``make signoff``
(final stage, GDS, views, the sign-off command and the own checks) did not run before the session's end, and none of
it would have made a release, since the build is not one uninterrupted run of one commit.

The structured tree, routed
---------------------------

The run is the first to route the flow as it stands, all of it, from synthesis. The tree stage logs equal those of
the tree-stage run of tree-study-1 on the same placement. Figures from the clock tree report (``scripts/clock_tree_report.py``)
and the clock cell count (``scripts/clock_buffers.py``) on the routed database before the ECO (``6_route``) and on the
ECO's database (``6_eco``), each with the flow's extraction of that database:

.. list-table:: Clock trees, ps
   :header-rows: 1

   * - 
     - 6_route
     - 6_eco
   * - CLK_CORE skew at SS, TT, FF (limit 80)
     - 53.2, 46.6, 44.7
     - 54.2, 47.4, 45.4
   * - CLK_CORE latest register at SS, TT, FF (limit 350)
     - 326.1, 262.9, 231.8
     - 326.1, 263.0, 231.9
   * - CLK_NET skew at SS, TT, FF
     - 45.6, 42.3, 42.3
     - 44.6, 42.3, 42.3
   * - CLK_NET latest register at SS
     - 255.0
     - 253.3
   * - PCLK latest register at SS, TT, FF
     - 264.4, 213.5, 187.3
     - 262.7, 211.9, 185.7
   * - credit bank offsets, SS (window -5 to 34) and FF (window 0 to 210)
     - 3.7 to 8.6, 2.0 to 13.5
     - 3.6 to 9.0, 2.2 to 13.4
   * - slot offsets, SS (window up to 96) and FF (window from 39)
     - 68.9 to 80.3, 43.0 to 53.5
     - 68.2 to 80.6, 42.3 to 53.6
   * - staging, receive and handler offsets at FF (windows from 10, 46, 32)
     - 47.7 to 51.0, 62.7 to 75.9, 67.2
     - 47.4 to 51.1, 63.2 to 76.4, 66.7
   * - clock tree report
     - PASS
     - PASS

The clock tree report passes on both, and every SRAM offset is inside its window at SS and FF; the least room is
2.2 ps for the credit banks and 3.3 ps for the slot words, at FF (run tree-study-1 shows how the credit banks get
more). The entry arrival after the clock pins is 1.8 ps at SS for CLK_CORE and PCLK and 2.0 ps for CLK_NET.

.. list-table:: Clock tree cells on 6_eco
   :header-rows: 1

   * - clock
     - buffers
     - of them padding
     - clock gates (copies)
     - the rest
   * - CLK_CORE
     - 1,583
     - 463
     - 576 (386)
     - root 1, trunk 6, taps 8, branches 31, groups 125, ungated groups 54, leaves 845, SRAM 46, 4 ECO leaf splits
   * - CLK_NET
     - 573
     - 256
     - 170 (140)
     - root 1, taps 2, branches 8, groups 35, ungated groups 22, leaves 223, 26 ECO leaf splits
   * - PCLK
     - 35
     - 0
     - 11 (5)
     - root 1, repeaters 5, taps 2, branches 7, groups 7, ungated group 1, leaves 12

runs/signoff-5_clock_tree.png draws the CLK_CORE tree of ``6_eco`` over its placement (written by
``flow/clock_tree_image.py``, which ``make tree-image`` runs on the final database): the trunk along the strip's
middle, the eight taps, the branches, groups, gates and leaves, the SRAM branch and clock buffers and the padding.

Padding is 29% of the CLK_CORE buffers and 45% of CLK_NET's: the skew stage's FF pass, with its 30-ps window,
still does much of the balance (3 padding buffers at SS, 716 at FF, in the tree stage). The count on ``6_route``
was the same less the ECO's 30 leaf splits.

Clock slew
----------

Read on ``6_eco`` with its extraction in a session at TT (sign-off's clock slew limit is 60 ps at TT): the worst
register clock pin has 45.4 ps, but three clock gate clock pins are over the limit, at 62.5 to 63.2 ps, all behind
one group buffer (``clock_core_group_2_1_0_buffer``, a ``BUFx16f``, the largest group size) that drives four gate
copies of the store intake 19.1 to 20.3 um away. With SS, TT and FF loaded, 166 of the 757 gate clock pins are over
50 ps at the slowest corner, 7 over 60. The ECO splits only the leaves whose register clock pins are over 50 ps, so
it left these nets as they were, and the sign-off clock check would fail on them unless the trim's repair mends
them, which it was not built to do. Splitting group nets in the same way, or a stronger or nearer group buffer for
a gate copy at the edge of its group, is open.

Timing, ECO and area
--------------------

Timing with the flow's timer and the constraints' derates (the ECO's log and the trim's six plan sessions):

.. list-table:: Worst slack, ps
   :header-rows: 1

   * - database
     - func setup SS
     - func hold FF
     - shift hold SS, TT, FF
   * - 6_route, extracted
     - -26.2
     - +0.5
     - \-
   * - 6_eco, extracted (trim round 1 plans)
     - -14.8 (2 endpoints under 10 ps)
     - +4.9 (2 under 5 ps)
     - +2.6, +1.5, +0.6

The ECO split 30 clock leaves for slew, planned 25 delay cells, inserted 105 slew buffers in 47 nets and 54 hold
cells at pins, resized one cell for setup, and routed all 61,205 nets again from their guides (0 violations). The
trim round's repair then read setup +12.5 ps at SS and hold +5.1 ps at FF with its new nets unextracted, before its
router stopped.

On ``6_eco`` the hold-repair cells take 104.7 um2, 0.96% of 10,866.3 um2 of standard cells (func 46.3 um2:
CLK_CORE 9.7, CLK_NET 35.9; shift 59.1 um2: CLK_CORE 37.5, CLK_NET 20.7, PCLK 0.1; 0.7 um2 serve both), and SLVT
is 5.65% of cells (vt_mix PASS). The utilization check fails there:

.. code-block:: text

   cell      59543     10866.3 um2
   tap        6423       187.3 um2
   macro        23     10369.7 um2
   utilization (cells, taps and macros over the core) 49.90%
   FAIL utilization 49.90%, target 52 +- 1%

The structured tree needs about 550 um2 less than the builder's (release 1.0's final database: 11,421.1 um2 of
cells, 51.20%), so the outline drawn for 52% is now too large by about 4% of its area. The die-area goal of the
sign-off limits is a maximum, so a smaller outline at 5:1 (about 460 x 92 um for 52%) stays inside it; it needs a
new floorplan and placement and was not made. The trim and final stages add a few tens of um2, which does not reach
51%.

Not run: the final stage, GDS, the views, the sign-off command, the views read-back, ``make formal`` and the own
checks on a final database, so no sign-off figure, workload power or path excerpt of the structured tree exists yet.
