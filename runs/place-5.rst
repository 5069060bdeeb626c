place-5: placement of the RTL after the changes after freeze
============================================================

The seven RTL changes after freeze (README, section on RTL freeze) were taken through the flow as far as global
placement, as the landing checks run it (``make ci-flow THREADS=4`` at commit 45a98dd, with its flow). The run
gives the size and scan figures of the specification, sections Size and Scan, and of the integration notes.

.. list-table::
   :header-rows: 1

   * - figure
     - place-4
     - place-5
   * - synthesized cells
     - 48,997
     - 49,623
   * - flops (scan, bit synchronizer, reset synchronizer)
     - 14,587 (14,465, 106, 16)
     - 14,633 (14,509, 106, 18)
   * - placed cells, taps excluded
     - 53,477
     - 55,018
   * - CLK_CORE setup WNS, failing endpoints
     - +50.4 ps, 0
     - +0.3 ps, 0
   * - CLK_NET setup WNS, failing endpoints
     - +65.4 ps
     - -8.4 ps, 3
   * - scan chains (CLK_CORE, CLK_NET, PCLK)
     - 18 of 642 to 643, 5 of 557 to 558, 1 of 115
     - 18 of 643 to 644, 5 of 557 to 558, 1 of 133

The receive write buffer adds 26 flops and about 800 cells of bank data mux, and the APB request hold takes the two
index registers (18 flops). The reset changes add six retimed flops and remove the two crossing synchronizers. The
floorplan and scan check passes, with utilization at 47.7% of the core at placement, below the 52% target as
before. The three CLK_NET endpoints under 0 ps at placement are flit data registers behind the network reset
synchronizer's output (``u_net_reset_sync.reset_n_reg``, a single-drive flop with a fanout of 12), which now
selects the VC of the data register. This run stopped at placement, so whether the repair of the clock tree stage
closes them was not seen; in run signoff-6, on the RTL before the review's changes, that repair took CLK_CORE from
-225.8 to +10.1 ps. The routed figures of this RTL come from a full run, which this record does not include.
