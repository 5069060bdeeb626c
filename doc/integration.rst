===============================
Rosario-AMI integration notes
===============================

Rosario-AMI is delivered as one hard block, 469.8 x 93.96 um, placed as a strip between a processor cluster and the
router crossbar. The chip carries four of them. Its cluster ports face south, its router ports face north, and APB
and test enter from the west. The port behaviour is given in the interface specification, and the design in the
specification.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 64

   * - clock
     - pin
     - period
     - source and relation
   * - CLK_CORE
     - ``clk_core``
     - 1.25 ns
     - chip PLL, shared with the cluster
   * - CLK_NET
     - ``clk_net``
     - 1.00 ns
     - router PLL, asynchronous to CLK_CORE
   * - PCLK
     - ``pclk``
     - 10 ns
     - APB clock, asynchronous to both
   * - SCAN_CLK
     - ``scan_clk``
     - 10 ns
     - tester, shift mode only

The block's timing takes every clock pin as driven by a ``BUFx2_ASAP7_75t_L``, the port driver that its sign-off
limits fix for every input, with each clock mux at its pin so that the driver sees only the mux input. The chip's
clock distribution must drive each clock pin at least as hard as that buffer, so the block's insertion delays are
upper bounds. A stronger driver shortens them by little: release 1.0's latest CLK_CORE register at SS was 393.7 ps
with a ``BUFx12f_ASAP7_75t_L`` at the pins, against 408.6 ps with ``BUFx2`` (run signoff-4's database, both
extracted). The clock tree report gives, beside each clock's insertion, the arrival at the first cell after the pin
(1.8 ps at SS for CLK_CORE in run signoff-9), so that the chip can take out the driver and the pin's wire.

Every functional clock must run while any reset is asserted and for the whole of the init walk. At other times any
functional clock may stop and start again, and the block continues where it stopped. Rates and figures in cycles
hold while all three run.

The three resets are active low, may assert at any time without reference to a clock and are synchronized inside
the block. They may be asserted in any order and may overlap.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - reset
     - minimum
     - afterwards
   * - ``rst_core_n``
     - 60 ns
     - The init walk runs for 256 CLK_CORE cycles, and ``STATUS[0]`` reads 1 until it ends. Follow the section
       Recovery after a core reset.
   * - ``rst_net_n``
     - 8 ns
     - Credits lost on the link must be rewritten. Follow the section Recovery after a network reset. The router's
       side of the link must be reset with it.
   * - ``presetn``
     - 60 ns
     - ``NODE_ID`` reads 0 and ``CREDIT_INIT`` 8 until software writes them again. The APB master must be reset
       by the same pin, as the APB reset is, because an access phase in the first PCLK cycle after the pin falls
       can end with a partly cleared response. An access that the master sets up after its own release is
       answered once the block's register file has left reset.

A reset asserted alone clears its own domain and both sides of every crossing that touches it. The specification,
section Effect of each reset, gives the full lists.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - reset alone
     - lost
     - kept
   * - ``rst_core_n``
     - all core-domain state, every FIFO and queue, the credit counters and handler entries (rewritten by the init
       walk)
     - registers, the PCLK half of an APB access, the open-message bits of the link
   * - ``rst_net_n``
     - the flit FIFOs, credits not yet through the credit FIFOs, the rest of a message half sent, granted messages
       not yet in their transmit FIFO, received messages not yet delivered by dispatch, the credits waiting to be
       returned, the open-message bits
     - slots, launch queues, credit counters, delivered messages, registers
   * - ``presetn``
     - register values and an APB access in flight
     - traffic in the other domains, the status counters

While a domain is in reset, every port that it serves holds its ready low, so no transfer is accepted there.

Recovery after a core reset
===========================

A core reset loses every message and credit held in the core domain and in the FIFOs. Sources that had messages in
flight to the node lose the credits of those messages, so they hold fewer credits for the node than it can take. The
init walk sets the node's own counters to ``CREDIT_INIT``, while credits for messages that it sent before the reset
may still come back and raise them above that value. The walk also clears the handler table, so messages that arrive
before it is written again are dropped and their credits returned.

Hardware does not repair the counters, and software recovers in this order:

1. Stop traffic to the node. Every source stops launching messages to it, and the node's own cores launch nothing.
2. Let messages and credits drain, until the network holds no message or credit to or from the node.
3. Rewrite the node's counters at every source, writing ``CREDIT_INIT`` into both VCs through ``CREDIT_NODE`` and
   ``CREDIT_DATA``. At the reset node itself, rewrite its counters for every destination that it sent to before the
   reset.
