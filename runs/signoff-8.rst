signoff-8: release 1.2, the load response register on the retimed core reset
=============================================================================

Release 1.2 is release 1.1 with the eighth change after freeze (README, section on RTL freeze): the load pipeline
and its response register take the retimed copy of ``rst_core_n``. The netlist changes with it, so the block was
laid out again in a new run of the whole flow, not as an ECO on the database of release 1.1, and no ECO script or
metal patch belongs to the change. ``make final gds views check-floorplan THREADS=12`` ran in a clean clone in
``/work`` (so that the lock check finds the locked limits beside it) with ``build/`` linked to an empty folder.
Until the section on the final database, the figures are the flow's own timing and the project's scripts.

The defect
----------

The response register (``load_data_valid``, ``load_data_empty``, ``load_data_head``, ``load_data_tail`` and the
reset term of ``load_data``) took ``core_reset_n``, which asserts at once at any point of the cycle. A pin that
fell within the setup time of an edge could reset some of its flops at that edge and the others at the next, so
``load_data_valid`` could be 1 with the flit or the marks cleared. Commit f778af3 gives the register, and the read
and fetch stages that it loads from, the retimed copy. Before it, run ``reset_split`` with the model of the split
(phase 6, the four marks taking the reset one edge after ``load_data``) failed on the earlier load port:

.. code-block:: text

   48295.625 ns: split register load_response_marks loads 1010 at the first edge
   ERROR 48295.675 ns: core 0 VC0 loaded 00000000000000000000000000000000 (head 1 tail 0), no message expected

With the change it passes, with 95 draws of the split, 55 of them one edge late and 25 of those on a response
that was due, and every one of the 51 responses given after ``rst_core_n`` asserted carried its flit and marks.
Run ``reset_sweep`` drives the pin on a clock edge, where the design can take the assertion one edge after the
bench counts it, so the bench now holds the response outputs to 0 from the third edge that it counts in the reset.

How the build grew
------------------

* ``make final gds views check-floorplan THREADS=12`` started in the clone of f778af3 at 02:54 UTC and ran
  synthesis (1.5 minutes), the floorplan, placement, the tree stages, the route, the ECO and the first trim round.
* The plans on the ECO database counted three slot macros whose clocks had 1.5 to 3.9 ps of room above the lower
  edge of their FF window as under the trim's margins. The trim's SRAM step can only delay a clock, so these could
  never leave the count, and the trim would have run all three rounds for them. Commit 7b7dfa3 counts an SRAM
  clock only where its room on the early side is short. Once round 1 had written its report, that make was stopped,
  the clone advanced to main, and the same make ran again: every stamp up to round 1 matched (the Makefile is not a
  stage input), and the decision on round 2 was taken with the new count.
* Round 2 did not run: on the database of round 1 no endpoint was under the margins and no SRAM clock was too
  early. The final database, the GDS and the views followed at 06:41 to 06:50 UTC, and the sign-off run and the
  project's own checks ran side by side from 06:50 (the steps of ``make signoff``, each as its own command).

Placement, tree and route
-------------------------

Synthesis gave 49,476 cells (18,033 um2 with macros), against 49,623 at release 1.1; apart from the load port,
the mapping moved cells in every unit, and synthesis kept one flop fewer of the equal ``e_drain_some`` bits of
``credit_stage``. At
placement (ideal clocks) CLK_CORE had -59.5 ps at SS on 56 endpoints (slot word reads to the staging positions, and
``store_slot`` to the park decision) and CLK_NET -99.3 ps on 45 endpoints, the flit data registers behind the
network reset synchronizer's output, which drives 11 loads at 283 ps of slew before any repair. Placement repairs
only slew and capacitance. The repair after the tree took CLK_CORE from -190.8 ps (a clock gate enable of
``net_transmit``, propagated clocks) to +10.1 ps and CLK_NET to +15.4 ps at SS, with 6 buffers, 97 resized cells
and 1,331 hold buffers. The tree stage built 366 CLK_CORE gate copies, 123 groups and 830 leaves; the skew stage
padded 419 leaf nets at FF in three rounds and none at SS. The SRAM clock stage left three slot macros under its own
FF band (40.3 to 42.6 ps against 44 ps) after six rounds, inside the offset window of the specification.

Global routing had no overflow (M2 at 28.2% of its derated resources, the most), and detailed routing ended with
0 violations after 54 minutes (616,174 um of wire).

.. list-table:: Clock tree report on extracted databases (``scripts/clock_tree_report.py``), ps
   :header-rows: 1

   * - figure
     - routed, SS
     - routed, FF
     - ECO, SS
     - ECO, FF
   * - CLK_CORE skew, latest register
     - 68.2, 335.3
     - 49.0, 230.7
     - 51.8, 317.8
     - 34.1, 214.9
   * - CLK_NET skew
     - 43.3
     - 29.6
     - 45.3
     - 28.9
   * - credit banks (window -5 to 34 at SS, 0 to 210 at FF)
     - 17.1 to 21.6
     - 13.6 to 19.6
     - 16.1 to 20.4
     - 12.9 to 19.2
   * - slot words (up to 96 at SS, 39 to 104 at FF)
     - 67.9 to 81.7
     - 41.4 to 54.1
     - 66.2 to 80.3
     - 40.5 to 53.1
   * - verdict
     - PASS
     -
     - PASS
     -

ECO
---

The extracted routed database had func setup -10.5, +167.7 and +230.7 ps and hold +4.4, +0.4 and -13.3 ps at SS,
TT and FF (three corners in one session). The six one-corner plans found 8 hold endpoints under 5 ps in func at FF
and 8 in shift at FF (worst -14.5 ps). The ECO split 39 clock leaves for slew, planned 9 delay cells for 9 pins,
added 120 slew buffers in 55 nets and resized 5 cells, put 23 hold cells at pins in one round, and resized one cell
for setup. It routed all 61,072 nets again from their guides with 0 violations (50 minutes of detailed routing,
peak 34.0 GB at 12 threads, 613,680 um of wire). The leaf splits took the CLK_CORE skew at SS from 68.2 to 51.8 ps.

