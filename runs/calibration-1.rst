calibration-1: placement parasitics against the extraction of run route-2
==========================================================================

Run route-2 read CLK_CORE setup at SS as +14.7 ps on placement parasitics, -131.1 ps on global-route parasitics
and -121.7 ps extracted, so the repairs before routing worked on other paths than the ones that failed. Run
calibration-1, on the databases of run route-2, measures the routed wires of ``6_route.odb`` against its
extraction ``6_route.spef`` and times that one netlist at SS with each kind of parasitics, so that only the
estimate differs. The timing sessions loaded the stage with ``read_stage 6_route`` and the flow's settings.

Routed wires
------------

Wire length per layer was summed from the routed wires of the database, with clock nets taken by their signal
type (2,767 nets). Resistance and capacitance come from the SPEF: the total capacitance of each net (the file
holds no pin capacitance, and coupling is read as grounded) and the sum of its resistors, vias included. The
per-um figures are these sums over the summed length, once over the routed length and once over the Steiner
length that the placement estimate itself uses for each net.

.. list-table::
   :header-rows: 1

   * - nets
     - routed length
     - M2, M3, M4, M5, M6, M7
     - routed over Steiner
     - per routed um
     - per Steiner um
   * - signal, 72,173
     - 534,975 um
     - 18.9, 30.0, 22.1, 9.6, 18.4, 1.0%
     - 1.129
     - 47.1 ohm, 0.176 fF
     - 53.2 ohm, 0.199 fF
   * - signal, 5,075 over 30 um
     - 261,767 um
     - not summed
     - 1.187
     - 32.4 ohm, 0.176 fF
     - 38.5 ohm, 0.209 fF
   * - clock, 2,767
     - 69,213 um
     - 17.9, 30.9, 17.0, 15.3, 18.7, 0.2%
     - 1.045
     - 43.1 ohm, 0.174 fF
     - 45.0 ohm, 0.181 fF
   * - clock leaf nets, 1,691
     - 48,387 um
     - 25.0, 43.2, 20.9, 3.8, 7.0, 0.1%
     - 1.026
     - 48.9 ohm, 0.174 fF
     - 50.2 ohm, 0.178 fF
   * - clock trunk nets, 1,076
     - 20,826 um
     - 1.3, 2.3, 8.1, 42.0, 46.0, 0.3%
     - 1.092
     - 29.5 ohm, 0.173 fF
     - 32.3 ohm, 0.189 fF

A least-squares fit of net resistance on layer lengths and via counts gives the platform's layer values back
(18.0, 19.0, 11.9 and 12.5 ohm/um on M4 to M7, 17.5 ohm for V1 to V3, 12.2 for V4 and V5). The layer values are
therefore right, and the estimate misses on the layer mix, the vias and the detour over the Steiner length. Coupling
is 57% of the signal capacitance and 52% of the clock capacitance.

The flow sets the clock wire to M5, but the leaf nets, which carry 70% of the clock wire, are routed on M2 to M4,
and only the trunk stays on M5 and M6. Leaf nets were taken by name (the builder's leaf nets and the
nets of the skew buffers). No single clock value fits both, so the clock value below is the trunk's
resistance with the capacitance of all clock nets.

Correlation
-----------

Slack was taken at every setup endpoint at SS (the worst over the path groups of each endpoint), and the worst 100
endpoints of the extracted timing (87 on CLK_CORE, 13 on CLK_NET) were compared with the same endpoints under each
estimate. Insertion is the nominal arrival at the 11,623 CLK_CORE register clock pins, derates removed, as in the
project's clock tree report.