4. Write ``NODE_ID`` and ``CREDIT_INIT`` if ``presetn`` was also asserted, and write the handler table.
5. Resume traffic.

Recovery after a network reset
==============================

A network reset loses flits, credits and granted messages as the specification gives in its section Effect of each
reset. Granted messages that had not reached their transmit FIFO are counted in ``TX_FLUSHED``. It is the one case
in which a message whose header was seen returns no credit. A message discarded at dispatch is neither counted nor
credited, a drop judged in the first cycles of the reset is counted in ``RX_DROP_UNMAPPED`` or ``RX_DROP_ABORT`` but
returns no credit, and a message read to its tail during the reset returns none either. The counters are then too
low, at this node for the destinations whose messages or credits were lost and at every source for this node. No
launch is granted while the network domain is in reset, and the launch queues keep their messages.

A message whose head had left the node before the reset stays open at its receiver, which keeps the message's
credit until the next head on that VC arrives there. That credit then returns late, so a counter that software has
rewritten in the meantime can end one above the value written for each such message (at most one for each
destination and VC).

Software re-initializes the credits with the steps of a core reset: stop traffic to and from the node, let it drain,
rewrite the node's counters for every destination and its counters at every source, then resume.

Software rules
==============

* Slot ``s`` belongs to core ``s[5:3]`` and to VC ``s[2]``. Each core has four slots on each VC.
* Requests and replies use different VCs, so request slots and reply slots are kept apart. A store then never waits
  on the other VC, and a reply never waits behind a request.
* The VC bit of a header (bit 21) must equal ``s[2]`` of its slot. Otherwise the header is dropped and counted in
  ``STORE_BAD``.
* Payload words are written before the header, because the header store launches the message. A word stored after
  the header waits until the message has left the slot and then belongs to the next message.
* ``NODE_ID`` and ``CREDIT_INIT`` are static. Software writes them while the core domain is in reset or idle, and
  before any launch.
* ``CREDIT_INIT`` is at least 2. With 1, a message cut by a network reset at its source holds the only credit of its
  VC at the receiver, and that VC stops for good when no other head follows on it.
* A ``CREDIT_DATA`` write of 0 to a node whose launches are parked leaves them parked until the next write or credit.
* The handler table is written after every core reset. A message to an invalid entry is dropped, counted and its
  credit returned.
* A core reads every message to its tail, because the tail load returns the credit to the source.
* Credits limit the messages in flight from one source to one node on one VC. They do not reserve receive-buffer
  space, so a full receive queue stalls its VC at dispatch and backs up into the router.
* Counters are rewritten through ``CREDIT_DATA`` only while no traffic for that node and VC is in flight.

Router requirements
===================

The credit protocol relies on three properties of the router and network:

* Flits of one source, destination and VC are delivered in order.
* A message is kept whole on a VC at one output, from its head to its tail.
* A message is freed when the source side of its link is reset, and ``rst_net_n`` resets the router's side of this
  block's link with it.
* The router's side of the link takes no flit at any CLK_NET edge after ``rst_net_n`` falls, because the flit shown
  in the first cycle after the assertion can be partly cleared.

Pins and layers
===============

Every signal pin is a 0.024 x 0.2 um rectangle on the die edge. The positions below are taken from the LEF view of
run route-2 (x from the west edge, y from the south edge, in um).

.. list-table::
   :header-rows: 1
   :widths: 10 8 24 58

   * - edge
     - layer
     - span
     - pins
   * - south
     - M5
     - x 22.7 to 179.9
     - store port (``store_core``, ``store_data``, ``store_offset``, ``store_ready``, ``store_slot``,
       ``store_valid``), under the slot buffer
   * - south
     - M5
     - x 234.4 and 235.3
     - ``clk_core`` and ``rst_core_n``, at the middle of the edge
   * - south
     - M5
     - x 323.3 to 349.6
     - load port (``load_core``, ``load_data``, ``load_data_*``, ``load_ready``, ``load_valid``, ``load_vc``)
   * - north
     - M5
     - x 271.4 to 290.7
     - flit output (``flit_out_*``)
   * - north
     - M5
     - x 290.8 to 292.6
     - credit input (``credit_in_*``)
   * - north
     - M5
     - x 294.5 and 295.4
     - ``clk_net`` and ``rst_net_n``
   * - north
     - M5
     - x 297.4 to 318.6
     - credit output (``credit_out_*``), then flit input (``flit_in_*``)
   * - west
     - M4
     - y 2.3 to 28.7
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[23:0]``, ``scan_out[23:0]``
   * - west
     - M4
     - y 32.9 to 91.9
     - APB (``paddr``, ``prdata``, ``pwdata``, ``psel``, ``penable``, ``pwrite``, ``pready``, ``pslverr``),
       ``pclk`` at y 41.5 and ``presetn`` at y 66.7

