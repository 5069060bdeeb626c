cts-3: clock gates as macro sinks on the 469.8-um outline
=========================================================

The first tree on the outline recomputed from run route-1 came out about 140 ps later than on the trial outline.
The skew stage then padded 850 leaf nets at SS, and the timing repair after it stopped with 11,737 hold buffers
and a worst hold slack of -47.4 ps at FF. The trials below ran on the placed database of that pass (before port
buffers were added to placement) and were read from every CLK_CORE register clock pin at SS, with placement
parasitics and the flow's clock wire setting.

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - builder delay buffers on CLK_CORE
     - CLK_CORE SS, earliest, median, latest
   * - a
     - as in run cts-2 (structure h)
     - 86
     - 473.2, 542.7, 608.3 ps
   * - b
     - a, with every builder delay buffer removed
     - 0
     - 286.4, 412.2, 569.6 ps
   * - c
     - a, with the clock gates clustered within 40 um
     - 28
     - 371.3, 409.1, 450.5 ps
   * - d
     - c, with every builder delay buffer removed
     - 0
     - 288.0, 405.9, 439.4 ps

Trial b shows what sets the latest arrival. Without the balancing, the latest registers are the load data
registers behind the load port's clock gate, reached through four long-wire buffers that the tree repair put on the
leaf net to the gate:

.. code-block:: text

     7   47.0   25.9  876.6 v wire4654/Y (BUFx16f_ASAP7_75t_SL)
     2   23.3   67.9  944.5 v max_length4653/Y (BUFx12f_ASAP7_75t_SL)
     4   23.5   62.9 1007.3 v clkbuf_leaf_46_clock_core/Y (BUFx16f_ASAP7_75t_L)
     1   19.9   24.6 1032.0 v max_length4652/Y (BUFx12f_ASAP7_75t_SL)
     1   18.0   48.4 1080.3 v wire4651/Y (BUFx12f_ASAP7_75t_SL)
     1    3.1   47.9 1128.3 v u_receive.u_load_port.u_data_clock_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)

The builder takes the clock gates for macro sinks and clusters them in fours over up to 168 um
(``[INFO CTS-0029] Macro sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0
um``). Its latency balancing then delays every other branch to the slowest such cluster, with chains of up to
seven delay buffers at the root. Changing ``-delay_buffer_derate`` or adding ``-balance_levels`` gave the same
tree as a. With the gates clustered within 40 um, like the registers (trial c), the latest arrival falls by
158 ps and the builder inserts a third of the delay buffers. Trial c was taken into the flow.

On the placed database with port buffers, the tree stage with trial c gave:

.. code-block:: text

   CLK_CORE at SS after the skew buffers: 368.1 to 428.0 ps, skew 59.9 ps
   CLK_CORE at FF after the skew buffers: 228.4 to 258.3 ps, skew 29.9 ps
   [INFO RSZ-0032] Inserted 4189 hold buffers.
   hold repair at pins, round 2: 180 endpoints, 3028 cells in all, 0 left

The skew stage needed 128 leaf buffers at SS and 36 at FF, against 1,224 and 123 for trial a. The routed figures
are in run route-2.