Trim
----

The plans on the ECO database found 18 hold endpoints under the 5-ps margin in func at FF and 10 in shift at FF
(worst +2.0 ps) and 2 setup endpoints under 10 ps at SS (worst +1.5 ps), so round 1 ran. No SRAM clock was too
early; the three slot macros near the lower edge of their FF window were left as they were. The round put 18 delay
cells from the plans, 3 hold buffers and 145 slew and setup buffers, resized 11 cells and routed all 61,591 nets
again from its guides with 0 violations (51 minutes, peak 33.7 GB). On its extracted database the six plans found
no endpoint under the margins (func setup +18.5 ps at SS, hold +5.5 ps at FF in both modes), so round 2 did not run
and round 1's database is the trim's result (05:36 to 06:41 UTC).

.. code-block:: text

   trim round 1: 0 SRAM clock buffers on 0 macros
   trim round 1: 61591 nets routed again from their guides, 0 violations
   round 2 not run: no endpoint or SRAM clock of 6_trim1 is under the margins

Final database and sign-off
---------------------------

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 260 s
           fail slew/func/SS: 26 pins over; worst _59465_/B 0.3412 ns (at most 0.32), _59326_/B 0.3412 ns (at most 0.32)
           fail slew/func/FF: 31 pins over; worst _59465_/B 0.3672 ns (at most 0.32), _59326_/B 0.3672 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed, 268 s
           fail hold/shift/FF: -0.002397 ns (at least 0), scan_in[1] to u_transmit.u_slot_buffer.g_word[0].u_read_data.q[16]_reg/SI; 1 of 32096 endpoints miss, by 0.002397 ns in all
   SIGNOFF FAIL rosario_ami (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every pin over the slew limit is a load of one net, ``net3728``: a ``BUFx16f`` of the network reset's fanout
(``u_net_reset_sync`` through an inverter and two buffers) that drives the 30 select gates of the flit data
registers along the bottom edge and the next buffer of the chain, about 30 um away. The flow's own timing on the
extracted database of round 1 reads the same 367.2 ps at FF, so the miss lies in the flow: the resizer judges slew on
its own wire estimates, not on the extracted parasitics, and no plan session looks at slew.

The hold miss is the path from ``scan_in[1]`` through its input gate to the head of its chain. The port budget
takes the clock arrival of a register near the mean of SCAN_CLK_CORE (``u_transmit.u_credit_coalescer.valid[7]_reg``
in sign-off), 50 ps before the chain head's clock at FF. In the flow's sessions this path stays unconstrained
(``report_checks -unconstrained`` reads "Path is unconstrained" on the same database), so no stage could repair
it. Three more scan inputs have +1.8 to +3.6 ps in sign-off.

Every other check passed: func setup +17.2, +162.4 and +229.8 ps and hold +20.4, +11.9 and +5.5 ps at SS, TT and
FF; shift setup +4,359.7, +4,396.4 and +4,414.8 ps and hold +17.8, +6.1 and -2.4 ps. Power at TT on the workload is
160.1 mW (clock 9.0 mW), static IR drop 1.19% on VDD and 1.21% on VSS, clock slew 43.2 ps, port skew 15.5 ps on
CLK_CORE at SS. DRC found 0 violations, LVS passes, the final netlist is proved equal to the synthesized one (331
outputs, 14,632 registers), gate-level simulation passes 24 of 24 runs, coverage is 99.81% of lines and 99.56% of
branches, and mutants 100% and 95% (survivor 102, as before). The final database holds 59,523 placed cells
(10,934.9 um2) and 613,056 um of wire. The run wrote its figures to runs/signoff.csv in the clone; that file was not
committed, so the recorded figures stay those of release 1.1.

.. list-table:: The project's checks on ``7_final.odb`` of this run
   :header-rows: 1

   * - check
     - result
   * - clock tree report (``scripts/clock_tree_report.py``)
     - PASS. CLK_CORE skew 50.5, 37.2, 34.8 ps at SS, TT, FF, latest register 316.4, 247.2, 215.4 ps; CLK_NET skew
       45.5, 32.2, 28.4 ps; credit banks 16.0 to 20.2 ps at SS and 12.9 to 18.9 ps at FF; slots 66.5 to 80.2 ps at
       SS and 40.5 to 53.1 ps at FF (window 39 to 104)
   * - utilization (``scripts/utilization.py``)
     - FAIL: 50.06% against 52 +- 1% (cells 10,934.9 um2, taps 187.3 um2, macros 10,369.7 um2)
   * - Vt mix (``scripts/vt_mix.py``)
     - PASS: SLVT 5.43% of cells (3,235)
   * - hold-repair cells (``scripts/hold_repair.py``)
     - PASS: 100.3 um2, 0.92% of the standard-cell area (func 47.8, shift 53.1 um2)
   * - scan shift simulation (``scripts/scan_shift_sim.py``)
     - PASS: 24 chains, 0 mismatches
   * - four-state reset simulation (``scripts/reset_sim.py``)
     - PASS: no output unknown in the 1,000 ns after the resets are released
   * - ``make formal``
     - PASS: 8 tasks, one_edge_reset failing as it must (beside the sign-off run, 2 threads)

What was not run
----------------

The release run, the read-back of the views (``make views-check``) and the figures of ``make run-figures`` were not
run on this database, because its sign-off run failed. The database of this run is not a release: the fix stage
of run signoff-9 took its trim database on to release 1.2.
