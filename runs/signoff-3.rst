signoff-3: SLVT clock tree, ECO and trim, from a clean checkout
================================================================

Run signoff-3 is ``make signoff`` in a clean clone of main at commit c01aaf5, with ``build/`` empty, at 8 threads.
It carries the SLVT clock tree of run cts-6 and the trim of run trim-1. The checkout was advanced twice while it
ran, each time before the first stage that the change touches: to 6c67b72 before the ECO (the delay cells kept out
of the slew and setup repairs, the trim's margins) and to 38a08fa before the project's own checks (the SS bounds of
the SRAM offset windows). Every stage before each advance had inputs of the same content at the new commit.

The first trim attempt stopped in its third router pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_network.u_credit_out_fifo.g_entry\[4\].word\[4\]_reg/D does not have access point

The pin kept its preferred access point in the database before and after the trim's edits, no new, moved or resized
cell stood within 2 um of it in its row or the rows beside it, and its net (``core_credit_out_node[4]``) kept its
wires through the edits: the router had ripped that untouched net up to clear a violation nearby and then found no
access point for the pin. Commit dedf121 lets the flow run the trim again with the pins of the earlier attempts
listed, whose cells' nets then lose their wires before the router starts. The checkout was advanced to dedf121, the
list seeded with that pin (the same edits would have met it again), and ``make signoff`` started again; its stamps
matched up to the trim. The second attempt routed with no violation in 24 minutes.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - what it gave
   * - tree stages (cts-6 settings)
     - 1,688 hold buffers after the tree
   * - route, global route repair
     - no setup violation at SS; 163 hold endpoints and 171 buffers (signoff-1: 4 and 496, 528 buffers)
   * - route, detailed routing
     - 46 minutes, peak 32.3 GB, no violation
   * - routed, extracted (ECO session, three corners)
     - setup +2.0 ps at SS (signoff-1: -222.3 ps); hold -19.6, -1.7, -17.4 ps at SS, TT, FF
   * - ECO
     - 25 clock leaves split, 201 planned delay cells, slew repair on 58 nets (115 buffers), 77 cells at pins, 431
       new or changed cells, 64,022 nets routed again; estimate before routing +2.0 ps setup, +5.0 ps hold at FF
   * - ECO, extracted
     - setup -2.6 ps at SS, hold +19.3, +8.7, -2.0 ps at SS, TT, FF
   * - trim
     - 6 planned delay cells, slew repair on 97 nets (179 buffers), 1 resize for setup, 12 hold buffers, 205 new or
       changed cells, 327 nets routed again; estimate +13.8 ps setup at SS, +5.2 ps hold at FF
   * - trim, detailed routing
     - 64,377 nets kept their wires, 417 changed, 197 new

The hold misses at SS before the ECO were the read-data registers of slot word 4, whose macros were 115 ps early at
SS; that is the SS bound of hold out of the macros that the specification now derives from this run (section SRAM
clock offset).

Sign-off
--------

``SIGNOFF FAIL``: 26 checks passed; ``slack`` open on one hold endpoint; ``electrical`` failed only on its stale
pending row (nothing failed under it). Bench, coverage (99.8% lines, 99.6% branches), mutants (100% and 95%, the
control survivor 101 as before), gate-level simulation, equivalence, crossings, placement, macros, grid, routing
(0 router violations), power, IR drop, DRC, LVS, clocks, SDC and constraint checks passed.

.. list-table:: Worst slack, ps
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - signoff-1, func
     - -15.8 (1 endpoint)
     - +125.3
     - +192.3
     - +8.1
     - +0.5
     - -9.7 (2)
   * - signoff-3, func
     - +16.1
     - +146.4
     - +207.8
     - +15.4
     - +6.9
     - -2.6 (1)
   * - signoff-3, shift
     - +4,344.6
     - +4,381.9
     - +4,403.3
     - +15.4
     - +6.9
     - -2.6 (1)

.. code-block:: text

   worst setup, func SS, CLK_CORE: u_credit_coalescer.valid[8] to u_credit_coalescer.second[5], +16.1 ps
   worst setup, func SS, CLK_NET:  u_net_transmit.flit_out_tail to u_net_transmit.flit_out_data[47], +22.8 ps
   worst hold, func and shift FF:  u_receive_dispatch.g_decide[1].data_w[66] to u_receive_buffer.g_bank[0].data_s[66], -2.6 ps
   worst setup, shift SS:          presetn to u_apb_reset_sync.first_stage (max delay), +4,344.8 ps

No pin is over the slew or capacitance limit at any corner (signoff-1: 25, 19 and 27 pins over the slew limit).
Clock slew is 48.0 ps worst at TT against 60 ps. Power is 159.2 mW at TT on the workload, IR drop 1.49%. The
routed database holds 63,968 placed cells (11,418.8 um2) in the die of 469.8 x 93.96 um.

Views and own checks
--------------------

``make views-check`` passed in 396 s: every Liberty model within 1.04 ps of flat timing at the outputs, and the
netlist, SPEF and SDC of each mode and corner equal to sign-off's slacks.

.. code-block:: text

   utilization (cells, taps and macros over the core) 51.19%        utilization: PASS
   SLVT 5118 cells, 8.00%                                             vt_mix: PASS
   SS CLK_CORE 11623 sinks 288.0 to 408.6 ps, skew 120.7 ps
   TT CLK_CORE 11623 sinks 226.4 to 330.5 ps, skew 104.1 ps
   FF CLK_CORE 11623 sinks 195.4 to 291.5 ps, skew 96.1 ps
   SS CLK_NET skew 43.2 ps, latest 282.0 ps; PCLK latest 308.8 ps
   SS SRAM credit_stage: -10.2 to -5.5 ps, window -5 to 34 ps
   SS SRAM slot_buffer: 40.8 to 116.0 ps, window -891 to 96 ps
   FF SRAM: every group inside its window
   clock_tree_report: FAIL (16)
   scan_shift_sim: PASS (24 chains, no mismatch)
   reset_sim: PASS
   hold cells: 267.4 um2 of 11418.8 um2 (2.34%), func 199.5, shift 73.5 um2     hold_repair: PASS

Against signoff-1, the CLK_CORE skew fell from 208.0, 168.0 and 148.0 ps to 120.7, 104.1 and 96.1 ps and the
insertion delay at SS from 556.3 to 408.6 ps; TT and FF now meet 350 ps, and PCLK meets it at every corner. The
latest register is still a slot read-data register of word 4, behind its clock gate. The credit banks are up to
10.2 ps late at SS against their window, and slot word 4 is 114 to 116 ps early at SS against the new bound of 96 ps.

The next run (signoff-4) adds a second trim on this run's trimmed database for the last hold endpoint.
