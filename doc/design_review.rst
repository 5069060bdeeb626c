=========================
Rosario-AMI design review
=========================

The design was reviewed before design work began, in two rounds. Each finding was shown with a concrete failing
case, and the design was then changed. No target was relaxed. The first round gave R1 to R13. The second round, on
the changed design, gave S1 to S6. The specification and the interface specification describe the design with every
fix in place.

The protocol models are ``credit_messages`` (messages, drops and credits between two nodes) and ``credit_bank`` (one
bank pipeline, cycle by cycle). The testbench has twelve runs: ``workload``, ``store``, ``credit``, ``link``,
``receive``, ``apb``, ``reset_core``, ``reset_net``, ``reset_all``, ``reset_sweep``, ``test_mode`` and
``reset_split``. A run is given by name and by the step that covers the case, as listed in the specification,
section Approach.

First round
===========

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - VC0 streams to one node. Its launches take that bank every cycle, so its returning credits never drain. The
       counter reaches 0, and the denied head is replayed forever while taking every second check from VC1.
     - serious
     - A launch folds a matching coalesced credit into its own check. A denied head parks until a credit for it
       arrives or the table is written, unless a credit for it is already on its way. An entry that has waited 16
       cycles takes its bank first.
     - ``credit_bank`` bounds (every coalesced credit drains, every launch with a credit waiting is granted).
       ``credit`` run, step 4 (one node at full rate with credits folded) and step 3 (VC0 denied while VC1
       streams), both measuring launches per cycle, and step 7 (credits for one bank draining by age while
       launches keep that bank busy).
   * - R2
     - A two-flit message lands while other cores' loads keep bank 0 busy. Its first flit waits in the write buffer,
       its tail drains to bank 1 and the message turns visible. A load of the first flit returns stale data.
     - serious
     - A message is visible only when its tail is written and no flit of its queue is left in the write buffer.
     - ``receive`` run, step 4 (other cores' loads hold the bank of a landing message's first flit), checking
       every loaded flit against the reference model.
   * - R3
     - Core 0 of two nodes each rewrite a busy slot whose message waits for credits from the other. The single
       store ready falls, so the core that would read the peer's requests and return its credits cannot store
       either, and both nodes stop.
     - serious
     - One ready bit and one holding register for each core (for each core and VC after S2). A blocked store
       clears only its own bit.
     - ``store`` run, step 4 (core 0 parked on a busy slot at zero credits while every other pair stores at full
       rate).
   * - R4
     - Two flits of a five-flit message have left and ``rst_core_n`` empties the FIFO. No tail is ever sent, so the
       router's message stays open, and the next head is taken as its body.
     - serious
     - An open-message bit for each VC in ``net_transmit`` and an abort tail for a message cut by a core reset. The
       receiver drops aborted or short messages and discards flits after any reset until the next head.
     - ``credit_messages`` (abort tail and lost rest of a message). ``reset_core`` run, step 3, and ``reset_net``
       run, step 4 (a reset in each flit of a message on ``flit_out`` and on ``flit_in``), checking framing and
       that no partial message reaches a core. ``reset_sweep`` run (each reset in every phase of a crossing).
   * - R5
     - A node has handler 9 unmapped. Every message to it with handler 9 is dropped without a credit, and the
       senders' heads park for good.
     - serious
     - Every message dropped after its header was seen returns its credit and is counted.
     - ``credit_messages`` (credits conserved). ``receive`` run, step 2 (unmapped, aborted, cut short, wrong
       length and stray flits), checking every credit on ``credit_out``.
   * - R6
     - Launch-queue pointers start at random. During reset nothing pushes or pops, so the gated pointers keep their
       values and phantom launches follow.
     - moderate
     - Every clock-gate enable includes the domain's synchronized reset.
     - ``reset_all`` run, from a random start state (seed 7). Sign-off gate-level simulation from random starts.
       The four-state reset simulation.
   * - R7
     - An APB read of the credit table waits in its access phase, and ``rst_core_n`` resets both halves of the
       handshake, so ``pready`` never rises.
     - moderate
     - The PCLK half is never reset by ``rst_core_n``. An access pending or started during a core reset or the
       init walk ends at once with ``pslverr``.
     - ``apb`` run, step 6 (table accesses across both ``rst_core_n`` edges and through the init walk).
       ``reset_sweep`` run (``rst_core_n`` stepped through ``CREDIT_DATA``, ``HANDLER_DATA`` and ``RX_DELIVERED``
       accesses).
   * - R8
     - The network island of 42 x 42 um (1,769 um²) cannot hold 4,336 scan flops of FIFO storage (1,580 um²) with
       read muxes, synchronizers, pointers and the CLK_NET tree.
     - serious
     - The island spans the full height over x 250 to 300 (4,212 um²), and the load logic moves to x 300 to 333.
     - Run place-2. The island holds 1,636 um² of cells in its 4,212 um² (38.8%), and the flit-port registers sit
       a median 16.0 um and at most 32.0 um from their pins.
   * - R9
     - Utilization of 52% was sized on placed cells, but the tree, repair and hold cells bring a routed design to
       54 to 58%.
     - moderate
     - Utilization is counted on the routed database, and the outline is fixed at RTL freeze from the first full
       pass. A shortfall is listed, not padded.
     - Floorplan check on the routed database of the first full pass and of every later run.
   * - R10
     - Tuned for 30 to 40 ps at FF, one buffer level of SRAM clock offset is 53 to 71 ps at SS and eats the skew
       budget of the flops. Tuned at SS, it is too small for hold at FF. The macro inputs were also overcounted.
     - moderate
     - Skew is measured over register sinks. The offset is a designed 30 to 40 ps at FF, reported beside the skew,
       and an input still short gets one delay cell. The count is 3,158 inputs.
     - Skew script at every corner on the clock-tree database, reporting register skew, insertion and the SRAM
       offset apart. Hold report, counting repair cells at macro inputs.
   * - R11
     - The platform's 2-um row halo leaves 11-um rows in the 15-um pin channels, which get no tap. The staging pairs
       needed 63.44 um in a 63-um span.
     - minor
     - Row halo of 0.3 um in x, because 0.5 um left 13.93-um rows after site snapping. Spans recomputed from
       31.72 um for each pair.
     - Tap rule of the early sign-off run in CI. Floorplan check.
   * - R12
     - A double-width clock trunk on M6 and M7 breaks the rules M6.W.3 and M7.W.3, and M7 is vertical only, so it
       cannot carry an east-west trunk.
     - moderate
     - The trunk runs on M6 at the default width with double spacing, and M7 carries north-south spans only.
     - DRC of the routed GDS, with the layers and rules of the clock nets listed in the run record.
   * - R13
     - Every core's region starts at bank 0. Single-flit messages round-robin over the eight cores, read as soon
       as visible, give 8 flits in 9 cycles (0.889 per cycle).
     - moderate
     - The bank is skewed by core, ``(a[1:0] + c) mod 4``, which gives 1.0 in the same model.
     - ``workload`` run, step 2 (one-flit messages to each core in turn), measuring
       ``receive_flits_per_cycle``.

