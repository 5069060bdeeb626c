route-1: first full pass to GDS and sign-off
============================================

The place-4 database with the cts-2 tree was routed, filled and streamed to GDS, and every group of ``signoff`` was
run on the result, so that each miss is known. The groups (function, logic, timing, layout, decks, project) ran as
six runs side by side, each with its own ``--out``, not as one run, so the project group had no bench figures and
its goals and record checks could not judge anything. Detailed routing ran at 12 threads with
``ROUTE_ITERATIONS=6`` (seven iterations), because the congested slot-buffer channels kept the router from
converging in the time of the pass.

Routing
-------

Global routing kept 467 overflows, 429 of them on M6, over and between the slot-buffer macros of words 2 and 3
(x 95 to 135 um, y 5 to 30 um). There the channels are joined only over the macros, where M6 is the only horizontal
layer, and the placer fills the channels with the read-mux logic, the store-data fanout and misplaced read-data
registers of the neighbouring word. The scan-in wires from the west pins to chains that start in the receive path
run along the same rows. The detailed router went from 34,057 violations after its first iteration to 1,930
after its seventh::

   [INFO DRT-0199]   Number of violations = 1930.
   Short                0    281     18    137      7     88      1     19      2     11      0
   eolKeepOut           0    315      0    199      0    295      0     54      0     18      0

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - group
     - passed
     - failed or could not run
   * - function
     - bench, coverage (99.8% lines, 99.6% branches), mutants (30 of 30, 19 of 20), design
     - gatesim: the netlists split the bus ports into bits (``splitnets -ports`` in synthesis), so the bench does
       not bind to them
   * - logic
     - size, structure
     - rtl (equivalence): 815 of 14,658 registers and 40 of 3,199 macro inputs differ, not analysed; crossings:
       six read-pointer crossings came from the binary register that synthesis merged with the Gray top bit; with
       an entry for them, a rerun of the crossings check alone passes (14 of 14)
   * - timing
     - corners, parasitics, sdc, constrained, exceptions
     - slack, clocks and electrical, below
   * - layout
     - placement, grid, macros; antenna not applicable
     - power and ir: the final netlist has the same split ports
   * - decks
     - \-
     - drc: 70 markers in 7 rules, all at x 115 to 124 um, y 37 to 48 um, in 80 of 396 windows; lvs: 84 shorts
       from the router's violations

.. code-block:: text

   fail setup/func/SS: -0.12892 ns, ...g_kept.earlier_reg/QN to u_credit_stage.g_bank[2].u_ram.u_macro/raddr_in[0]; 71 of 31504 endpoints
   fail hold/func/SS: -0.026649 ns; 76 endpoints
   fail hold/func/TT: -0.038614 ns; 197 endpoints
   fail hold/func/FF: -0.051294 ns, ...g_hold[6].u_hold.q[126]_reg/QN to ...g_hold[8].u_hold.q[126]_reg/SI; 634 endpoints
   fail hold/shift/SS: -0.08086 ns, scan_in[1] to ...g_word[0].u_read_data.q[72]_reg/SI; 79 endpoints
   fail hold/shift/FF: -0.056967 ns, scan_in[1] to ...g_word[0].u_read_data.q[72]_reg/SI; 636 endpoints
   fail port_skew/func/SS/CLK_CORE: 0.10526 ns (at most 0.0625), u_transmit.u_store_intake.u_stage.q[114]_reg/CLK; 66 of 312 port registers
   fail slew/func/TT: 183.07 ps (at most 60), u_transmit.u_store_intake.g_hold[6].u_hold.q[78]_reg/CLK; 500 of 14587 pins
   fail slew/func/SS: 2054 pins over; worst u_clock_mux_net.u_select_inverter/A 1.551 ns (at most 0.32)
   fail port_buffers: 90 ports meet logic with no buffer or pad between

The slew misses come from ``test_mode``, which placement repair leaves unbuffered because case analysis holds it,
and the missing port buffers from the buffer removal of the repair on global-route parasitics. Both are flow
faults with a known fix for the next pass (lift the case on ``test_mode`` for repair as for ``scan_en``, and keep
port buffers out of the repair's reach).

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - limit
   * - utilization, cells, taps and macros over the core
     - 61.7% (11,801 um2 of cells, 171 um2 of taps, 10,370 um2 of macros) (fail)
     - 52%
   * - CLK_CORE register skew, SS, TT, FF (extracted)
     - 103.7, 76.8, 61.4 ps (fail at SS)
     - 80 ps
   * - CLK_CORE insertion delay, SS
     - 349.1 ps
     - 350 ps
   * - CLK_NET register skew and insertion, SS
     - 38.8 ps, 224.2 ps
     - 80 ps, 350 ps
   * - SRAM clock offset at FF
     - 10.8 ps late to 49.5 ps early, 26 pins outside (fail)
     - 30 to 40 ps early
   * - hold-repair cells
     - 16,049 cells, 1,142.7 um2, 9.68% (161.4 um2 in ``func``, 1,046.8 um2 in ``shift``)
     - 10%
   * - SLVT share
     - 0.84% (614 cells)
     - 25%
   * - scan shift simulation, 24 chains of the final netlist
     - 0 mismatches
     -
   * - four-state reset simulation
     - no control output unknown
     -

The figures at placement (cts-2) read the tree with the flow's clock-wire setting, and the extracted tree is
faster: the insertion delay meets its limit at SS here, while the skew at SS does not.

The full ``signoff`` run was then made once as one command on the same database (``signoff run
signoff/rosario_ami.toml -j 6``, 22 minutes):

.. code-block:: text

   SIGNOFF FAIL rosario_ami (not signed off): 17 passed; failed: routing, goals; open: gatesim, rtl, power, ir,
   drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every slack, clock, electrical and equivalence figure equalled those of the separate group runs above. The
routing check, which the group runs had not reached, failed on 1,930 router violations in and around the congested
spot (312 end-of-line keep-out markers on M2, 295 on M4, 199 on M3, and cut spacing and cut shorts on V2 to V6),
and no pending row covered it. The goals passed, so their pending row was stale. The record check needs a run
with ``--record``. Equivalence was traced to synthesis: the memory pass widened ``queue_read`` of the receive
buffer from 16 words of 7 bits to 4 of 28, so 21 flops carried the names of other words, and the other
differences followed from those pairs. Mapping the arrays at their declared width before ``synth`` made every
item of the check pass on a netlist synthesized alone. The fixes went into run route-2.

Not run: the hand-off views (``make views``).