The east edge has no pin. The block routes signals on M1 to M7 and uses nothing above M7, so M8 and M9 over the
block are free for the chip.

Supply pins, power and IR drop
==============================

``VDD`` and ``VSS`` are pins on the M7 straps of the block grid, 44 shapes each, which run north to south and repeat
along the strip. The chip grid must reach every M7 strap from M8. The block holds its own static IR drop within 3% of
the supply on each rail, measured from its M7 pins, so the drop of the chip grid to those pins is the chip's to
budget on top of it.

The sign-off power run of run signoff-9 takes the activity of the sustained workload at TT in ``func`` (12.2 us). The
macros are counted with their Liberty power at that activity plus the power that the specification sets for IR
analysis, 2 mW for each two-port macro, 4 mW for each 256x128 and 1 mW for the 256x32 (53 mW in all, all active).

.. list-table:: Power and static IR drop (run signoff-9)
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - total power
     - 160.1 mW (internal 97.5 mW, switching 6.4 mW, leakage 3.2 mW)
   * - macros
     - 144.3 mW, with the 53 mW set for IR analysis
   * - clock tree, registers, other logic
     - 9.0 mW, 3.9 mW, 2.9 mW
   * - IR drop on ``VDD``
     - 8.36 mV (1.19%)
   * - IR drop on ``VSS``
     - 8.47 mV (1.21%)
   * - worst points
     - both at the credit table macro of bank 2, (174.9, 78.8)

The clock trees are SLVT. Their power is 9.0 mW on the structured trees, against 7.9 mW for the builder's tree of release 1.0 (run signoff-4).
The IR analysis is static, with ideal supplies on the M7 pin shapes. The macro figures rest on typical-only Liberty
views, so the power and the IR drop are estimates.

Hold repair
===========

The hold-repair cells of run signoff-9 take 100.3 um² of the 10,937.0 um² of standard cells (0.92%), against a
budget of 10%. The 24 delay cells that the fix stage puts behind the scan chain heads (1.4 um²) are not
counted, because ``scripts/hold_repair.py`` does not know their names; it lists them in a note. The figures below are those of ``runs/hold_repair.txt``, which ``scripts/hold_repair.py`` writes
from the final database with the FF views and the ``func`` constraints. A cell counts for ``shift`` when it leads
to a scan input, and for the clock domain of the register that it reaches.

.. list-table:: Hold-repair area (run signoff-9)
   :header-rows: 1

   * - mode and domain
     - cells
     - area
   * - ``func``, CLK_CORE
     - 151
     - 10.8 um²
   * - ``func``, CLK_NET
     - 491
     - 35.7 um²
   * - ``func``, PCLK
     - 8
     - 0.6 um²
   * - both modes, CLK_CORE
     - 9
     - 0.7 um²
   * - ``shift``, CLK_CORE
     - 489
     - 35.4 um²
   * - ``shift``, CLK_NET
     - 235
     - 16.9 um²
   * - ``shift``, PCLK
     - 2
     - 0.1 um²

Timing budgets at the ports
===========================

The budgets are referred to the mean arrival of each clock at the block's port registers. Minimum input and output
delays are 0 ns, so a neighbour may change an input at the clock edge and the block holds its outputs until then.
Each input is driven by ``BUFx2_ASAP7_75t_L`` and each output sees 5 fF, which is a mid-size buffer in the
neighbouring block and about 25 um of M4 plus one input pin.

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 14 32

   * - ports
     - clock
     - input delay
     - output delay
     - left inside the block
   * - ``store_*``, ``load_*``
     - CLK_CORE
     - 500 ps
     - 560 ps
     - 712 ps in, 652 ps out
   * - ``flit_*``, ``credit_*``
     - CLK_NET
     - 500 ps
     - 500 ps
     - 470 ps in, 470 ps out
   * - APB
     - PCLK
     - 4.5 ns
     - 4.5 ns
     - 5.2 ns in, 5.2 ns out
   * - every port, shift mode
     - SCAN_CLK
     - 4.5 ns
     - 4.5 ns
     - 5.2 ns in, 5.2 ns out

