# Rosario-AMI

Rosario-AMI is the active-message injection and dispatch unit that sits between one processor cluster and the
router crossbar of a 1,024-node network. Cores build messages of one to five 128-bit words in slots with ordinary
stores, and the header store launches the message once a per-destination credit has been found and taken. Granted
messages are queued per virtual channel, formatted into flits and sent to the router through asynchronous FIFOs.
Incoming messages are steered by a handler table into per-core, per-VC receive queues that the cores read over a
128-bit load port, and every consumed or dropped message returns its credit to its source. The block is one flat
level in ASAP7 with 23 SRAM macros, CLK_CORE at 800 MHz, CLK_NET at 1 GHz, PCLK for APB and SCAN_CLK for scan shift.

![Routed layout](runs/route_layout.png)

The design is **not signed off**. The second full pass (run route-2) took the frozen RTL to a routed database
at the outline recomputed from the first pass, 469.8 x 93.96 um, with no router violation, and the full `signoff`
run on it passes every item of bench, coverage, mutants, equivalence, gate-level simulation, crossings, power, IR
drop, routing, DRC and LVS (several of these checks failed in that run only on pending rows left from run route-1,
which were then removed). It misses setup at SS by 121.7 ps, hold at every corner by up to 34.7 ps, slew on 930 pins at SS and
clock slew on 117 register clock pins at TT, and the project's own checks miss the SRAM clock offset window and
the hold-repair budget by 3.6 um2. Each miss stands in signoff/pending with its figure and cause, and the runs are
recorded in runs/. The ECO stage that repairs the timing misses on the routed database (`make eco`) is written, but
in both attempts the router stopped at a pin without an access point, and the first ended with router violations,
so the final stage takes it only with `ECO=1`. Figures that rest on the typical-only SRAM views carry a 10% derate
and are estimates. Departures from the specification's general rules and the known weaknesses are listed in the
integration notes, section Known limits.

RTL freeze: the RTL in rtl/ is frozen at commit 1e12709. A later RTL change needs a reason from a report, a review
or a failing test, and is listed here with it.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| store, launch and flit rate (FIGURE inject, launches, receive flits per cycle) | 0.995 each | 1.0, 1.0, 1.0 | bench `test=workload`, run `route-2` |
| launch to flit port latency | 16.25 ns | 11.675 ns worst over 12 clock phases | bench `test=link`, run `function-2` |
| testbench, coverage, mutants | pass, 90% lines and branches, 85% and 70% mutants | 11 runs pass, 99.8% and 99.6%, 100% and 95% | run `route-2` |
| gate-level simulation of the bench, synthesized and final netlists | pass | pass, 11 runs from four start states | run `route-2` |
| equivalence of RTL and netlists | pass | pass (4 of 47,471 compare points on random cycles) | run `route-2` |
| setup, both modes, SS, TT, FF, routed | 0 ps | -121.7 ps in `func` at SS, 36 endpoints (open); TT +99.3 ps, FF +192.3 ps | run `route-2` |
| hold, both modes, SS, TT, FF, routed | 0 ps | `func` -10.0, -27.1, -34.7 ps, `shift` -21.3, -29.2, -34.7 ps at SS, TT, FF (open) | run `route-2` |
| slew, capacitance, port buffers | Liberty and SDC limits | slew over on 930 pins at SS (worst 567 ps, open); capacitance and port buffers pass | run `route-2` |
| register skew, CLK_CORE and CLK_NET | 80 ps | CLK_CORE 79.3, 59.4, 47.7 ps, CLK_NET 52.1, 40.6, 33.6 ps at SS, TT, FF | run `route-2` |
| insertion delay | 350 ps | 308.9 ps at SS | run `route-2` |
| port skew and clock slew | sign-off limits | port skew passes; 117 clock pins over 60 ps at TT (open) | run `route-2` |
| SRAM clock offset at FF | 30 to 40 ps early | 2.9 ps late to 56.4 ps early, 29 of 41 pins outside (open) | run `route-2` |
| hold-repair area | 10% of standard-cell area | 10.03% (1,174.2 um2, open) | run `route-2` |
| SLVT share | 25% of cells | 0.63% | run `route-2` |
| utilization on the routed database | 52% at 5:1 | 51.86% | run `route-2` |
| scan shift through every chain, four-state reset | no mismatch, no unknown output | pass, pass | run `route-2` |
| power, static IR drop | 3% per rail | 156.6 mW at TT on the workload; 1.19% VDD, 1.21% VSS | run `route-2` |
| DRC, LVS | clean | DRC pass on the 94 of 470 windows that the deck read; LVS pass, with connectivity traced from the GDS (the kit has no LVS deck) | run `route-2` |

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
