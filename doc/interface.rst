=====================================
Rosario-AMI interface specification
=====================================

The block ``rosario_ami`` has five functional interfaces, each synchronous to one clock: the store and load ports
on CLK_CORE toward the processor cluster, the flit and credit ports on CLK_NET toward the router, and APB on PCLK.
Every output comes straight from a register, except ``scan_out``. A transfer takes place in a cycle in which its
valid and ready are both 1. The top-level parameter is
``COALESCE_ENTRIES`` (default and built value 16, range 16 to 48), and no behaviour described here depends on it except through
``credit_in_ready``.

Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - CLK_CORE, 1.25 ns
   * - ``rst_core_n``
     - in
     - 1
     - core-domain reset, active low, asynchronous assertion
   * - ``clk_net``
     - in
     - 1
     - CLK_NET, 1.00 ns, asynchronous to CLK_CORE
   * - ``rst_net_n``
     - in
     - 1
     - network-domain reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - PCLK, 10 ns, asynchronous to both
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``scan_clk``
     - in
     - 1
     - SCAN_CLK, 10 ns, used in shift mode only
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` at every clock tree root, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 24
     - chain inputs, on SCAN_CLK, ignored while ``test_mode`` is 0
   * - ``scan_out``
     - out
     - 24
     - chain outputs, on SCAN_CLK, held at 0 while ``test_mode`` is 0

Each clock may run slower than its nominal period. Rates, latencies, the minimum reset lengths and the 16-wait
bound are given at the nominal periods. The minimum length of each reset is given in the specification, section
Minimum reset lengths. Both scan buses pass through an AND with ``test_mode`` at the port. With ``test_mode`` at 1
and ``scan_en`` at 0, SCAN_CLK clocks every tree, so every output except ``scan_out`` changes only at a rising edge
of ``scan_clk``.

Store port
==========

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``store_valid``
     - in
     - 1
     - a store is presented
   * - ``store_ready``
     - out
     - 16
     - bit ``2c + v``: core ``c`` may present a store to a slot of VC ``v``
   * - ``store_core``
     - in
     - 3
     - issuing core
   * - ``store_slot``
     - in
     - 6
     - slot, owned by core ``store_slot[5:3]``, VC ``store_slot[2]``
   * - ``store_offset``
     - in
     - 3
     - word of the slot, 0 to 4, with 0 the header
   * - ``store_data``
     - in
     - 128
     - word to write

Store transfer
--------------

A store transfers when ``store_valid`` is 1 and ``store_ready[2*store_core + store_slot[2]]`` is 1. Otherwise it is
not taken and the cluster holds it. The cluster presents a store only from a (core, VC) pair whose bit is high. The
port takes one store per cycle, also from a single core, as long as no store parks. A store gets no response, and
its effect is seen in the messages on ``flit_out``.

Checks and drops
----------------

The checks are made in the order of the table, before the slot state is looked at, and a store that fails one is
dropped and counted once, in the counter of the first check that it fails. A dropped store never parks, even when
its slot is busy. It has no other effect, and a dropped header neither writes its slot nor launches.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - condition
     - counter
   * - ``store_core`` differs from ``store_slot[5:3]``
     - ``STORE_FOREIGN``
   * - ``store_offset`` above 4
     - ``STORE_BAD``
   * - header (offset 0) with length 0 or above 5
     - ``STORE_BAD``
   * - header with VC bit 21 different from ``store_slot[2]``
     - ``STORE_BAD``

Store effect
------------

A store to a free slot writes word ``store_offset`` of the slot. A header that is not dropped also launches the
message, and the slot is busy from then until the last word of its message has been read out of the slot buffer.
The message is made of words 0 to length-1 as they are when the slot is read.

A store (any offset) to a busy slot is parked in the holding register of its (core, VC) pair. Each launch queue
holds 32 descriptors, one for every slot of its VC, so a header never parks for a full launch queue. The park is
decided from the port inputs, and ``store_ready[2c+v]`` falls in the cycle after the parked store was transferred.
The other 15 pairs go on storing. A slot is free again one cycle after the read of its last word is sampled. The
parked store then re-enters the port stage, and ``store_ready[2c+v]`` rises in that cycle. All 16 ready bits are 0
for the one cycle before it, which frees the slot-buffer write port. When parked stores return in consecutive cycles,
all 16 ready bits stay 0 for one cycle for each of them, and the ready bits of their pairs rise together after the
last.

Stores from one (core, VC) pair take effect in the order they were transferred. Headers of one VC launch in the order
they take effect, and messages of one VC leave on ``flit_out`` in that order.

Load port
=========

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``load_valid``
     - in
     - 1
     - a load is presented
   * - ``load_ready``
     - out
     - 1
     - a load may transfer
   * - ``load_core``
     - in
     - 3
     - core whose queue is read
   * - ``load_vc``
     - in
     - 1
     - which of that core's two receive queues
   * - ``load_data_valid``
     - out
     - 1
     - a response, exactly one for each transferred load
   * - ``load_data_empty``
     - out
     - 1
     - the queue had no visible flit
   * - ``load_data_head``
     - out
     - 1
     - the flit is the first of its message
   * - ``load_data_tail``
     - out
     - 1
     - the flit is the last of its message
   * - ``load_data``
     - out
     - 128
     - the flit

A load transfers when ``load_valid`` and ``load_ready`` are both 1. It takes the next visible flit of queue
(``load_core``, ``load_vc``). A load transferred in cycle ``k`` gets its response in cycle ``k+3``, with
``load_data_valid`` at 1, and responses come in the order of the loads. ``load_data_valid`` is 0 in every other
cycle, and the other response outputs are then 0. The port takes one load per cycle.

A response carries the flit with ``load_data_empty`` at 0. If the queue had no visible flit, ``load_data_empty`` is
1, the other fields are 0 and the queue is unchanged. A message becomes visible as a whole, after its last flit has
been written, and its flits are then read in order, one for each load. A message that becomes visible in the cycle
of a load's transfer is seen by the next load. Loads of other queues that keep reading the bank of a flit still in
the write buffer delay its message for as long as they last, so the time to visibility has no fixed bound. Without
such loads, the time from a flit's arrival on ``flit_in`` to its visibility is the same for every bank at the same
phase of the clocks. In a head flit, bits 31:22 hold the source node, bits 34:32 the source core, bit 35 as received
(0 from a source built to this specification) and bits 63:36 the handler address from the handler table. The other
bits are as the source core wrote them.

Reading a tail returns one credit for the message on ``credit_out``. ``load_ready`` is 0 while the core domain is in
reset or in its init walk. Every accepted load holds one place in the credit return queue until its response, and
``load_ready`` is 1 only when a place is free beyond those held.

Each core has one queue for each VC, of 64 flits. A message is delivered to the queue of the core given by its
handler entry and of the VC on which it arrived on the link. A network reset stops no load.

Flit ports
==========

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``flit_out_valid``
     - out
     - 1
     - a flit is shown
   * - ``flit_out_ready``
     - in
     - 2
     - bit ``v``: the router takes a flit of VC ``v``
   * - ``flit_out_vc``
     - out
     - 1
     - VC of the flit shown
   * - ``flit_out_head``
     - out
     - 1
     - first flit of a message
   * - ``flit_out_tail``
     - out
     - 1
     - last flit of a message
   * - ``flit_out_abort``
     - out
     - 1
     - abort tail
   * - ``flit_out_data``
     - out
     - 128
     - the flit
   * - ``flit_in_valid``
     - in
     - 1
     - a flit is shown
   * - ``flit_in_ready``
     - out
     - 2
     - bit ``v``: the block takes a flit of VC ``v``
   * - ``flit_in_vc``
     - in
     - 1
     - VC of the flit shown
   * - ``flit_in_head``
     - in
     - 1
     - first flit of a message
   * - ``flit_in_tail``
     - in
     - 1
     - last flit of a message
   * - ``flit_in_abort``
     - in
     - 1
     - abort tail
   * - ``flit_in_data``
     - in
     - 128
     - the flit

Flit transfer
-------------

A flit transfers when ``flit_out_valid`` is 1 and ``flit_out_ready[flit_out_vc]`` is 1. When both VCs have a flit,
the port alternates between them in every cycle, whether or not the flit shown was taken. A refused flit is kept and
shown again at its VC's next turn, so no flit is lost, repeated or reordered within its VC. The router must not
expect a refused flit to stay on the port. A VC that is refused for a long time takes every second cycle from the
other VC, and the ``link`` run measured 0.498 flits per CLK_NET cycle on VC1 while VC0 was refused. The transmit side sustains one
flit per CLK_CORE cycle. A head flit carries the header as the core wrote it, with ``NODE_ID`` in bits 31:22, the
source core in bits 34:32 and 0 in bit 35.

The same rule holds on ``flit_in``. A flit transfers when ``flit_in_valid`` and ``flit_in_ready[flit_in_vc]`` are
both 1, and the router may replace a refused flit with a flit of the other VC in the next cycle.
``flit_in_ready[v]`` is 1 only when the receive FIFO of VC ``v`` has room, and it is 0 while either the core or the
network domain is in reset or the init walk runs. It counts the flits still on their way into the FIFO, so it falls
before the FIFO is full.

Framing
-------

Framing is kept separately on each VC, and flits of the two VCs may interleave freely. On ``flit_out`` every message
is a head, then its body flits, then a tail, with head and tail on the same flit for a one-word message. A message
cut by ``rst_core_n`` ends with an abort tail (head 0, tail 1, abort 1, data 0). An abort tail is sent only on a VC
with an open message, exactly once for that message, as soon as the ready of that VC allows.

On ``flit_in`` the block accepts any sequence. A head opens a message, and a second head on a VC with an open
message drops the open one. Flits on a VC with no open message are discarded. A message that ends with an abort
tail, or that holds any flit with the abort mark, or whose flit count differs from the length in its header, or whose
header length is 0 or above 5, is dropped. A message is judged when it ends, at its tail or at the head that cuts
it, and the count and credit of a drop are issued then. A message to an invalid handler entry counts as
``RX_DROP_UNMAPPED`` even when it is also aborted or of the wrong length.
Credit flow is separate from flit flow, and neither ready bit of a flit port says anything about credits.

Credit ports
============

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``credit_out_valid``
     - out
     - 1
     - a credit is shown
   * - ``credit_out_ready``
     - in
     - 1
     - the router takes it
   * - ``credit_out_node``
     - out
     - 10
     - source node of the message that the credit is for
   * - ``credit_out_vc``
     - out
     - 1
     - VC of that message
   * - ``credit_in_valid``
     - in
     - 1
     - a credit is shown
   * - ``credit_in_ready``
     - out
     - 1
     - the block takes it
   * - ``credit_in_node``
     - in
     - 10
     - destination node whose counter gets the credit
   * - ``credit_in_vc``
     - in
     - 1
     - VC of that counter

Each transfer carries one credit. Once ``credit_out_valid`` is 1, it and the node and VC hold until the transfer.
One credit leaves for every message read to its tail and for every dropped message whose header was seen, and the
order between them is free. The credit goes to the node in header bits 31:22 and the VC in header bit 21. A network
reset is the exception. The credits that then never leave on ``credit_out``, and the credits received on
``credit_in`` that it loses, are given in the specification, section Effect of each reset.

``credit_in_ready`` is 0 while either domain is in reset or the init walk runs, and when the credit-in FIFO is
full. The coalescer takes a credit from that FIFO only while at least three of its entries are free, so
``credit_in`` backs up through the FIFO when the coalescer is nearly full.

Each credit on ``credit_in`` adds one to the counter of (``credit_in_node``, ``credit_in_vc``), saturating at 255.
A launch is granted when its counter is non-zero, and each granted message takes one credit whatever its length.

APB
===

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``psel``
     - in
     - 1
     - select
   * - ``penable``
     - in
     - 1
     - access phase
   * - ``pwrite``
     - in
     - 1
     - write
   * - ``paddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``pwdata``
     - in
     - 32
     - write data
   * - ``prdata``
     - out
     - 32
     - read data, 0 for writes and errors
   * - ``pready``
     - out
     - 1
     - the access ends in this cycle
   * - ``pslverr``
     - out
     - 1
     - the access failed and had no effect

The bus is APB3. A setup phase (``psel`` 1, ``penable`` 0) is followed by an access phase (``psel`` 1,
``penable`` 1), which ends in the cycle in which ``pready`` is 1. ``pready`` is 0 outside that cycle.

.. list-table:: Response timing
   :header-rows: 1
   :widths: 50 50

   * - access
     - ends
   * - direct register
     - in the first access-phase cycle
   * - unknown address, or write to a read-only register
     - in the first access-phase cycle, with ``pslverr`` 1
   * - table or counter (H) while ``STATUS[0]`` is 1
     - in the first access-phase cycle, with ``pslverr`` 1
   * - table or counter (H) pending when ``rst_core_n`` asserts
     - within 4 PCLK cycles of the assertion, with ``pslverr`` 1, unless its answer had already reached the PCLK
       synchronizer
   * - table or counter (H) otherwise
     - after at most 16 wait cycles, under full traffic
   * - any access whose setup phase falls inside the APB reset
     - in its access phase, once the reset has been released

An H access goes through a request and acknowledge handshake with the core domain. It takes at most 64 CLK_CORE
cycles (80 ns) there. The request synchronizer adds up to 5 ns, the acknowledge synchronizer up to 30 ns and the
return to zero of the previous access's handshake one PCLK cycle, so the worst case is about 13 wait cycles. An
indirect read without contention ends after 3 wait cycles, or after 4 for a read of ``CREDIT_DATA`` whose
acknowledge reaches the PCLK synchronizer within its setup time.

The PCLK half fails every H access while ``STATUS[0]`` is 1. A request that reaches the core half while the init
walk runs, before ``STATUS[0]`` has risen in PCLK, waits there until the walk ends and is then served. An H access
whose answer had already reached the PCLK synchronizer when ``rst_core_n`` asserted completes normally, so a write
that has already taken effect is reported as done.

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 48 16

   * - addr
     - name
     - access
     - bits
     - reset
   * - 0x000
     - ``ID``
     - RO
     - 0x524F_4D31
     -
   * - 0x004
     - ``NODE_ID``
     - RW
     - [9:0] this node's number
     - 0 (``presetn``)
   * - 0x008
     - ``CREDIT_INIT``
     - RW
     - [7:0] value written into every counter by the init walk
     - 8 (``presetn``)
   * - 0x00C
     - ``STATUS``
     - RO
     - [0] core domain in reset or init walk, [1] network domain in reset. After ``rst_net_n`` rises, a read whose
       setup phase ends at the third PCLK edge after the second CLK_NET edge that follows the release, or later,
       reads bit 1 as 0 (from the fourth edge when that CLK_NET edge falls within the synchronizer's setup time).
     -
   * - 0x010
     - ``CREDIT_NODE``
     - RW
     - [9:0] node for ``CREDIT_DATA``
     - 0 (``presetn``)
   * - 0x014
     - ``CREDIT_DATA``
     - RW, H
     - [7:0] VC0 counter, [15:8] VC1 counter of node ``CREDIT_NODE``, a write sets both
     - ``CREDIT_INIT`` (init walk)
   * - 0x018
     - ``HANDLER_INDEX``
     - RW
     - [7:0] entry for ``HANDLER_DATA``
     - 0 (``presetn``)
   * - 0x01C
     - ``HANDLER_DATA``
     - RW, H
     - [31] valid, [30:28] core, [27:0] handler address of entry ``HANDLER_INDEX``
     - 0 (init walk)
   * - 0x040
     - ``STORE_FOREIGN``
     - RO, H
     - [15:0] stores from a core that does not own the slot
     - 0 (``rst_core_n``)
   * - 0x044
     - ``STORE_BAD``
     - RO, H
     - [15:0] stores with offset above 4, headers with a bad length or VC
     - 0 (``rst_core_n``)
   * - 0x048
     - ``CREDIT_OVERFLOW``
     - RO, H
     - [15:0] credit increments lost to saturation
     - 0 (``rst_core_n``)
   * - 0x04C
     - ``TX_FLUSHED``
     - RO, H
     - [15:0] granted messages discarded by a network reset before their head entered the transmit FIFO. Grants
       and the FIFO both go on up to the first CLK_CORE edge after the assertion.
     - 0 (``rst_core_n``)
   * - 0x050
     - ``RX_DROP_UNMAPPED``
     - RO, H
     - [15:0] messages dropped for an invalid handler entry
     - 0 (``rst_core_n``)
   * - 0x054
     - ``RX_DROP_ABORT``
     - RO, H
     - [15:0] messages dropped as aborted, cut short or of the wrong length
     - 0 (``rst_core_n``)
   * - 0x058
     - ``RX_DELIVERED``
     - RO, H
     - [15:0] complete messages written into the receive buffer
     - 0 (``rst_core_n``)
   * - 0x05C
     - ``CREDIT_RETURNED``
     - RO, H
     - [15:0] credits written into the credit-out FIFO
     - 0 (``rst_core_n``)

Every other address fails with ``pslverr``. Bits not listed read as 0 and are ignored on writes. The counters from
0x040 are 16 bits wide, saturate at 0xFFFF, are not cleared by a read and are not reset by ``presetn``. Each
counter is updated one cycle after its event, except ``CREDIT_OVERFLOW``, which is updated two cycles after the lost
increment. ``RX_DELIVERED`` counts a message when it enters the receive buffer, a few cycles before it becomes
visible. ``CREDIT_RETURNED`` equals the number of tails read plus ``RX_DROP_UNMAPPED`` plus ``RX_DROP_ABORT``,
below saturation and without a network reset. A message dropped for
an invalid entry is counted in ``RX_DROP_UNMAPPED`` only, even if it also ends early.

``CREDIT_DATA`` and ``HANDLER_DATA`` use the value of ``CREDIT_NODE`` or ``HANDLER_INDEX`` at the start of the
access. Any write to ``CREDIT_DATA`` releases every parked launch for one new check. ``NODE_ID`` and
``CREDIT_INIT`` are static, and software changes them only while the core domain is in reset or idle.

Reset behaviour at the ports
============================

No port accepts a transfer while the logic behind it is in reset. Every ready output falls at the first edge of its
clock after a reset asserts. A transfer into the block in the partial cycle before that edge is lost, and a load
transferred then gets no response. Under ``rst_core_n``, a transfer on ``flit_out`` or ``credit_out`` in that cycle
takes place. The effect of every reset on traffic is given in the specification, section Effect of each reset.

.. list-table:: Outputs during each reset
   :header-rows: 1
   :widths: 22 26 26 26

   * - outputs
     - ``rst_core_n`` and init walk
     - ``rst_net_n``
     - ``presetn``
   * - ``store_ready``
     - all 0
     - as in normal operation (stores to busy slots park, because no launch is granted)
     - as in normal operation
   * - ``load_ready``
     - 0
     - as in normal operation
     - as in normal operation
   * - ``load_data_valid``, ``load_data_empty``, ``load_data_head``, ``load_data_tail``, ``load_data``
     - as in normal operation up to the first CLK_CORE edge after the assertion, then 0, and a load whose
       response was due later gets none; after power-up unknown up to the second CLK_CORE edge
     - as in normal operation
     - as in normal operation
   * - ``flit_out_valid``
     - as in normal operation up to the first CLK_NET edge after the assertion, then 1 for one cycle for a flit
       already in a pending register, then only for abort tails
     - 0 from the first CLK_NET edge after the assertion, a flit being shown possibly kept for one more cycle
     - as in normal operation
   * - ``flit_out_data``
     - as in normal operation
     - 0 from the first CLK_NET edge after the assertion, some bits possibly kept for one more cycle
     - as in normal operation
   * - ``flit_in_ready``, ``credit_in_ready``
     - 0 within one CLK_NET cycle of the assertion
     - 0
     - as in normal operation
   * - ``credit_out_valid``
     - as in normal operation up to the first CLK_NET edge after the assertion, then 0; after power-up unknown up
       to the second CLK_NET edge
     - as in normal operation up to the first CLK_NET edge after the assertion, then 0
     - as in normal operation
   * - ``pready``, ``pslverr``, ``prdata``
     - as in normal operation, H accesses fail
     - as in normal operation
     - 0 from the first PCLK edge after the assertion, some bits possibly kept for one more cycle

.. list-table:: Release
   :header-rows: 1
   :widths: 22 78

   * - reset
     - ports accept again
   * - ``rst_core_n``
     - ``store_ready`` and ``load_ready`` rise when the init walk ends, between 258 and 264 CLK_CORE cycles after
       release. ``flit_in_ready`` and ``credit_in_ready`` rise together at the third CLK_NET edge after
       ``store_ready`` rises (the fourth when the first synchronizer flop misses the change). H accesses are served
       once ``STATUS[0]`` reads 0.
   * - ``rst_net_n``
     - ``flit_in_ready`` and ``credit_in_ready`` rise within 8 CLK_NET cycles of release, and launches are granted
       again within 5 CLK_CORE cycles.
   * - ``presetn``
     - An access whose setup phase falls inside the reset, or in any cycle after the release, is served. The
       register file leaves reset two PCLK cycles after the pin, and an access set up before that is answered in
       its access phase once it has.

A transfer in the first cycle in which a ready bit is 1 after a reset is served normally.

A reset pin can fall at any point of a cycle, so for a pin that falls within the setup time of an edge, the first
edge after the assertion can be that edge or the next. The load response register takes its reset from a single
flop clocked by CLK_CORE, so all its bits take the assertion at one edge and every response is either given whole,
with its flit and marks, or not at all. The ready outputs take the copy that asserts at once and can each fall one
edge apart. The flit port register takes the copy of ``rst_net_n`` that asserts at once, so ``flit_out_valid``
can be 1 in the first CLK_NET cycle after the assertion with part of the flit cleared. The router takes no flit
from the link once ``rst_net_n`` has fallen (integration notes, section Router requirements), so that flit is never
taken. The APB outputs take the copy of ``presetn`` that asserts at once in the same way, so an access phase in the
first PCLK cycle after the assertion can end with ``pready`` at 1 and ``prdata`` or ``pslverr`` partly cleared. The
APB master is reset by ``presetn`` as well (integration notes, section Clocks and resets) and takes no response
after the pin has fallen.

After ``rst_core_n`` asserts, ``flit_out`` is loaded as in normal operation at the first CLK_NET edge. After that it
may show for one cycle a flit that was already in a pending register, and from then on it shows only abort tails,
one for each VC with an open message and alternating between the VCs, until each has been taken. An abort tail goes
ahead of any new flit of its VC.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - a store to a slot after its header launched
     - The slot is busy, so the store parks and is written only after the last word of the message has been read
       out. It belongs to the slot's next message and never changes the one in flight.
   * - a header and a store of the same slot in consecutive cycles, before the launch
     - Both come from the slot's own (core, VC) pair and take effect in transfer order. A payload word stored
       before the header is in the message, one stored after it is not.
   * - a header and a full launch queue
     - Cannot happen. A launch queue holds one descriptor for every slot of its VC.
   * - a launch and a returning credit on one counter
     - A credit that has entered the coalescer by the launch's check is folded into it. A later one counts for
       later checks, and a launch denied while that credit is on its way is checked again at once instead of
       parking. The order between a ``credit_in`` transfer and a launch is free, and only ``CREDIT_OVERFLOW`` can
       depend on it, when the counter is near 255.
   * - a launch and a drain on one counter
     - Never in the same cycle, because a bank takes one operation per cycle and a matching entry is folded into
       the launch instead of drained. The bypass makes back-to-back operations on one counter see each other.
   * - an APB write of ``CREDIT_DATA`` and a launch on one counter
     - The write is one bank operation ordered with the launches. A launch before it has its decrement overwritten,
       and a launch after it sees the written value. Credits that were still on their way to the counter are added
       to the written value afterwards. Parked launches are released for one new check, and a write of 0 leaves
       them parked.
   * - an APB read of ``CREDIT_DATA`` and a launch on one counter
     - The read returns the value before or after the launch.
   * - an APB write of ``HANDLER_DATA`` and a lookup of that entry
     - The lookup, made on the head flit, uses either the old or the new entry, never a mix. The whole message
       follows the entry that its head saw.
   * - a load and a receive write on one bank
     - The load wins and the write waits in the write buffer. The load response still comes three cycles later,
       and the message becomes visible only after every one of its flits is written.
   * - a tail load when the credit return queue is nearly full
     - Every load in flight holds a place, so ``load_ready`` falls before the queue can overflow and no credit is
       lost. The credit-out FIFO filling behind a low ``credit_out_ready`` leads to the same wait.
   * - a drop when the credit return queue is full
     - Dispatch does not take the flit that causes the drop until an unheld place is free, and that VC stalls.
   * - a head that cuts a message short
     - The cut message's credit goes to its own source, not to the source of the new head. The new message is
       opened one cycle later.
   * - a refused flit and a flit of the other VC
     - The other VC's flit may be shown in the next cycle. The refused flit is shown again later, in order for its
       VC.
   * - receive FIFO of one VC backed up by admission
     - Only that VC's ``flit_in_ready`` falls, and the other VC goes on.
   * - an H access during the init walk
     - While ``STATUS[0]`` is 1 the access fails with ``pslverr`` and has no effect. A request that reached the
       core half before ``STATUS[0]`` rose waits until the walk ends and is then served.
   * - a counter read and an event that it counts
     - The value read lies between the counts at the start and at the end of the access.
