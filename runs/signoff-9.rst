signoff-9: release 1.2, the fix stage on the database of run signoff-8
=======================================================================

Run signoff-8 laid out the eighth change after freeze and failed sign-off on two misses that the trim cannot see
(that run's record gives the reports). Commit ce18f40 adds a fix stage between the trim and the final database
(``flow/eco_fix.tcl``, ``make fix``), and this run is that stage on the trim's database of signoff-8, followed by
the final database, the GDS, the views and sign-off. The build folder was a copy of signoff-8's, in a clean clone
of branch commit 609765a, whose flow, constraints, RTL and scripts are equal in content to those of ce18f40; every
stamp up to the trim matched, so only the fix stage and the stages after it ran (12 threads).

Fix stage
---------

The stage read the trim's extracted parasitics (round 1) before the ``shift`` constraints. It found the 31 loads of
``net3728`` and one load of a slot word's read-data enable over 288 ps (90% of the limit) and put a ``BUFx16f`` at
the centre of each group, and it put one ``HB1xp67`` behind the input gate of each of the 24 chain heads. Hold at
pins in ``shift`` found no endpoint under 5 ps in this session. Legalization moved no cell more than 1.3 um, and all
61,617 nets were routed again from their guides with 0 violations (49 minutes, peak 34.3 GB, 612,870 um of wire).

.. code-block:: text

   fix: net3728, 31 pins over 288 ps, buffer fix_slew_0 at 102.509 3.71
   fix: u_transmit.u_slot_buffer.g_word[3].u_read_data.enable, 1 pins over 288 ps, buffer fix_slew_1 at 134.19 5.4
   fix: 24 scan chain heads delayed
   fix: 0 hold cells at pins
   fix: 61617 nets routed again from their guides, 0 violations

Sign-off
--------

The recorded sign-off run (``signoff run signoff/rosario_ami.toml -j 8 --record``, 08:31 to 09:14 UTC) and the
release run beside it (run release-1.2) read the final database of this run.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 259 s
   PASS  slack        42 of 42 items passed, 266 s
   SIGNOFF PASS rosario_ami: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, before (signoff-8) and after the fix stage
   :header-rows: 1

   * - figure
     - signoff-8
     - signoff-9
   * - func setup, SS, TT, FF
     - +17.2, +162.4, +229.8 ps
     - +15.0, +164.5, +228.2 ps
   * - func hold, SS, TT, FF
     - +20.4, +11.9, +5.5 ps
     - +20.2, +11.9, +4.8 ps
   * - shift setup, SS, TT, FF
     - +4,359.7, +4,396.4, +4,414.8 ps
     - +4,359.0, +4,395.7, +4,414.1 ps
   * - shift hold, SS, TT, FF
     - +17.8, +6.1, -2.4 ps
     - +20.2, +11.9, +4.8 ps
   * - worst slew, limit 320 ps
     - 367.2 ps at FF (31 pins over)
     - 269.5 ps at SS
   * - placed cells, standard-cell area
     - 59,523, 10,934.9 um2
     - 59,549, 10,937.0 um2
   * - wire
     - 613,056 um
     - 612,870 um

Power at TT on the workload is 160.1 mW (clock 9.0 mW), static IR drop 1.19% on VDD and 1.21% on VSS, clock slew
42.9 ps, port skew at SS 15.1 ps on CLK_CORE, 15.0 ps on CLK_NET and 42.2 ps on PCLK. DRC found 0 violations on the
94 windows that the deck read, LVS passes, the final netlist is proved equal to the synthesized one (331 outputs,
14,632 registers), and against the RTL 10 of 47,607 compare points (bits of the APB request hold) rest on 20,000
random cycles. Gate-level simulation passes 24 of 24, coverage is 99.81% and 99.56%, mutants 100% and 95% (survivor
102). The worst setup and hold path of each mode are in ``signoff-9_paths.txt`` (``scripts/path_excerpts.py``).

.. list-table:: The project's checks on ``7_final.odb``
   :header-rows: 1

   * - check
     - result
   * - clock tree report (``scripts/clock_tree_report.py``)
     - FAIL: slot macro ``u_transmit.u_slot_buffer.g_word[4].u_ram_high`` 38.8 ps ahead at FF, 0.2 ps below its
       window of 39 to 104 ps (38.8 and 38.9 ps on its two clock pins). Everything else inside: CLK_CORE skew 52.3,
       38.8, 35.8 ps at SS, TT, FF, latest register 318.9, 249.5, 217.1 ps; CLK_NET skew 45.6, 32.3, 28.8 ps,
       latest 249.5 ps at SS; PCLK latest 271.1 ps at SS; credit banks 16.4 to 19.6 ps at SS and 11.0 to 19.4 ps
       at FF
   * - utilization (``scripts/utilization.py``)
     - FAIL: 50.07% against 52 +- 1% (cells 10,937.0 um2, taps 187.3 um2, macros 10,369.7 um2)
   * - Vt mix (``scripts/vt_mix.py``)
     - PASS: SLVT 5.43% of cells (3,235)
   * - hold-repair cells (``scripts/hold_repair.py``)
     - PASS: 100.3 um2, 0.92% (func 47.8, shift 53.1 um2; CLK_CORE 46.9, CLK_NET 52.6, PCLK 0.7 um2)
   * - scan shift simulation (``scripts/scan_shift_sim.py``)
     - PASS: 24 chains, 0 mismatches
   * - four-state reset simulation (``scripts/reset_sim.py``)
     - PASS: no output unknown in the 1,000 ns after the resets are released
   * - read-back of the views (``make views-check``)
     - PASS, 5 not compared (the earliest clock-to-output of each model): the Liberty models within 1.38 ps of flat
       timing, netlist with SPEF and SDC equal to the sign-off slack in both modes at every corner (985 s)
   * - ``make formal``
     - PASS, run beside the sign-off run of signoff-8 on the same RTL and proof files (8 tasks, one_edge_reset
       failing as it must)

The slot macro was 40.5 ps ahead at FF on the database of signoff-8; the fix stage's reroute moved it 1.7 ps later.
The trim's SRAM step only delays a clock, so a macro that is too late would need a larger macro buffer from the
SRAM clock stage, which was not changed in this run. The sign-off timing of the macro's paths passes. Both failing
checks stand in signoff/pending with their figures.

.. list-table:: Clock cells of the final database (``scripts/clock_buffers.py``)
   :header-rows: 1

   * - clock
     - cells
   * - CLK_CORE
     - 1,448 buffers: 327 padding, 830 leaves, 123 groups, 51 ungated groups, 32 branches, 8 taps, 6 trunk, 1 root,
       46 SRAM clock buffers, 24 drivers of leaves that the ECO split; 556 clock gates, 366 of them copies
   * - CLK_NET
     - 408 buffers: 92 padding, 230 leaves, 15 split-leaf drivers; 188 clock gates, 158 copies
   * - PCLK
     - 40 buffers, 13 clock gates, 7 copies

The routed layout is ``route_layout.png`` (``flow/layout_image.py``) and the CLK_CORE tree of the final database is
in ``signoff-9_clock_tree.png`` (``flow/clock_tree_image.py``).

What was not run
----------------

``make signoff`` was not run as one command: its steps ran as separate commands in the clone (the flow targets,
the recorded sign-off run, the project's checks, ``make views-check``, and ``make formal`` in the clone of
signoff-8). No stage before the fix ran again in this run; they are those of signoff-8. The gate clock pins' slew was
not measured on the final database (the sign-off clock slew check reads the register clock pins).