The last column is the period less the delay and the setup uncertainty of 3% of the period. Hold uncertainty is
10 ps. In ``shift`` each scan port takes the clock of the tree that its chain runs on (``SCAN_CLK_CORE``,
``SCAN_CLK_NET`` or ``SCAN_PCLK``, generated at the clock mux of each tree).

The reset pins are asynchronous. Each is bounded by a maximum delay of 1,000 ps in ``func`` and 4.5 ns in ``shift``,
counted without clock latency, and has no removal check, because every domain retimes the release through its own
synchronizer.

The SDC of each mode finds the register nearest the mean clock arrival with ``at_mean_arrival``, a procedure of the
sign-off command's Tcl library ``/opt/signoff/sdc.tcl``, which the SDC sources. A chip-level timer must read that file
too, or take the budgets as written by ``write_sdc`` after the SDC has been read on the block. That library leaves the
macros out of the mean only in OpenROAD, so OpenSTA alone picks other reference registers. On the views of run
route-2 the worst ``shift`` hold at SS is -22.4 ps in OpenSTA alone and -21.3 ps in OpenROAD, which is the sign-off
figure.

Scan
====

The block has 24 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. No chain crosses a clock tree, and each holds
at most about 800 flops. With ``test_mode`` at 1, ``scan_clk`` drives all three clock trees through the mux at each
root, and ``scan_en`` at 1 shifts the chains at 100 MHz. ``scan_en`` is also the test enable of every clock gate, so
all gated registers shift. Each scan flop inverts the shifted data, so a chain with an odd number of flops inverts it.
The flop order is set after the clock tree is built, along the tree, so that most links stay within one leaf
net, and the order of each chain is delivered with the netlist (``scan_chains_cts.json`` of the flow's build).

.. list-table:: Scan chains (run signoff-9, the same as at placement in run place-5)
   :header-rows: 1
   :widths: 30 20 50

   * - clock tree
     - chains
     - flops in each chain
   * - CLK_CORE
     - 18
     - 643 to 644
   * - CLK_NET
     - 5
     - 557 to 558
   * - PCLK
     - 1
     - 133

In functional mode ``test_mode`` and ``scan_en`` must be 0. ``scan_in`` and ``scan_out`` pass through an AND with
``test_mode`` at the port, so ``scan_in`` is then ignored and ``scan_out`` held at 0. The 106 bit synchronizer
flops and the 18 reset synchronizer flops (12 that assert at once and 6 that retime them) are not in any chain.
With ``test_mode`` at 1 and ``scan_en`` at 0, every output except ``scan_out`` changes only at a rising edge of
``scan_clk``.

Hand-off views
==============

``make views`` writes every view from the final database into one folder, and ``make views-check`` reads each of
them back in the tool that takes it.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - content
   * - ``rosario_ami.gds``
     - the routed layout, with a label and a pin shape for every port on its metal layer, and the die area. The kit
       has no layout for its SRAM macros, which stay empty cells.
   * - ``rosario_ami.lef``
     - outline, pins and obstructions on M1 to M7 (``write_abstract_lef``)
   * - ``rosario_ami.v``
     - the final netlist, with scan chains and the physical-only cells (fill, decap, tap)
   * - ``rosario_ami_SS.lib``, ``_TT``, ``_FF``
     - timing model of the block in ``func`` at each corner (``write_timing_model``)
   * - ``rosario_ami_shift_SS.lib``, ``_FF``
     - timing model in ``shift`` at the corners where scan is timed (setup at SS, hold at SS and FF), referred to
       ``scan_clk`` at its pin
   * - ``rosario_ami_SS.spef``, ``_TT``, ``_FF``
     - parasitics extracted from the routed layout. The kit has one set of extraction rules, so the three files
       are the same.
   * - ``rosario_ami_func.sdc``, ``rosario_ami_shift.sdc``
     - constraints of the two modes
   * - ``model_SS.sdc``, ``_TT``, ``_FF``, ``model_shift_SS.sdc``, ``_FF``
     - the constraints of each mode without ``set_driving_cell``, from which the timing models were written. The
       shift copies also delete the clocks that the shift constraints generate at the clock muxes, since a model
       relates its arcs only to clocks on ports.

The timing models come from ``write_timing_model``, which ignores port delays, loads and derates. Its setup and
hold values at the inputs are scalars, and its clock-to-output arcs are tables over the output load with no input
slew dependence. It writes one clock-to-output arc for each output and edge, taken at the late analysis point, and
has no option for the earliest, so an output's hold check against the model is not meaningful. The earliest
clock-to-output of flat timing is 7.7 to 29.1 ps below the model's in ``func`` and 11.4 to 38.8 ps in ``shift``
(the views of run signoff-9), which is the hold margin that the chip must allow at the block's outputs, or it must
time them flat. The model cannot hold the reset pins' exceptions. The models rest on the typical-only macro views,
so their figures are estimates.

The read-back check reads the LEF after the kit's technology LEF in OpenROAD and the GDS in KLayout. It compares
the outline of each with the die area of the signed-off layout and finds every netlist port, bus bits expanded, as
a LEF pin with a shape on the die edge and as a GDS label on a pin shape at the same edge, on M5 at the north and
south edges and on M4 at the west. Each Liberty model is read in OpenSTA, instantiated in a netlist of its own and
timed against the flat netlist with the SPEF and the model's SDC at the same corner, both without port delays,
derates and uncertainty and with the SDC's 5 fF on each output. The check takes every port bit except the clock and
reset pins, and compares the setup and hold slack of each input and the latest clock-to-output of each output with
each clock launching and capturing at time 0. A port bit without a path in the model must have no path in flat
timing either, and a reason: held constant by the mode, unconnected, or behind a gate that the mode holds. The netlist, the SPEF and the SDC of each mode are read in a fresh
OpenROAD session for each corner, with the sign-off's settings (propagated clocks, on-chip variation, recovery and
gating checks), and the worst setup and hold slack must match the sign-off run within 1 ps.

