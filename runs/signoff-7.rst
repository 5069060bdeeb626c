signoff-7: release 1.1, the RTL of main from a clean clone to sign-off
======================================================================

Release 1.1 is the RTL with all seven changes after freeze (README, section on RTL freeze) and the flow's own
clock trees. ``make signoff THREADS=12`` ran in a clean clone in ``/work``, so that the lock check finds the locked
limits beside it, with ``build/`` linked to an empty folder but for the stages up to the clock tree. Until the
section on the final database, the figures are the flow's own timing (the constraints' derates, extraction of the
flow) and the project's scripts.

How the build grew
------------------

* The stages from synthesis to ``5_cts`` came from a build of commit 01c64cb that had been stopped in its first
  detailed routing. Between 01c64cb and ddd4f12 only documents and the list of pending items changed, and every
  stamp of those stages matched in the clone of ddd4f12 (synthesis from 17:46 UTC to the end of the tree stages at
  18:12, 12 threads).
* ``make signoff THREADS=12`` started in the clone of ddd4f12 at 19:30 UTC and ran the route and the ECO.
* The clock tree report on the extracted routed database failed on credit bank 1 at SS (below), so commit ac8b0c1
  gave the trim the SRAM clock offsets as a margin of its own. Once the ECO database was written (21:37 UTC), that
  make was stopped and the clone advanced to 1a71112. ``make signoff THREADS=12`` then matched every stamp up to the
  ECO, extracted the ECO database and ran the six trim plans, and stopped in the first trim round after its repairs,
  on an error of the new step (its loop had taken the name of the session's corner list, STA-0134).
* Commit a2caea2 mends that, and the clone was advanced to it. ``make signoff THREADS=12`` ran from 21:47 UTC:
  every stamp up to the trim plans matched, and the trim and every later stage, the sign-off run and the project's
  own checks ran in that one command. Release 1.1 is commit a2caea2.

Placement, tree and route
-------------------------

At placement (ideal clocks) CLK_CORE had +0.3 ps at SS and CLK_NET -8.4 ps on 3 endpoints, the flit data
registers behind the network reset synchronizer's output, as in run place-5. The repair after the tree took CLK_CORE
from -181.6 ps (a clock gate enable of ``net_transmit``, propagated clocks) to +10.3 ps and CLK_NET to +8.1 ps at
SS, with 9 buffers, 85 resized cells and 1,351 hold buffers. The tree stage built 402 CLK_CORE gate copies, 125
groups and 869 leaves; the skew stage padded 11 leaf nets at SS (CLK_CORE 339.9 to 399.8 ps with placement
parasitics). The SRAM clock stage left every macro inside its FF band after three rounds.

Global routing had no overflow (M2 at 28.5% of its derated resources, the most), and detailed routing ended with
0 violations after 1 h 3 min (62,046 nets, 616,516 um of wire).

.. list-table:: Clock tree report on the extracted routed database (``scripts/clock_tree_report.py``), ps
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - CLK_CORE skew, latest register
     - 54.0, 333.2
     - 36.6, 258.7
     - 34.2, 226.9
   * - CLK_NET skew, latest register
     - 50.9, 252.9
     - 35.9, 191.1
     - 28.0, 158.6
   * - credit banks (window -5 to 34 at SS, 0 to 210 at FF)
     - 31.5 to 45.3
     - 24.6 to 32.9
     - 21.3 to 26.4
   * - slot words (up to 96 at SS, 39 to 104 at FF)
     - 72.2 to 87.7
     - 57.4 to 67.1
     - 47.6 to 56.6
   * - verdict
     - FAIL: credit bank 1 at 45.2 and 45.3 ps
     -
     -

Credit bank 1 was 11.3 ps too early at SS, and banks 0, 2 and 3 were inside by 0.4 to 2.5 ps. At FF all four had
21 ps of room or more. The SRAM clock stage holds the credit banks to 5 to 25 ps at FF on the reading of run
tree-study-1, where on the tap nets they were 2 to 4 ps less far ahead at SS than at FF; here they were 7 to 19 ps
further ahead at SS than at FF, bank 1 (``BUFx12f`` branch and macro buffers) 45.3 against 26.4 ps. Since the sign-off timing
judges the paths themselves, the offset window is the project's own target, and the repair belongs after routing:
the trim now measures the offsets in its plan sessions and delays a macro's clock by buffers in front of its macro
buffer (specification, section Hold). One ``BUFx6f`` there moved credit bank 1 by 12.9 ps at SS (placement
parasitics on this database), and the plan on this database gives banks 0, 2 and 3 one buffer and bank 1 two.

ECO
---

The extracted routed database had func setup +28.5, +169.6 and +231.5 ps and hold +11.1, +7.9 and -0.3 ps at SS,
TT and FF (three corners in one session). The six one-corner plans found 16 hold endpoints under 5 ps in func at FF
and 19 in shift at FF (worst -20.0 ps). The ECO split 47 clock leaves for slew, planned 22 delay cells for 22 pins,
added 133 slew buffers in 60 nets and resized 5 cells, put 56 hold cells at pins in two rounds and 2 more hold
buffers by the resizer, and needed no setup repair. It routed all 62,150 nets again from their guides with 0
violations (50 minutes of detailed routing, peak 33.8 GB at 12 threads).

.. list-table:: On the extracted ECO database (6_eco), ps
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - func setup, hold (three corners in one session)
     - +28.7, +14.8
     - +169.3, +8.6
     - +231.7, +2.7
   * - hold endpoints under 5 ps in the one-corner plans, func and shift
     - 0, 0
     - 2, 0
     - 6, 9 (worst +3.4 and -2.4)
   * - CLK_CORE skew, latest register (clock tree report)
     - 59.2, 333.4
     - 41.0, 258.9
     - 38.1, 226.9
   * - CLK_NET skew
     - 59.7
     - 43.0
     - 33.7
   * - credit banks, offset ahead of the register mean
     - 30.3 to 44.5 (bank 1 outside)
     - 24.0 to 32.4
     - 20.9 to 26.1

The clock leaves that the ECO split for slew widened the skew by 4 to 9 ps at each corner, and the clock tree
report on this database fails on credit bank 1 at SS as on the routed one.

Trim
----

The plans on the ECO database found 17 hold endpoints under the 5-ps margin (6 in func at FF, 2 at TT, 9 in shift
at FF, worst -2.4 ps) and the four credit banks with less than 5 ps of room at SS (bank 1 at -10.5 ps), so round 1
ran. It gave banks 0, 2 and 3 one ``BUFx6f`` in front of their macro buffers and bank 1 two, then 9 delay cells
from the plans, 180 slew and setup buffers, 2 hold buffers and 6 resized cells, and routed all 62,822 nets again
from their guides with 0 violations (61 minutes, peak 33.9 GB).

.. code-block:: text

   trim round 1: u_transmit.u_credit_stage.g_bank\[1\].u_ram.u_macro, -10.5 ps of room, 2 clock buffers before its macro buffer for 9.2 ps
   trim round 1: 5 SRAM clock buffers on 4 macros
   trim round 1: 62822 nets routed again from their guides, 0 violations
   trim SRAM clocks func FF: 0 under 5 ps of room in their windows (least 10.4 ps)
   trim SRAM clocks func SS: 0 under 5 ps of room in their windows (least 9.1 ps)
   trim margins func FF: 2 hold endpoints under 5 ps (worst 4.1 ps), 0 setup endpoints under 10 ps (worst 219.3 ps)
   trim margins shift FF: 2 hold endpoints under 5 ps (worst 4.1 ps), 0 setup endpoints under 10 ps (worst 4407.2 ps)

On the extracted database of round 1 every SRAM clock had 9.1 ps of room or more at SS and 10.4 ps at FF (the plan
predicted 9.2 ps for bank 1), and func setup at SS was +21.9 ps. Two hold endpoints at FF were at +4.1 ps, under the
trim's margin, so round 2 ran: 2 delay cells, 7 hold buffers, 27 slew and setup buffers and one resized cell.
It routed all 62,858 nets again with 0 violations (peak 33.9 GB). On its extracted database the six plans found no
endpoint under the margins and every SRAM clock with 9.8 ps of room or more (func setup +27.9 ps at SS, hold +5.2 ps
at FF in both modes), so round 3 did not run and round 2's database is the trim's result. The trim took 2 h 8 min
(21:47 to 23:55 UTC).

Final database and sign-off
---------------------------

``make final gds`` and the hand-off views ran inside the same ``make signoff``. The first sign-off run (at
a2caea2, 00:07 UTC) gave SIGNOFF FAIL with 27 checks passed and one failed, ``crossings``: the configuration named
the busy flag's crossing from ``u_network.busy_core_reg``, while at the RTL of main synthesis keeps the equal copy in
``table_access`` (``u_registers.u_table_access.busy_registered_reg``) and merges the other into it, so the crossing
was unlisted and the entry matched nothing. The design's synchronizers are as planned; the entry was wrong. Commit
f3f4342 names the kept register (a ``--only crossings`` run on the same build then passed, 14 of 14 items). That make
was stopped after the sign-off run, the clone advanced to f3f4342, and ``make signoff THREADS=12`` ran again from
00:32 UTC: every stage matched its stamp, and the recorded sign-off run, the read-back of the views, ``make formal``
and the project's own checks ran. Between a2caea2 and f3f4342 only the sign-off configuration and documents changed.

.. code-block:: text

   SIGNOFF PASS rosario_ami: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run was recorded (runs/signoff.csv, 19 figures), so ``record`` is not applicable in it; ``lock`` passes from
the clone's folder. The figures of the two sign-off runs on this database are equal.

.. list-table:: Sign-off figures of the final database (``report.json``)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - func setup
     - +27.9 ps
     - +168.0 ps
     - +225.6 ps
   * - func hold
     - +15.6 ps
     - +12.6 ps
     - +5.2 ps
   * - shift setup
     - +4,351.4 ps
     - +4,387.6 ps
     - +4,406.5 ps
   * - shift hold
     - +20.8 ps
     - +12.6 ps
     - +5.2 ps

Power at TT on the workload is 161.4 mW, 10.3 mW of it in the clock network (9.3 mW in run signoff-6, which had 514
padding buffers against 1,231 here), and static IR drop is 1.19% on VDD and 1.21% on VSS. The worst clock slew is
42.2 ps at TT and the worst port skew 22.0 ps on CLK_CORE and CLK_NET. DRC found 0 violations on the 94 windows that
the deck read, and LVS passes. Equivalence proves the final netlist equal to the synthesized one; against the RTL,
10 of 47,610 compare points, bits of the APB request hold (which has no reset since commit 487fc11), rest on 64
random runs of 20,000 cycles with no difference. Mutants pass at 100% and 95% control, with mutant 102 the one
survivor. The final database holds 60,790 placed cells (11,174.1 um2) and 616,310 um of wire. The worst setup and
hold path of each mode are in ``signoff-7_paths.txt`` (``scripts/path_excerpts.py``): the worst func setup path now
runs in CLK_NET from the network reset synchronizer's output to a flit data register, the one that placement saw.

.. list-table:: The project's checks on ``7_final.odb``
   :header-rows: 1

   * - check
     - result
   * - clock tree report (``scripts/clock_tree_report.py``, extraction of its own)
     - PASS. CLK_CORE skew 60.0, 40.7, 39.0 ps at SS, TT, FF, latest register 334.6, 259.0, 227.0 ps; CLK_NET skew
       59.5, 42.9, 33.6 ps, latest 261.4 ps at SS; PCLK latest 275.3 ps at SS (skew 63.6 ps, no limit); entry 1.8 ps.
       Credit banks 16.4 to 20.1 ps at SS (window -5 to 34) and 10.0 to 17.4 ps at FF (0 to 210); slots 70.8 to
       86.1 ps at SS (up to 96) and 48.8 to 55.5 ps at FF (39 to 104); staging 71.0 to 79.9 and 50.4 to 54.2 ps;
       receive 100.0 to 113.3 and 71.1 to 79.9 ps; handler 97.5 and 68.9 ps
   * - utilization (``scripts/utilization.py``)
     - FAIL: 50.62% against 52 +- 1% (cells 11,174.1 um2, taps 187.3 um2, macros 10,369.7 um2)
   * - Vt mix (``scripts/vt_mix.py``)
     - PASS: SLVT 6.73% of cells (4,091), LVT 80.64%, RVT 12.63%
   * - hold-repair cells (``scripts/hold_repair.py``)
     - PASS: 105.4 um2, 0.94% (func 49.1, shift 57.4; CLK_CORE 56.0, CLK_NET 48.9, PCLK 0.4 um2)
   * - scan shift simulation (``scripts/scan_shift_sim.py``)
     - PASS: 24 chains (18 in CLK_CORE of 643 to 644 flops, 5 in CLK_NET of 557 to 558, 1 in PCLK of 133), 0 mismatches
   * - four-state reset simulation (``scripts/reset_sim.py``)
     - PASS: no output unknown in the 1,000 ns after the resets are released
   * - read-back of the views (``make views-check``)
     - PASS, 5 not compared (the earliest clock-to-output of each model): LEF and GDS pins, the Liberty models within 1.30 ps of flat timing, netlist with SPEF and SDC equal to the sign-off slack in both modes at every corner; 1,016 s beside the release run
   * - ``make formal``
     - PASS: 8 tasks, the copy that keeps the bank 3 valid bit proved equal at the ports and the task one_edge_reset failing as it must (30 minutes at 12 threads, beside the release run)

.. list-table:: Clock cells of the final database (``scripts/clock_buffers.py``)
   :header-rows: 1

   * - clock
     - cells
   * - CLK_CORE
     - 2,161 buffers: 982 padding, 869 leaves, 125 groups, 63 ungated groups, 31 branches, 8 taps, 6 trunk, 1 root,
       46 SRAM clock buffers, 5 SRAM delay buffers of the trim, 25 drivers of leaves that the ECO split; 592 clock
       gates, 402 of them copies
   * - CLK_NET
     - 571 buffers: 249 padding, 226 leaves, 22 split-leaf drivers; 188 clock gates, 158 copies
   * - PCLK
     - 42 buffers, 15 clock gates, 9 copies

The routed layout is ``route_layout.png`` (``flow/layout_image.py``) and the CLK_CORE tree of the final database is
in ``signoff-7_clock_tree.png`` (``flow/clock_tree_image.py``).

What was not run
----------------

Every stage, check and view of ``make signoff`` ran on this database. The last ``make signoff`` (00:32 to 01:57
UTC) exited with status 2, on the utilization check alone; every other check in it passed. The make was stopped and started again
three times, as the section on how the build grew gives, and every later start matched the stamps of the stages
before it, so no stage ran twice on different inputs. The scan shift and reset simulations were also run by hand on
the final database while ``make formal`` ran, with the same results. The gate clock pins' slew was not measured on
the final database (the sign-off clock slew check reads the register clock pins, 42.2 ps worst at TT). Utilization
stays under its target, as the pending row gives.