Second round
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A core's single receive queue fills with VC0 requests while its handler waits for a VC1 reply. The reply
       cannot be admitted, because the shared queue has no room, so both VCs stop at that core.
     - serious
     - Each core has one 64-flit queue for each VC with its own admission count, and the load port selects it with
       ``load_vc``.
     - ``credit_messages`` (one queue for each node and VC). ``receive`` run, step 3 (a full queue stalls its VC
       while the other VC and the core's other queue go on, and a header one flit short of room on each VC).
   * - S2
     - A core's VC0 header parks behind a full launch queue, and its one holding register and ready bit then stop
       its VC1 reply stores, so requests and replies of one core wait on each other.
     - serious
     - The VC of slot ``s`` is ``s[2]``, with one holding register and one ready bit for each (core, VC), 16 in
       all. A header whose VC differs from its slot's is dropped and counted. Each launch queue holds 32
       descriptors, one for every slot of its VC, so a header never parks for a full queue.
     - ``store`` run, step 4 (core 0 VC0 parked while core 0 VC1 and every other pair store at full rate) and
       step 5 (each launch queue filled behind a denied head). ``store`` run, step 1, for the VC mismatch.
   * - S3
     - The router refuses a VC0 flit, and the output register holds it, so no VC1 flit can pass until VC0 moves.
       Replies then wait behind requests on the link.
     - serious
     - A refused flit may be replaced by the other VC's flit in the next cycle, on both flit ports. ``net_transmit``
       keeps a pending register for each VC.
     - ``link`` run, step 2 (VC0 refused while VC1 streams past it, 0.498 flits per CLK_NET cycle against a minimum
       of 0.5, which the alternation gives less the edges of the 500-cycle window; the run requires 0.48). On ``flit_in`` the testbench's router replaces refused flits, as in ``receive`` run, step 3.
   * - S4
     - After ``rst_core_n`` the node's counters are back at ``CREDIT_INIT``, but sources whose messages were lost in
       the reset never get those credits back and hold fewer credits for the node than it can take.
     - moderate
     - None in hardware. Software stops traffic to the node, lets messages and credits drain, rewrites the node's
       counters at every source and then resumes, as in the integration notes, section Recovery after a core reset.
     - The documented procedure. No test of one block can show it, because the counters to repair are held at
       other nodes. The testbench reset runs check this block's side.
   * - S5
     - The handler SRAM is not reset, so after power-up or a core reset an entry may read valid with a random core
       and address. A message to an unmapped handler then lands in a random queue instead of being dropped with its
       credit.
     - moderate
     - The init walk also writes all 256 handler entries invalid and lasts 256 cycles. Dispatch and table accesses
       wait for it.
     - ``reset_core`` run, step 1 (messages to handlers mapped before the reset are dropped as unmapped, and the
       entries read back invalid). Sign-off gate-level simulation from random starts.
   * - S6
     - Destinations at one cluster position on every chip share ``node[1:0]``, so all their counters fall in one bank.
       Launches and drains then compete for that bank, credits drain only by ageing and the launch rate falls.
     - moderate
     - The bank is the XOR of the five bit pairs of the node.
     - ``workload`` run, step 2 (one-word messages to nodes with a stride of four), measuring
       ``launches_per_cycle``. ``credit`` run, step 7 (launches to one bank with its credits waiting).

Closure
=======

The routed records of run route-2 were read for the causes of its sign-off misses, and gave C1 to C7. Each names
the runs that measured its cause and the effect of its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - CLK_CORE setup read +14.7 ps at placement, -131.1 ps at global route and -121.7 ps extracted, and the insertion
       delay 428 ps at placement. Repair before routing therefore worked on other paths than the ones that failed.
     - serious
     - Signal and clock wire estimates set per um of Steiner length from the extraction of route-2. The project's
       own extraction in its scripts now reaches the timer through a SPEF, since without it every wire read 0 fF and
       the skew and insertion of route-2 had been read without wire parasitics. Global route stays the basis of the
       last repair before detailed routing.
     - Run calibration-1 (worst 100 endpoints, mean error 124.7 ps before and 17.9 ps after, insertion by estimate
       against extraction). Run cts-5 for the global-route reading. Runs signoff-1 and signoff-3 for the routed
       result (setup at SS after detailed routing -222.3 ps in signoff-1, +2.0 ps in signoff-3 with the SLVT tree).
   * - C2
     - 36 endpoints failed setup at SS by up to 121.7 ps, read as a long slot read word into the staging side.
     - serious
     - The split shows 117.5 ps of clock skew on the worst path (the select register on the ungated tree behind six
       delay buffers, the capture register behind the staging gate) and no failing path from a macro. The other long
       spans pass at the calibrated estimate. No RTL change was made. The SLVT clock tree (run cts-6) shortens the
       clock paths on both sides, and the ECO and its trims repair what is left on the routed database.
     - Run calibration-1 (split of the failing groups and the long spans). Run signoff-1 (-15.8 ps, 1 endpoint).
       Runs signoff-3 and signoff-4 (setup met at every corner, +16.3 ps at SS in signoff-4).
   * - C3
     - Shift took 1,044 of 1,174 um2 of hold cells, one delay cell for nearly every scan link, because the chains
       were stitched in placement order before the tree existed.
     - serious
     - Each chain is ordered again along the built tree before the repair after the tree, within leaf nets and from
       later to earlier branches. The scan shift simulation runs on the reordered chains.
     - Run cts-5 (hold cells after the tree 983.9 to 237.9 um2, shift 913.9 to 77.0 um2). Runs signoff-1 and
       signoff-4 for the routed hold-repair report by mode and domain (3.12% and 2.35% of standard-cell area).
   * - C4
     - The ECO on the routed database stopped twice at DRT-1231 on a scan enable pin whose row it had not changed,
       then ended with 8,671 router violations, so the final database carried no repair.
     - serious
     - The ECO takes every routed wire off after the incremental global route and routes the whole block again from
       the guides. That reroute moves every path by a few picoseconds, so a trim follows on the ECO's extracted
       database, in rounds, and each round routes the whole block again from its guides too. Routing only the nets
       that a trim changes stopped at DRT-1231 in the first attempt of every round on record, on scan enable pins
       of nets that the trim had not changed.
       Both are stages of ``make signoff`` and the final database is the repaired one.
     - Run signoff-1 (full reroute, 0 violations). Run trim-1 (65,417 of 66,432 nets kept their wires). Run
       signoff-3 (the DRT-1231 and its second attempt, 0 violations). Run signoff-4 (a second trim, 0 violations,
       hold met at every corner, SIGNOFF PASS). Run signoff-5 (DRT-1231 in three attempts; then, at commit
       770d9c3 in the same build, the full reroute of the second attempt: 0 violations, hold -5.1 ps at FF after
       extraction, so a second round ran). Run signoff-6 (every trim round routed whole from the start). Run signoff-7
       (release 1.1): two rounds, each routed whole with 0 violations; the first also delayed the four credit banks' clocks for their SS offset window.
   * - C5
     - No slew repair ran after placement, and 930 pins were over the slew limit at SS.
     - moderate
     - ``repair_design`` runs after the tree, on global-route parasitics and in the ECO on extracted parasitics,
       there with the scan and test cases lifted, since the first scan links and the PCLK mux select are constant
       under the func case.
     - Run signoff-1 (930 to 25 pins at SS). Run signoff-2 (none at TT and FF with the cases lifted). Run
       signoff-3 (none at any corner, with the trim's repair at a 20% margin and the delay cells kept out of it).
   * - C6
     - 117 register clock pins were over 60 ps of slew at TT, on 16 leaf nets that the router took on M2 to M4 with
       detours, all driven by BUFx16f.
     - moderate
     - Three tree trials at placement did not meet the limit at an acceptable cost. The ECO gives each leaf with a
       register clock pin over 50 ps on the extracted route a copy of its driver beside its far half.
     - Run cts-4. Runs signoff-1 and signoff-3 (clock slew 44.5 and 48.0 ps worst at TT).
   * - C7
     - The SRAM clock offset window had a derived lower bound only, while an earlier macro clock takes setup time
       from paths into the macros.
     - moderate
     - Both bounds derived by macro group and corner in the specification, section SRAM clock offset, with an SS
       upper bound from hold out of the macros added from run signoff-3. The clock tree report checks those
       windows, and the SRAM clock stage aims inside them at FF.
     - The specification's derivation from route-2 and signoff-3. Runs signoff-1 and signoff-3 for the clock tree
       report (at FF every group inside; at SS the credit banks up to 10.2 ps late and slot word 4 up to 116.0 ps
       early, open).

Clock tree plan
===============

The tree plan of the specification, sections Tree plan and Delay and skew budget, was handed with the requirements
and the tree stage's first database to one reviewer who had no part in it. The reviewer worked the latest branch at
SS, the earliest at FF, a gate whose registers span two taps, the macro taps and scan shift through the clock muxes
through the plan with timing sessions of their own, and gave T1 to T12.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The SRAM clock stage hung 22 of its 23 macro buffers on trunk nets. The wire from trunk level 1 to level 2
       went from 13 to 62 ps, and CLK_CORE skew from 32.8 to 93.0 ps at SS, with 17 SRAM clocks outside their
       windows. The stage computed the register mean once and never looked at SS.
     - serious
     - Each macro takes a branch buffer of its own at a tree buffer's input, at the depth of its group, and the tree
       stage sizes its two buffers at SS against a target inside both windows. The SRAM clock stage only checks FF,
       with the register mean read every round.
     - Run route-3 (every SRAM offset inside its window at SS and FF, extracted; CLK_CORE skew 44.6 ps at SS).
   * - T2
     - The clock ports driven by ``BUFx12f`` fail the sign-off constraint check, whose port driver is ``BUFx2`` for
       every port. With ``BUFx2`` the latest register at SS was 25 ps later.
     - serious
     - The clock ports keep ``BUFx2``, and the clock muxes stay at their pins so that the driver sees only the mux.
       The integration notes state that the chip's clock buffers must drive the pins at least as hard.
     - Run route-3 (``BUFx2``, latest CLK_CORE register at SS 316.6 ps, extracted).
   * - T3
     - The latest register at SS sat behind a group buffer that also drove a gate 40.6 um away, since the groups
       were bounded only by a 40-um box. Every cell on that path was at its largest size.
     - moderate
     - Groups within 20 um of their buffer, gate copies within 25 um. The tap buffers take part in the balance.
     - Runs cts-7 and route-3.
   * - T4
     - The earliest registers lie in the last tap region (188 registers), which sizing could not slow, and the FF
       pass of the skew stage padded all of them. At global route the padded registers became the latest.
     - moderate
     - Taps sized in the balance. A 50-ps FF window for the skew stage was tried and dropped, so padding at FF stays
       the main balance of the last tap region.
     - Run route-3 (window 30 ps: 531 padding buffers, the latest register at SS behind one, skew 32.7 ps at FF). Run
       route-4 (window 50 ps: 4 padding buffers, skew 73.5 ps at FF). Run signoff-5 (window 30 ps with the group
       floor: 463 of 1,583 CLK_CORE buffers and 256 of 573 CLK_NET buffers are padding). Run signoff-7 (release 1.1,
       final database): 982 of 2,161 CLK_CORE buffers and 249 of 571 CLK_NET buffers are padding, since the FF pass of the skew stage padded 1,220 leaf nets (514 in run signoff-6). Open: the padding is not the exception.
   * - T5
     - The placement estimate reads every clock wire at 33 ohm per um, while the trunk runs on M6, so it does not
       rank the registers as global routing does.
     - moderate
     - The tree is judged at placement and global route and confirmed on the routed, extracted database. Balancing on
       global-route parasitics was not built.
     - Run cts-7 (placement against global route). Run route-3 (extracted: 316.6 ps against 389.0 at placement).
   * - T6
     - The copied clock gates share their enable and test enable; the worst gating check before repair was -201 ps.
       Equivalence was not run on a database with copies.
     - moderate
     - The repair after the tree and the ECO repair the gating checks. Sign-off equivalence takes clock gates as
       enables and allows cloned gates.
     - Run signoff-7 (release 1.1): equivalence and crossings pass on the final netlist with 402 CLK_CORE, 158 CLK_NET and 9 PCLK gate copies (equivalence with scan_en and test_mode at 0; 331 of 331 outputs and 14,633 of 14,633 registers proved).
   * - T7
     - The tool's builder moved the PCLK mux 200 um from its pin and left the pin's wire unbuffered (624 ps of slew at
       SS), PCLK registers saw 98.5 ps of clock slew at TT, and insertion reached 356.9 ps at global route.
     - serious
     - PCLK is built like the other trees, with a tap for each group of its registers and a repeater every 80 um from
       a root beside the mux at the pin.
     - Run route-3 (the builder's tree with the mux held at its pin: 92.5 ps of clock slew at TT). Run route-4
       (PCLK latest register 263.3 ps at SS, register clock pins 59.6 ps worst at TT).
   * - T8
     - The CLK_NET mux belongs to the router port fence and cannot move to the island's middle, and 85% of the
       CLK_NET registers lie outside the island.
     - moderate
     - The mux stays at its pin. The tree has two taps at the middles of the halves of its registers.
     - Run route-3 (CLK_NET skew 42.0, 31.5, 28.9 ps at SS, TT, FF).
   * - T9
     - Sizing leaves and macro buffers down to ``BUFx4f`` raises the slew at clock pins over the 60-ps limit.
     - moderate
     - Leaves and macro buffers keep ``BUFx6f`` at least, and group buffers, which drive the gates' 6.4-fF clock
       pins, ``BUFx12f``.
     - Run route-3 (70.4 ps at a macro clock pin behind a ``BUFx4f``). Run route-4 (macro pins 49.8 ps, register
       pins 59.6 ps, gate pins 93.6 ps at TT behind ``BUFx6f`` groups). The group floor at placement (gate pins
       49.7 ps worst, run route-4). Run signoff-5, routed with the floor, after the ECO: registers 45.4 ps worst,
       three gate clock pins 62.5 to 63.2 ps behind one ``BUFx16f`` group. Run signoff-6, with the ECO's slew split
       extended to gate clock pins: registers 47.1 ps and gate pins 41.2 ps worst at TT after the ECO. Run signoff-7
       (release 1.1): the sign-off clock slew check reads 42.2 ps worst at TT on the register clock pins; the gate clock pins were not measured on its final database.
   * - T10
     - The skew budget's parts did not hold on the first trial (trunk 12.5 ps, taps 33.5 ps), and the budget left
       out the SRAM loads and the padding buffers.
     - minor
     - Budget restated by stage from the routed database, with padding inside the margin.
     - Run route-3 (specification, section Delay and skew budget).
   * - T11
     - Scan shift holds at FF on placement through the muxes at their new places, but the scan clock reached the
       CLK_CORE mux through a repeater chain built for the mux at its pin.
     - minor
     - The muxes stay at their pins, where placement built the scan clock's repeaters.
     - Run route-3 (shift hold -5.9 ps at FF before the ECO). Run signoff-5 (shift hold +0.6 ps at FF on the ECO
       database, before the trim). Run signoff-7 (release 1.1): the scan shift simulation on the final database passes through all 24 chains with 0 mismatches.
   * - T12
     - The documents and the scripts disagreed on the slot window of the SRAM clock stage and on the gate count.
     - minor
     - Specification follows the scripts.
     - This revision of the specification.

Changes after RTL freeze
========================

Four RTL changes were made after freeze on a defect report (README, section on RTL freeze): reset copies retimed
for the logic that a reset must keep, no flit loaded into the load and flit data registers at the first edge of a
reset, a receive write buffer whose four entries are shared by the banks, and one coalescer assertion. The changed
RTL and the specification were handed to one reviewer who had no part in the changes. The reviewer worked the reset
changes through each reset alone and overlapping, the extra cycle in which kept state can still change, and the
minimum reset lengths, and the write buffer through order after a dropped message, flits of one message in entries
of different banks, both VCs parking at once, a full buffer with both VCs waiting, and a load reading one bank in
every cycle, in cycle-level simulations of the units. The cases that held are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - ``presetn`` asserts at the edge of a table access while CLK_CORE runs slower than a third of PCLK. The core
       half starts the access at its first edge after the assertion, when the first PCLK edge in reset has already
       cleared the request's index, so it asks for word 0, which no unit answers, and every later table access
       waits until ``rst_core_n``. Hangs in 36 of 151 offsets at a 5-ns core period and 11 of 300 at 10 ns.
     - moderate
     - The request hold takes ``CREDIT_NODE`` and ``HANDLER_INDEX`` at the start of the access, has no reset, and
       loads only outside ``presetn``.
     - Run ``apb``, step 10 (``presetn`` at 25 points of a table write and read with CLK_CORE at a 5-ns period;
       before the fix the first cut write hung the next access).
   * - V2
     - The per-pin and the crossing copy of one reset pin in one clock came from two synchronizers and could assert
       one edge apart. Under ``rst_core_n`` a head waiting in its pending register was shown after an abort tail.
     - minor
     - Each crossing copy is the AND of the per-pin copies in its clock, so every copy of one pin in one clock
       comes from one flop.
     - Run ``reset_split``, step 32, with the model's draw of which retimed copy of a pin asserts late (before
       the fix a flit other than an abort tail was shown three CLK_NET edges into ``rst_core_n``).
   * - V3
     - The specification's effect of ``rst_net_n`` listed the credits in the credit-in FIFO as lost and every
       partial message as dropped without a count, but the retimed copies keep a credit popped at the first edge
       and let dispatch decide flits for two edges.
     - minor
     - The specification, section Effect of each reset, states the boundary in edges.
     - This revision of the specification.
   * - V4
     - The receive FIFOs' core ends took the crossing reset at once, so ``rx_flit_valid`` could fall within the
       first edge's setup window and reach the handler table macro's enable and address, which ``rst_net_n``
       keeps.
     - minor
     - The core ends take the retimed crossing copy, the same flops as dispatch's flush.
     - Run ``reset_split`` (assertion ``no_flit_in_reset``).
   * - V5
     - ``load_data_valid`` takes ``rst_core_n`` at once, and a response that escapes the first edge can leave with
       part of its data cleared by the new reset term of the data register.
     - minor
     - The load pipeline and its response register take the retimed copy of ``rst_core_n`` (README, section on
       RTL freeze), so every response is whole or absent, and ``reset_sweep`` holds the response outputs to 0
       from the third edge that it counts in the reset, one later than the ready outputs, because it drives the
       pin on a clock edge.
     - Run ``reset_split``, phase 6, whose model lets the four marks take the reset one edge after ``load_data``
       (with the earlier load port, a head flit was answered with its marks and a cleared flit).
   * - V6
     - Messages become visible in arrival order only within each queue, not on the whole VC as the specification
       said.
     - minor
     - Specification corrected.
     - This revision of the specification.
   * - V7
     - The documents gave 16 reset synchronizer flops; the RTL has 18 after V2.
     - minor
     - Documents corrected.
     - This revision of the specification and the integration notes.

The cases that held: two writes to one address after a dropped message, a message with flits in entries of
different banks, both VCs parking in one cycle, all four entries full with both VCs waiting (longest wait 15
cycles), the last entry kept for VC0 without starving VC1, a load reading one bank in every cycle, the rule that a
load never reads a word still in the write buffer, a reset with entries parked, a grant and a transmit FIFO write in
the extra cycle of ``rst_net_n``, the abort tail owed under ``rst_core_n`` in every order of its two copies, a table
access at the edge of ``presetn`` at the nominal clocks, and the minimum reset lengths with the extra flop.

The eighth change, which puts the load pipeline and its response register on the retimed copy, was handed with the
specification to one reviewer who had no part in it. The reviewer worked ``rst_core_n`` at every phase of a cycle
with one load in every cycle, each copy drawn at the first edge or the next and the receive buffer's and the credit
return queue's flops split among themselves, in cycle-level simulations of ``receive_path`` with the credit-out
FIFO (5,100 resets), and then the other output registers whose bits must agree.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - ``presetn`` falls 20 ps before the PCLK edge that ends the setup phase of an ``IDENTIFIER`` read. The
       ``pready`` flop takes the reset one edge after the ``prdata`` flops, so the access phase ends with
       ``pready`` 1 and ``prdata`` 0. A write to a read-only register can end without ``pslverr`` in the same way.
     - moderate
     - None in the RTL. The integration notes require the APB master to be reset by ``presetn``, as the APB reset
       is, and the interface specification gives the split.
     - None, the documents only.
   * - W2
     - ``rst_net_n`` falls within the setup time of a CLK_NET edge while a head is shown. ``flit_out_valid``
       and the head mark are kept for one cycle while part of the flit is cleared, and a router that took its
       link reset one edge late would route the damaged head.
     - minor
     - None in the RTL. The integration notes, section Router requirements, require that the router take no flit
       after ``rst_net_n`` falls.
     - This revision of the integration notes.
   * - W3
     - ``rst_net_n`` falls within the setup time of a CLK_CORE edge. The credit return queue's read pointer takes
       the reset at that edge and its count one edge later, while the credit-out FIFO's write end, on the retimed
       copy, is still ready, so the FIFO takes at the second edge an entry already returned. ``CREDIT_RETURNED``
       counts two credits where the specification gave one. The entry never reaches ``credit_out``, because the
       FIFO's network end is cleared first.
     - minor
     - None in the RTL (the change was limited to the load port). The specification, section Effect of each
       reset, and the integration notes, section Known limits, give the extra count. Putting the queue's pointers,
       count and push gate on the retimed crossing copy would remove it.
     - None.

The cases that held: every response given whole or not at all, at the first edge after the assertion or, with the
retimed flop one edge late, at the next, and none later, with the receive buffer split in any way; no credit pushed
twice and the reservation kept with ``credit_out`` throttled; no load taken while the pipeline or the buffer is in
reset apart from the one that a late ``load_ready`` flop admits, which gets no response; ``rst_net_n`` alone, which
reaches the load port only through the free places of the credit return queue, and ``presetn`` alone, which does not
reach it; no response
output unknown after a reset of the minimum length; ``store_ready``, ``credit_out``, ``flit_out`` under
``rst_core_n`` and ``flit_in_ready`` and ``credit_in_ready``, whose splits lose only transfers that the interface
specification already gives as lost.
