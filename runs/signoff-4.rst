signoff-4: a second trim, SIGNOFF PASS (release 1.0)
====================================================

Run signoff-3 left hold 2.6 ps short at FF on one endpoint, in both modes, after the first trim: the trim's own
slew buffers were timed without wires until they were routed. Commit 1d7d9ed adds a second trim (``6_trim2``, the
final input): the first trim's script, with its names mapped by ``flow/eco_trim2.tcl``, on the first trim's
extracted database.

How the build grew
------------------

The build is that of run signoff-3, which started empty in a clean clone of c01aaf5. While that clone finished
its own checks at 38a08fa, a second clean clone of 1d7d9ed, linked to the same build, ran ``make trim``: its stamps
matched every stage up to the first trim, and it ran the extraction of ``6_trim``, the six hold plans and the second
trim. The first clone was then advanced to 23e49be and ran ``make views`` and ``make signoff``; the stamps matched
every stage up to the second trim. Between 1d7d9ed and 23e49be only records, the design review and the list of
pending items changed. ``signoff run signoff/rosario_ami.toml --release`` ran beside ``make signoff`` in the same
clone, with its own output folder (run release-1.0).

.. code-block:: text

   trim plan func FF: 7 endpoints under 5 ps, worst -2.6 ps, 0 of them ports
   trim plans: 7 pins, 7 delay cells, 0 cut for setup
   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0038] Inserted 14 buffers in 9 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 10 hold buffers.
   trim: 33 new or changed cells, 57 nets on them (0 lost their wires here), 57 nets to route
   after the trim, new nets unextracted: SS setup 16.1 ps hold 19.8 ps
   after the trim, new nets unextracted: FF setup 215.0 ps hold 5.1 ps
   [INFO DRT-0199]   Number of violations = 0.

Detailed routing took 23 minutes (peak 32.3 GB). 64,827 nets kept their wires, 164 changed and 31 are new. Before
the sign-off run, the extracted second-trim database was read in the hold-plan sessions of ``func`` at SS, TT and
FF and of ``shift`` at TT and FF: no endpoint was under 5 ps of hold slack, so the pending row for slack was taken
out (commit 23e49be).

Sign-off
--------

``SIGNOFF PASS rosario_ami: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.

.. list-table:: Worst slack, ps
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - signoff-3, func
     - +16.1
     - +146.4
     - +207.8
     - +15.4
     - +6.9
     - -2.6 (1 endpoint)
   * - signoff-4, func
     - +16.3
     - +146.4
     - +207.8
     - +19.9
     - +13.7
     - +4.5
   * - signoff-4, shift
     - +4,344.6
     - +4,381.9
     - +4,403.3
     - +19.9
     - +13.7
     - +5.4

No pin is over the slew, capacitance or fanout limits at any corner. Clock slew is 48.0 ps worst at TT, and port
skew passes at every corner. Bench (11 runs), coverage (99.8% lines, 99.6% branches), mutants (100% of 30, 95% of
20 control mutants; survivor 101 as before), gate-level simulation of the synthesized and final netlists, RTL and
netlist equivalence (4 of 47,471 compare points on random cycles), crossings (9,124), routing (0 router
violations), DRC (on the 94 of 470 windows that the deck read), LVS (connectivity traced from the GDS), power
(159.2 mW at TT on the workload) and IR drop (1.19% on VDD, 1.49% on VSS) pass. The routed database holds 63,999
placed cells (11,421.1 um2) at 51.20% of the core.

Views and own checks
--------------------

``make views-check`` passed in 480 s (beside the release run): the LEF and GDS pins and outlines, every Liberty
model within 1.21 ps of flat timing at the outputs, and the netlist, SPEF and SDC of each mode and corner equal to
the sign-off slacks.

.. code-block:: text

   utilization (cells, taps and macros over the core) 51.20%        utilization: PASS
   SLVT 5128 cells, 8.01%                                             vt_mix: PASS
   SS CLK_CORE 11623 sinks 287.9 to 408.6 ps, skew 120.7 ps
   TT CLK_CORE 11623 sinks 226.4 to 330.5 ps, skew 104.1 ps
   FF CLK_CORE 11623 sinks 195.3 to 291.4 ps, skew 96.1 ps
   CLK_NET skew 43.2, 32.3, 29.6 ps, latest 282.0 ps at SS; PCLK latest 308.9, 238.7, 202.0 ps
   SS SRAM credit_stage: -10.3 to -5.7 ps, window -5 to 34 ps
   SS SRAM slot_buffer: 40.8 to 115.9 ps, window -891 to 96 ps
   FF SRAM: every group inside its window
   clock_tree_report: FAIL (16)
   scan_shift_sim: PASS (24 chains, no mismatch)
   reset_sim: PASS
   hold cells: 268.5 um2 of 11421.1 um2 (2.35%), func 200.6, shift 73.5 um2     hold_repair: PASS

``make signoff`` therefore ends with an error: the clock tree report is the one check that fails, and it stands in
signoff/pending after three attempts (route-2 with the builder's tree and the skew stage, signoff-1 with the
calibrated estimates and SRAM targets by group, signoff-3 and this run with the SLVT tree). The routed layout
picture and the hold-repair report of this run's final database were committed as runs/route_layout.png and
runs/hold_repair.txt at 23e49be; since release 1.1 those files are of run signoff-7.
