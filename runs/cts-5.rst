cts-5: scan chains along the built tree, calibrated estimates
==============================================================

In run route-2 shift took 1,044 of the 1,174 um2 of hold cells, about one delay cell for each scan link, and the
worst ``func`` hold paths were scan links too (``g_hold[14].q[95]`` to ``g_hold[11].q[95]`` of the store intake,
-32.3 ps at FF, between two gated branches whose last buffers differ by 44 ps). The chains are stitched in
placement order before the tree exists, so neighbours in a chain hang on different leaf nets and gated branches.
In the placed tree of route-2, only 2,757 of the 14,442 links stayed within one leaf net.

The cause of the hold cells was confirmed on a copy of the route-2 tree database (``5_2_sram_clock``), timed in
``shift`` at FF with placement parasitics. Ordering each chain's leaf groups by clock arrival alone left 1,635
failing scan inputs, nearly all links between the ungated register tree and the gated branches, which part at the
clock mux and differ by about 250 ps of clock path, so on-chip variation costs 25 to 33 ps there even at equal
arrival. The chains are therefore ordered along the tree. The groups under one branch follow one another, so that
few links cross a high branch point, and at each branch point the sub-branches go from the latest arrival to the
earliest, nearest first within 5 ps of the latest. The flops of a chain, its ports and its length stay as they
were, and buffers that served an old link alone are removed.

.. list-table:: Shift hold on the route-2 tree, placement parasitics
   :header-rows: 1

   * - 
     - FF before
     - FF after
     - SS before
     - SS after
   * - endpoints under 5 ps
     - 8,869
     - 720
     - 1,142
     - 137
   * - scan inputs under 5 ps
     - 8,452
     - 325
     - 1,019
     - 16
   * - delay needed at scan inputs
     - 64,779 ps
     - 1,791 ps
     - 11,365 ps
     - 99 ps
   * - worst hold slack
     - -42.1 ps
     - -34.9 ps
     - -55.8 ps
     - -17.3 ps

The reorder went into the tree repair stage (``reorder_scan_chains`` before repair), with the wire estimates of
run calibration-1 and the SRAM offset windows by macro group. Run cts-5 took the netlist of the first pass of this
commit's predecessor (synthesis unchanged) through the tree at 4 threads and a copy of the route stage that stops
before detailed routing. Beside it stands that pass itself, with the route-2 flow plus slew repair, which was
stopped in detailed routing.

.. code-block:: text

   scan reorder: 24 chains, 14442 links, 2735 within a leaf net before and 11828 after, scan wire 37679 um before
     and 77453 um after, 239 buffers removed

.. list-table::
   :header-rows: 1

   * - 
     - without reorder
     - cts-5
   * - hold endpoints found by repair after the tree
     - 10,792
     - 2,657
   * - delay cells after the tree (hold buffers and at-pin cells)
     - 4,198 and 3,036
     - 3,264 and 0
   * - hold-cell area after the tree, func and shift
     - 983.9 um2 (115.6 and 913.9)
     - 237.9 um2 (165.0 and 77.0)
   * - CLK_CORE setup at SS after the tree repair, placement parasitics
     - +11.9 ps
     - +9.0 ps
   * - slew repair at global route
     - 424 pins, 822 buffers
     - 261 pins, 508 buffers
   * - hold endpoints and buffers at global route
     - 1,347 and 138
     - 538 and 766
   * - CLK_CORE setup at SS, fresh global route
     - -15.3 ps
     - -37.7 ps
   * - hold at FF, fresh global route
     - -12.1 ps
     - -7.0 ps
   * - SRAM clocks outside the stage's windows after legalization
     - 10 (30 to 40 ps for all)
     - 9 (windows by group)

The hold-cell area counts cells by the prefix of each repair with the project's hold-repair script. The setup at
global route was read in a fresh session (``global_route`` and ``estimate_parasitics -global_routing`` on the
stored ``6_1_groute``): the route stage's own report after its second ``global_route`` read -98.8 ps for cts-5 and
-34.5 ps for the other, with over a thousand EST-0026 warnings of routes missing pins, so that report is not used
as a figure. The worst setup path is in both the slot read mux from ``read_word[0]_reg`` into the staging output
register, set by the clock skew between the ungated register tree and the gated staging branch.

With the calibrated clock wire the placement estimate of CLK_CORE reads 418.3 to 478.3 ps at SS after the skew
stage, against 368.1 to 428.0 ps with the M5 setting. Run calibration-1 measured the calibrated estimate as about
60 ps later than the extraction for the latest register, so these are not insertion figures.

Not checked here: the routed result, which the next full run gives, and routing congestion from the doubled scan
wire.
