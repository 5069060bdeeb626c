cts-4: clock leaf slew
======================

Run route-2 left 117 of 14,588 register clock pins over the 60 ps clock slew limit at TT, worst 111.1 ps. Read
again at TT on ``6_route.odb`` with its SPEF, all 117 sit on 16 leaf nets. Every one of these is driven by a
BUFx16f, the strongest cell of the tree's list, with 7 to 25 ps of input slew, so the slew is built in the leaf
wire. The upper clock nets run on M5 and M6 as set, but the leaf nets were routed on M2 to M4 with 40 to 122
vias, and around the east edge of the network island, the receive buffer, the store intake and the registers they
took detours of up to 3.6 times their half-perimeter. No leaf routed under 60 um exceeded 38.3 ps, and the 16
failing leaves were routed 82.7 to 137.1 um.

.. code-block:: text

   clknet_4_5__leaf_u_receive.u_receive_dispatch.g_stage[1].second_clock  BUFx16f  5 loads  22.0 x 7.0 um  routed 104.1 um (M3 67.1)  111.1 ps
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

.. list-table:: Leaf nets over 60 ps at TT, run route-2
   :header-rows: 1

   * - leaf nets
     - loads
     - routed
     - worst slew
     - pins over 60 ps
   * - receive dispatch, second stage clocks (2)
     - 5 and 7
     - 104.1 and 87.7 um
     - 111.1 ps
     - 9
   * - network receive FIFO entry clocks (9)
     - 5 to 8
     - 86 to 107 um
     - 107.6 ps
     - 61
   * - receive buffer bank 3 slot clock
     - 13
     - 108.8 um
     - 81.9 ps
     - 13
   * - store intake stage clocks (2)
     - 11 and 8
     - 101.1 and 85.5 um
     - 78.3 ps
     - 17
   * - request hold register clock
     - 11
     - 82.7 um
     - 66.7 ps
     - 11
   * - ``clknet_leaf_66_clock_core_regs``
     - 19
     - 137.1 um
     - 96.9 ps
     - 6

The last net also gets 54.9 ps of input slew from the upper ``clock_core_regs`` net above it. The placement
estimate does not predict these nets. With the M5 clock wire setting only 4 leaves read over 50 ps at placement,
2 of them among the 16, and with the calibrated setting of run calibration-1 the worst routed net reads 18.1 ps
while 399 other leaves read as bad or worse.

Three trials ran on a copy of the placed database of route-2, each through the tree and skew stages, and were read
at TT with placement parasitics.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - TT pins over 50, over 60, worst
     - CLK_CORE SS range
     - skew buffers
     - leaf nets
   * - before
     - route-2 tree, M5 estimate
     - 41, 10, 73.7 ps
     - 370.1 to 427.2 ps
     - 164
     - 1,635
   * - a
     - ``-sink_clustering_max_diameter 20``
     - 41, 10, 73.7 ps
     - 369.0 to 427.2 ps
     - 147
     - 1,643
   * - b
     - leaves over 24 um split with a copy of their driver
     - 95 over 60, 130.6 ps (calibrated estimate)
     - 427.1 to 527.8 ps
     - 2,220
     - 2,256
   * - c
     - ``set_max_fanout 8`` for the tree builder
     - 1, 1, 61.6 ps
     - 378.3 to 438.3 ps
     - 2,344
     - 3,268

The clustering diameter applies only to ``clock_core_regs``, the one net with more than 200 sinks, so trial a
changed nothing. Gated branches end where the builder stops splitting at 15 sinks, whatever their spread. Trial
b made the tree 40 ps later at SS and was stopped before its FF pass. Trial c halves the leaf spans, but it added
1,633 leaf buffers and 2,180 skew buffers, and its few sparse leaves with a distant driver still read up to
114.6 ps on the calibrated estimate. None was taken into the flow.

Not done: no trial was routed, so no routed slew figure exists for any change. The routed leaves' layers and
detours, which set the slew, are not modelled by any placement estimate, so the next attempt must be judged at
global route or on the routed database (for example leaf nets kept off M2 and M3, or a check of leaves by routed
length followed by a repair of those leaves).
