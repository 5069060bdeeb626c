cts-6: SLVT clock cells and a wider drive on the large clock gates
==================================================================

Run signoff-1 read the CLK_CORE insertion delay at 556.3 ps at SS on the extracted database, against 350 ps, and the
register skew at 208.0 ps. The trace of its latest register (``g_word[3].u_read_data.q[87]``) at SS runs through
the clock mux (63 ps at its output), four levels of the trunk (187 ps), a delay buffer and a leaf buffer (284 ps),
the slot read clock gate, whose ICGx2 drives a long net to its tree with 128 ps of slew (395 ps), and three levels
below the gate (555 ps). Every cell on the path is LVT. A BUFx12f in SLVT takes 16% less time at SS than in LVT for
the same load and input slew (24.6 against 29.5 ps at 20 ps and 23 fF), and 11% less at FF, so SLVT clock cells
shorten the tree and narrow the gap between the corners.

The tree stage now swaps the clock muxes and the clock gates to SLVT before the builder runs, gives every gate with
more than 32 registers the ICGx4 drive, and builds the tree of SLVT buffers. The skew stage's buffers copy the leaf
driver's master, so they are SLVT as well. The SRAM clock buffers stay LVT, since the stage sizes them for the
designed offset.

The run took the placed database of a clean pass of commit 5e27adb (stopped in its route stage, so that this run
and the trim could take the machine) through the tree, skew, SRAM clock and tree repair stages at 4 threads.
Beside it stand the same stages of that pass, with LVT clock cells, on the same placed database.

.. code-block:: text

   clock gates and clock muxes in SLVT: 229
   round 1 CLK_CORE: latest 416.2 ps
   CLK_CORE at SS after the skew buffers: 356.2 to 416.2 ps, skew 60.0 ps

.. list-table:: Placement parasitics, the same placed database
   :header-rows: 1

   * - 
     - LVT clock cells
     - cts-6
   * - latest CLK_CORE register at SS, after the tree
     - 478.3 ps
     - 416.2 ps
   * - latest CLK_CORE register at FF, after the SS skew stage
     - 304.3 ps
     - 282.6 ps
   * - latest CLK_NET register at SS
     - 349.0 ps
     - 301.5 ps
   * - skew buffers at SS and FF
     - 532 and 670
     - 349 and 659
   * - worst hold before the repair after the tree
     - -66.4 ps
     - -45.7 ps
   * - hold buffers after the tree
     - 3,965
     - 1,688
   * - setup after the tree repair at SS: CLK_CORE, CLK_NET
     - +8.2 ps, +1.6 ps
     - +11.7 ps, +6.7 ps
   * - standard-cell area after the tree repair
     - 22,032 um2
     - 21,864 um2
   * - SLVT cells after the tree repair (vt_mix)
     - 515 (0.81%)
     - 4,707 (7.50%)

The SLVT cells are 3,723 clock buffers (2,292 of the builder, 1,357 skew buffers, 74 in the delay chains), 226
clock gates, three clock muxes and the resizer's own choices; the limit is 25%.

Still at placement, the trace of the trial's latest registers at SS shows where the rest of the insertion lies: 84
ps to the clock mux output, 112 ps at the root buffer, 194 to 211 ps after the trunk's four levels, 258 to 298 ps
at the leaf buffers above the gates, and two to three levels below a gate plus the skew buffers. The skew stage at
FF pads leaves that are early at FF, and this can push their arrival at SS past the SS latest (446 ps at SS on a
leaf with one SS and two FF skew buffers, against 416 ps before). Reaching 350 ps at SS would take a shallower tree
than the builder's, with fewer levels above the gates; this run does not attempt it.

The change is in the flow from the commit that adds this record. Its routed figures come from run signoff-3.
