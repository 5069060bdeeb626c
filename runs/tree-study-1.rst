tree-study-1: where the credit and slot SRAMs join the tree, judged at placement
================================================================================

The structured tree leaves little room inside two SRAM offset windows at FF: in run route-3 the credit banks came
to 1.3 ps and the slot words to 41.9 ps on the routed database, against lower bounds of 0 and 39 ps. At the tree
stage (placement parasitics) of commit 8a361dc, credit banks 0 and 1 sit at -3.4 and -2.5 ps at SS with both of
their clock buffers at the largest size (``BUFx16f``), and every slot word but one stays below its target of 80 ps at
SS at that size. Sizing alone cannot reach the targets from where those macros join the tree.

Five variants of ``flow/cts.tcl`` ran the tree, skew and SRAM clock stages at 4 threads on the placement of commit
8a361dc (rebuilt from its floorplan in a scratch clone, with the same tree stage log as the release 1.1 build),
while that build routed. None was committed. The targets stayed at 15 ps (credit) and 80 ps (slots) at SS.

* A: the credit banks' branch buffers on the tap nets (from the branch nets) and the slot words' on the nets of the
  first trunk level (from the second), one branch buffer per macro as before.
* B: the credit change of A alone.
* C: B, and one shared ``BUFx24`` slot tap on the first trunk level, at the trunk pin nearest the slot macros' centre
  (x 59.6 um, the centre being 101.3 um), driving the twenty slot macro buffers directly.
* D: C with the slot tap at the first trunk level's driver (x 119.2 um).
* E: D with a ``BUFx16f`` word buffer beside each slot word between the slot tap and the word's two macro buffers.

.. list-table:: Tree stages, placement parasitics, ps
   :header-rows: 1

   * - 
     - 8a361dc
     - A
     - B
     - C
     - D
     - E
   * - CLK_CORE at SS after the tree stage, latest and skew
     - 389.4, 60.9
     - 399.6, 73.3
     - 389.4, 60.9
     - 380.3, 51.4
     - 376.4, 47.1
     - 376.5, 47.2
   * - padding buffers at SS and FF (60- and 30-ps windows)
     - 3, 716
     - 10, 1,427
     - 3, 721
     - 0, 377
     - 0, 316
     - 0, 316
   * - credit offsets at SS (window -5 to 34)
     - -3.4 to 16.6
     - 14.2 to 20.2
     - 13.8 to 25.2
     - 10.3 to 18.2
     - 13.2 to 19.4
     - as D
   * - credit offsets at FF (window 0 to 210)
     - -2.4 to 14.9
     - 21.8 to 28.6
     - 9.7 to 22.8
     - 12.7 to 18.7
     - 13.3 to 17.5
     - as D
   * - slot offsets at SS (window up to 96)
     - 62.1 to 76.4
     - 76.3 to 90.4
     - as 8a361dc
     - 9.8 to 69.1
     - 49.5 to 71.0
     - 46.2 to 72.7
   * - slot offsets at FF (window from 39)
     - 41.9 to 56.3
     - 54.1 to 80.1
     - 42.4 to 56.8
     - -22.3 to 33.9
     - 13.7 to 48.9
     - 22.9 to 47.8

What the variants show:

* The credit banks belong on the tap nets (B): their offsets reach the target at SS and sit 9.7 ps or more inside
  the FF window, and the register tree does not change (latest, skew and padding as at 8a361dc). B is the change to
  take into the next release of the tree. The SRAM clock stage's own FF band for the credit banks (0 to 15 ps) would
  then have to widen, since B puts two banks above 15 ps at FF, still far inside the specification's window.
* The slot branch buffers load the second trunk level: without them (C to E) the latest CLK_CORE register is 9 to 13
  ps earlier at SS, the skew at placement 10 to 14 ps lower, and the FF pass pads 316 to 377 leaves in place of 716.
  On the first trunk level (A) the same twenty inputs make the register tree worse still.
* Every shared slot distribution tried (C to E) puts the slot clocks on long wires, which scale less between SS and
  FF than the registers' buffered paths, so the far words fall far below the FF window's lower bound (down to -22.3
  ps in C, 13.7 ps in D, 22.9 ps in E). A slot distribution that is buffered like the registers' own levels, near
  the trunk above each word, was not built.

Release 1.1 keeps the tree of commit 8a361dc.