.. list-table:: Read-back of the views of release 1.2's final database (run signoff-9), with this check
   :header-rows: 1
   :widths: 22 52 14 12

   * - view
     - read back
     - result
     - time
   * - LEF, OpenROAD
     - 469.8 x 93.96 um, 729 signal pins and 2 supply pins, each on its edge and layer
     - pass
     - under 1 s
   * - GDS, KLayout
     - 469.8 x 93.96 um, 731 labels on 817 pin shapes
     - pass
     - 5 s
   * - Liberty ``func`` SS, TT, FF, OpenSTA
     - 339 input and 331 output bits at each corner (52 without a path, each with its reason). Setup and hold at
       inputs within 0.00 ps (tolerance 1 ps), latest clock-to-output within 1.38, 1.22 and 1.09 ps (tolerance 3 ps).
     - pass
     - 345 to 349 s each
   * - Liberty ``shift`` SS, FF, OpenSTA
     - 363 input and 355 output bits (4 without a path), inputs within 0.00 ps, outputs within 1.38 and 1.09 ps
     - pass
     - 149 to 160 s each
   * - earliest clock-to-output
     - not in the models
     - not compared
     - 
   * - netlist, SPEF, ``func`` SDC
     - worst setup 15.04, 164.49, 228.16 ps and hold 20.22, 11.88, 4.84 ps at SS, TT, FF, the sign-off figures
     - pass
     - 100 to 111 s each
   * - netlist, SPEF, ``shift`` SDC
     - worst setup 4,359.04, 4,395.74, 4,414.10 ps and hold 20.22, 11.88, 4.84 ps, the sign-off figures
     - pass
     - 106 to 112 s each

The whole check took 577 s on a quiet machine on the views of run signoff-4, 1,016 s on those of run
signoff-7 beside another sign-off run and 985 s on those of run signoff-9 beside the release run, and ends with "PASS, 5 not compared" (the earliest clock-to-output of
each model). It was seen to fail on each of these copies: a views folder without its GDS, a LEF without the pin
``store_data[5]``, a sign-off report with the ``func`` hold at FF moved by 4 ps, a ``func`` TT model with the hold of
``store_data[37]`` raised by 2 ps, a ``shift`` FF model with the setup of ``scan_in[5]`` raised by 2 ps, a ``shift``
SS model with the clock-to-output of ``flit_out_data[77]`` raised by 5 ps, and a ``shift`` SDC with the input path of
``pwdata[3]`` cut. A model whose earliest clock-to-output alone was lowered passed, since that is not compared. Every
session leaves 1,049 drivers without parasitics, the same in every mode and corner, and the check does not judge
that count.

Known limits
============

* The macro models have typical Liberty only. They are used at every corner with a 10% derate, so every timing,
  hold and power figure that involves a macro is an estimate, and so are the static IR drop, the SRAM clock offset
  and the block's Liberty views.