.. list-table::
   :header-rows: 1

   * - parasitics
     - CLK_CORE WNS, failing endpoints
     - worst 100, mean error, mean and largest absolute error
     - worst 100, correlation
     - CLK_CORE insertion, skew
   * - placement, flow setting (signal 3.23E-02 and 1.73E-01, clock as M5)
     - +29.0 ps, 0
     - +124.7, 124.7, 256.8 ps
     - -0.01
     - 372.1 to 442.7 ps, 70.6 ps
   * - placement, signal 3.85E-02 and 2.09E-01, clock as M5
     - -28.0 ps, 19
     - +51.6, 66.0, 167.4 ps
     - 0.03
     - 374.6 to 443.4 ps, 68.8 ps
   * - placement, signal 5.32E-02 and 2.09E-01, clock as M5
     - -58.7 ps, 52
     - +15.1, 42.3, 107.8 ps
     - 0.14
     - 377.6 to 444.2 ps, 66.7 ps
   * - placement, signal 5.32E-02 and 1.99E-01, clock 4.50E-02 and 1.81E-01
     - -83.2 ps, 35
     - +36.8, 49.0, 132.4 ps
     - 0.22
     - 413.8 to 548.7 ps, 134.9 ps
   * - placement, proposed (signal 5.32E-02 and 2.09E-01, clock 3.30E-02 and 1.81E-01)
     - -78.3 ps, 57
     - +17.9, 41.7, 111.0 ps
     - 0.20
     - 403.9 to 493.3 ps, 89.4 ps
   * - global route (``route.tcl`` layer adjustments, flow setting)
     - -131.1 ps, 37
     - +11.3, 28.0, 78.8 ps
     - 0.63
     - 373.3 to 469.1 ps, 95.7 ps
   * - extracted (``6_route.spef``)
     - -121.7 ps, 36
     - reference
     - reference
     - 342.0 to 437.1 ps, 95.1 ps

Resistance is in kohm/um and capacitance in fF/um, the units of the platform's ``setRC.tcl``
(``est::wire_signal_resistance`` read 32,315,100 ohm/m for 3.23151E-02). A positive error is an optimistic
estimate. Over all CLK_CORE endpoints every estimate correlates at 0.996 or better, so the miss lies in
the worst paths: long single-load nets of the slot read mux and the clock skew between branches.

With the flow setting the estimate passed all 36 endpoints that fail extracted. The proposed values fail the
slot read mux, the credit bank read address and the store port paths, as extracted, and lower the error on the worst 100 from 124.7 to 41.7 ps. CLK_CORE WNS
still reads 43 ps optimistic, the worst extracted endpoint reads -10.7 ps against -121.7 ps, and the latest
register reads 56 ps late. Global-route parasitics correlate best.

The routed tree reads 342.0 to 437.1 ps and 95.1 ps of skew at SS with the SPEF, over the 350-ps and 80-ps
targets. Run route-2 gave 308.9 and 79.3 ps for it, from an extraction in the session that never reached the
timer: every net then reads 0 fF of wire, and a timing session set up that way here gave exactly 229.6 to
308.9 ps and CLK_CORE WNS +223.8 ps.

Failing paths at SS
-------------------

Extracted, the 36 failing CLK_CORE endpoints fall into four groups: 24 from the slot read word select
``u_transmit.u_slot_buffer.read_word[0]_reg`` into the staging queue output and write registers, 5 from the
coalescer order flops ``u_transmit.u_credit_coalescer.g_order[*].g_pair[*].g_kept.earlier_reg`` into the read
address of credit banks 2 and 3, 5 from ``store_slot[2]`` into the store intake, and 2 inside the coalescer. No
failing path starts at a macro, so the SRAM clock-to-output and its derate (10% late on the macro cells in the
``func`` constraints, the only derate beside the 5% OCV) are in none of them.

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - clock skew
     - launch
     - buffers
     - logic
     - wire
     - setup
   * - ``read_word[0]_reg`` to ``u_staging_queue.g_vc[1].u_output.q[101]_reg``, worst
     - -121.7
     - 117.5
     - 109.1
     - 231.2
     - 626.2
     - 226.8
     - 23.5
   * - ``read_word[0]_reg`` to ``u_staging_queue.g_vc[1].u_output.q[26]_reg``, median of the group
     - -31.3
     - 119.2
     - 111.9
     - 320.8
     - 520.2
     - 146.4
     - 25.3
   * - ``g_order[1].g_pair[15].g_kept.earlier_reg`` to credit bank 3 ``raddr_in[1]``
     - -22.4
     - 114.3
     - 170.0
     - 0
     - 855.1
     - 45.6
     - 50.0
   * - ``store_slot[2]`` to the store intake clock gate enable
     - -73.0
     - 165.4
     - 503.8
     - 31.8
     - 373.5
     - 156.5
     - 54.6

