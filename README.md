# Rosario-AMI

Rosario-AMI is the active-message injection and dispatch unit that sits between one processor cluster and the
router crossbar of a 1,024-node network. Cores build messages of one to five 128-bit words in slots with ordinary
stores, and the header store launches the message once a per-destination credit has been found and taken. Granted
messages are queued per virtual channel, formatted into flits and sent to the router through asynchronous FIFOs.
Incoming messages are steered by a handler table into per-core, per-VC receive queues that the cores read over a
128-bit load port, and every consumed or dropped message returns its credit to its source. The block is one flat
level in ASAP7 with 23 SRAM macros, CLK_CORE at 800 MHz, CLK_NET at 1 GHz, PCLK for APB and SCAN_CLK for scan shift.

![Routed layout](runs/route_layout.png)

The design is **not signed off**. The first run of `make signoff` from a clean checkout (run signoff-1, checkout
at commit c333459 when it ended) took the frozen RTL through every stage, the ECO on the routed database and the
views to the full `signoff` run. It passes every item of bench, coverage, mutants, equivalence, gate-level
simulation, crossings, clocks (clock slew 44.5 ps worst at TT, port skew), power, IR drop, routing, DRC and LVS, and
every view reads back with the sign-off's figures. It misses setup at SS by 15.8 ps on one endpoint, hold at FF by
9.7 ps on two endpoints, and slew on 25 pins at SS. The project's clock tree report misses register skew (208.0 ps
at SS against 80) and insertion delay (556.3 ps at SS against 350), which the tree's gated branches set; the
figures of run route-2 had been read without wire parasitics and are corrected in its record. Each miss stands in
signoff/pending with its figure and cause, and the runs are recorded in runs/. A second ECO on the same routed
database (run signoff-2) with 15 ps margins was worse in setup and routing and was stopped after its final stage;
the ECO now keeps the margins of signoff-1 and lifts the scan case for its slew repair, which cleared the slew
misses at TT and FF in signoff-2. That combination has not been run. Figures that rest on the
typical-only SRAM views carry a 10% derate and are estimates. Departures from the specification's general rules and
the known weaknesses are listed in the integration notes, section Known limits. Release 1.0 has not been made.

RTL freeze: the RTL in rtl/ is frozen at commit 1e12709. A later RTL change needs a reason from a report, a review
or a failing test, and is listed here with it. None has been made.

## Targets and results

Figures from run signoff-1 unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| store, launch and flit rate (FIGURE inject, launches, receive flits per cycle) | 0.995 each | 1.0, 1.0, 1.0 | bench `test=workload`, run `signoff-1` |
| launch to flit port latency | 16.25 ns | 11.675 ns worst over 12 clock phases | bench `test=link`, run `function-2` |
| testbench, coverage, mutants | pass, 90% lines and branches, 85% and 70% mutants | 11 runs pass, 99.8% and 99.6%, 100% and 95% (one control survivor) | run `signoff-1` |
| gate-level simulation of the bench, synthesized and final netlists | pass | pass, 11 runs from four start states | run `signoff-1` |
| equivalence of RTL and netlists | pass | pass (4 of 47,471 compare points on random cycles) | run `signoff-1` |
| setup, both modes, SS, TT, FF, routed | 0 ps | `func` -15.8 ps at SS on 1 endpoint (open), +125.3, +192.3 ps; `shift` +4,344.7, +4,381.7, +4,403.2 ps | run `signoff-1` |
| hold, both modes, SS, TT, FF, routed | 0 ps | +8.1, +0.5 ps at SS, TT; -9.7 ps at FF on 2 endpoints in both modes (open) | run `signoff-1` |
| slew, capacitance, port buffers | Liberty and SDC limits | slew over on 25, 19, 27 pins at SS, TT, FF (worst 824 ps, open); capacitance and port buffers pass | run `signoff-1` |
| register skew, CLK_CORE and CLK_NET | 80 ps | CLK_CORE 208.0, 168.0, 148.0 ps (open), CLK_NET 63.9, 56.4, 52.3 ps at SS, TT, FF | run `signoff-1` |
| insertion delay | 350 ps | CLK_CORE 556.3 ps, PCLK 351.2 ps at SS (open) | run `signoff-1` |
| port skew and clock slew | sign-off limits | pass; clock slew 44.5 ps worst at TT | run `signoff-1` |
| SRAM clock offset | windows by macro group, specification section SRAM clock offset | inside at FF; credit bank 3 at -8.1 ps at SS against -5 to 34 (open) | run `signoff-1` |
| hold-repair area | 10% of standard-cell area | 3.12% (361.9 um2; func 279.6, shift 89.3 um2) | run `signoff-1`, script read again after its fix |
| SLVT share | 25% of cells | 1.12% | run `signoff-1` |
| utilization on the routed database | 52% at 5:1 | 51.64%, die 469.8 x 93.96 um (44,142 um2), 65,387 placed cells | run `signoff-1` |
| scan shift through every chain, four-state reset | no mismatch, no unknown output | pass, pass | run `signoff-1` |
| power, static IR drop | 3% per rail | 158.0 mW at TT on the workload; 1.38% | run `signoff-1` |
| DRC, LVS | clean | DRC pass on the 94 of 470 windows that the deck read; LVS pass, with connectivity traced from the GDS (the kit has no LVS deck) | run `signoff-1` |
| hand-off views read back | every view | pass (LEF, GDS, Liberty within 1.2 ps of flat timing, netlist with SPEF and SDC equal to sign-off) | run `signoff-1` |

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout (through `$PYTHON_EXE`) and rumur (Debian package, for `make model` only). The flow reads
the ASAP7 platform of OpenROAD-flow-scripts in place from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: lock, design, bench, coverage and mutants in `signoff`, the flow through placement, the floorplan and scan check, `signoff run --early` on the placed database, and the bad-input runs of the own checks (`make check-scripts`) |
| `make bench` | all testbench runs in Verilator |
| `make model` | the two Murphi models of the credit protocol |
| `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds`, `make views` | the flow stage by stage, into `build/flow`; the clock tree is built in four steps (tree, skew, SRAM clocks, repair); the ECO on the routed database extracts it, plans hold by mode and corner, repairs slew, hold and setup, splits slow clock leaves and routes the block again from its guides, and the final stage takes its database |
| `make signoff` | every stage to GDS and the hand-off views, then the full `signoff` run (recorded in runs/signoff.csv), the read-back of every view (`make views-check`) and the project's own checks, with the hold-repair report in `build/flow/hold_repair.txt` |

The test command is `make ci`.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/cells holds the wrappers of kit cells and SRAMs, rtl/macros the simulation models of the macros |
| tb/, tests/cases/ | the top-level testbench and the cases that model/reference.py generates for it |
| model/ | the Python reference model and the Murphi models of the credit protocol |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | the Tcl flow and its synthesis script |
| scripts/ | the project's own checks (floorplan and scan, clock tree, utilization, Vt mix, hold repair, scan shift and four-state reset simulations) |
| signoff/ | the sign-off configuration, the locked limits and the list of open items |
| doc/ | specification, interface specification, integration notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