* Credits lost with a reset are restored by software only, as in the recovery sections above. After a network
  reset a counter can still end one above the value written for each message that the reset cut at its source.
* ``presetn`` alone returns ``NODE_ID`` to 0 while traffic goes on, so messages launched before software writes it
  again carry source node 0 and their credits go to node 0. Either assert ``presetn`` only with ``rst_core_n`` or
  stop the node's launches until ``NODE_ID`` is restored.
* ``STATUS[1]`` may not show a network reset shorter than two PCLK cycles.
* A transfer into the block in the partial cycle before the first clock edge after a reset asserts is lost, and a
  load transferred then gets no response.
* A network reset departs from the credit rule of the receive side, as given in the section Recovery after a network
  reset, so software must re-initialize the counters.
* Under ``rst_net_n``, ``CREDIT_RETURNED`` can count one credit that had already been returned, when the credit
  return queue takes the pin one edge before the credit-out FIFO (specification, section Effect of each reset). No
  credit leaves the block twice.
* When both VCs have a flit, ``flit_out`` alternates between them in every cycle, whether or not the flit shown was
  taken. A VC that the router refuses for a long time therefore costs the other VC about half of its rate (0.498
  flits per CLK_NET cycle measured on VC1 by the ``link`` run while VC0 was refused). The same rule is allowed on
  ``flit_in``.
* ``flit_in_ready`` counts flits on their way into the receive FIFO, so it falls before the FIFO is full.
* The time from the arrival of a message's tail to its visibility has no fixed bound. Load reads have priority, so a
  flit waiting in the write buffer waits for as long as loads keep reading its bank.
* An H access pending when ``rst_core_n`` asserts completes normally if its answer had already reached the PCLK
  synchronizer, and a write that has already taken effect is then reported as done. Otherwise it fails with
  ``pslverr``.
* An H access to a table or counter may take up to 16 wait cycles.
* The status counters are 16 bits wide and saturate.
* Scan shift is the only test mode that is timed. Capture timing is not signed off.
* The kit's Liberty views give the CLK to GCLK arc of every ICG only under the condition ``ENA + !ENA * SE``. Read
  as they are in OpenSTA, the scan paths into gated registers are left unconstrained in ``shift`` (the path from
  ``scan_in[0]`` among them), so the worst ``shift`` hold on the route-2 views reads +24.7 ps at SS instead of
  -21.3 ps. The sign-off command and the read-back check time the block with copies of the sequential views that
  drop the condition, and a chip-level timing run must do the same.
* The final database of run signoff-9 holds 59,549 placed cells (10,937.0 um²), taps excluded, against the
  estimate of about 50,000, at the smallest coalescer size of 16 entries. The trees, the repairs and the hold cells
  make the difference.
* Hold at FF has +4.8 ps of slack in ``func`` and +4.8 ps in ``shift`` (run signoff-9), about the 4 to 6 ps
  by which hold inside a block can read worse when a chip times it flat at its top. A chip-level run should time the
  block flat, or allow for that margin.
* The latest CLK_CORE register is clocked 318.9, 249.5 and 217.1 ps after the pin at SS, TT and FF, and the latest CLK_NET and
  PCLK registers 249.5 ps and 271.1 ps at SS (run signoff-9). A chip-level tree must allow for these
  latencies; release 1.0 (run signoff-4) had 408.6 ps at SS on CLK_CORE.
* The cells, taps and macros fill 50.07% of the outline that was drawn for 52% (the project's utilization check
  fails). The structured trees need about 550 um² less than the builder's tree of release 1.0, for which the outline
  was drawn; a smaller outline at the same 5:1 aspect, about 4% smaller in area, was not made, and the pin sides
  and macro rows would stay as they are.

* The clock of the slot macro ``u_transmit.u_slot_buffer.g_word[4].u_ram_high`` is 38.8 ps ahead of the CLK_CORE
  register mean at FF, 0.2 ps below its SRAM clock offset window (run signoff-9, the project's clock tree report
  fails on it). The trim can only delay a macro's clock, so a macro that is too late is left to the SRAM clock
  stage. The sign-off timing of its paths passes.

The block passes the full sign-off run (SIGNOFF PASS in run signoff-9, release 1.2, and in its release run release-1.2). Utilization and
the SRAM clock offset are the project's own targets, which the sign-off command does not measure; they stand in the
list of pending items with their figures.