Figures are in ps, and each path also carries 37.5 ps of uncertainty. Clock skew is the launch clock arrival less
the capture arrival and the reconvergence credit, with the 5% OCV derate. Launch is the register's clock-to-output, or for the port its
500-ps input delay and pin. Buffers are the repair buffers, and logic is every other cell, the mux inverters
included. Wire is the delay between output and input pins.

The worst path is almost all skew. The word select flop is clocked from the ``clock_core_regs`` branch behind six
delay buffers (``delaybuf_24_CLK_CORE`` to ``delaybuf_29_CLK_CORE``) and arrives at 455.5 ps, while the output
register sits behind its clock gate and arrives at 326.7 ps. The select then passes five repair buffers, an ``INVx4``
with 29 loads and one more buffer, and the five-word mux is built from ``OA21x2`` and ``OR3x1`` cells that each drive 17 to
24 fF across the slot row, with slews up to 273 ps:

.. code-block:: text

     1   19.4  254.4  120.2 1231.9 ^ _59226_/Y (OR3x1_ASAP7_75t_L)
               272.9   38.3 1270.2 ^ _59227_/B (OA21x2_ASAP7_75t_L)
     3   17.9  230.4  154.0 1551.4 v _59228_/Y (INVx1_ASAP7_75t_R)

The credit bank path is captured by the bank's early SRAM clock (``sram_clock_buffer_8``, a ``BUFx4`` with 50 fF
and 162 ps of slew), and the coalescer flop drives 20.5 fF from an ``SDFHx1``. The store path is referred to a
clock at the register mean (398.8 ps) and captured at an early clock gate (233.4 ps), and the port buffer
``input364`` (``BUFx2``) drives 35 fF with 150.5 ps of wire delay to its first gate.

The other long spans of the strip pass extracted and at the proposed estimate:

.. list-table::
   :header-rows: 1

   * - span
     - worst path, extracted
     - extracted
     - proposed estimate
   * - credit banks to stage E
     - credit bank 2 ``rdata_out[8]`` to ``u_transmit.g_vc[1].u_launch_queue.u_candidate.q[20]_reg``
     - +56.0 ps
     - +11.0 ps
   * - receive banks to the load port
     - receive bank 3 ``rd_out[19]`` to ``u_receive.u_load_port.load_data_tail_reg``
     - +610.8 ps
     - +528.9 ps
   * - slot buffer to the credit band
     - ``u_transmit.u_slot_buffer.g_vc[1].count[1]_reg`` to credit bank 2 ``ren_in``
     - +169.1 ps
     - +95.4 ps
   * - credit band to the slot buffer
     - ``u_transmit.u_credit_stage.e_lane_other[0][1]_reg`` to a grant entry clock gate
     - +245.5 ps
     - +215.7 ps
   * - slot macros to their read registers
     - slot word 3 ``rdata_out[12]`` to ``g_word[3].u_read_data.q[12]_reg``
     - +891.9 ps
     - +886.7 ps

The credit bank read of stage E holds 239.8 ps of SRAM clock-to-output (the typical view with the 10% derate)
and 851.7 ps of logic, so its 56.0 ps rests on the typical-only macro model and is an estimate.

Proposed setting
----------------

.. code-block:: tcl

   set_wire_rc -signal -resistance 5.32E-02 -capacitance 2.09E-01
   set_wire_rc -clock -resistance 3.30E-02 -capacitance 1.81E-01

These follow ``source $platform/setRC.tcl`` in ``set_parasitic_estimates``, whose layer values the global-route
estimate still uses, and they replace ``set_wire_rc -clock -layer M5``.

Not checked
-----------

The proposed values were tried on this one netlist and were not run through placement, the tree or repair. They
were not checked at FF or for hold. The global-route session ran ``global_route`` on the routed database and
reported ``[WARNING EST-0026] Missing route to pin`` on more than 1,000 pins (for example scan enable pins of the
transmit FIFO flops), so those nets carry partial global-route parasitics, although its WNS matches run route-2.
The skew between the ``clock_core_regs`` branch and the gated branches is a tree fault that no wire setting
repairs.
