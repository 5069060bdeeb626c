# Rosario-AMI

Rosario-AMI is the active-message injection and dispatch unit that sits between one processor cluster and the
router crossbar of a 1,024-node network. Cores build messages of one to five 128-bit words in slots with ordinary
stores, and the header store launches the message once a per-destination credit has been found and taken. Granted
messages are queued per virtual channel, formatted into flits and sent to the router through asynchronous FIFOs.
Incoming messages are steered by a handler table into per-core, per-VC receive queues that the cores read over a
128-bit load port, and every consumed or dropped message returns its credit to its source. The block is one flat
level in ASAP7 with 23 SRAM macros, CLK_CORE at 800 MHz, CLK_NET at 1 GHz, PCLK for APB and SCAN_CLK for scan shift.

![Routed layout](runs/route_layout.png)

Release 1.0 is commit 23e49be. At that commit `make signoff` ran on the build of a clean checkout whose `build/`
started empty (run signoff-4, whose record gives how the checkout advanced while the build grew; every stage ran on
inputs equal in content to those of 23e49be), and `signoff run signoff/rosario_ami.toml --release` ran beside it
(run release-1.0). Both give **SIGNOFF PASS** for rosario_ami. One of the project's own checks fails there: the
clock tree report, on CLK_CORE register skew (120.7 ps at SS against 80), insertion delay at SS (408.6 ps against
350) and SRAM clock offsets at SS.

Since release 1.0 the flow builds its clock trees itself, by the structure that the specification plans (sections
Tree plan and Delay and skew budget): a binary CLK_CORE trunk to eight taps, branch, group, gate and leaf levels,
clock gates copied for each part of their registers, PCLK and CLK_NET built the same way, and the SRAMs on branch
buffers of their own. Seven RTL changes were made after freeze (listed below). Run signoff-6, a clean clone of
commit a2b9e7b with the first four of them, routed the block, took it through the ECO and one trim round, and on its
final database every layout check of the sign-off command passes (setup +14.2 ps at SS, hold +5.6 ps at FF in both
modes); the command gives SIGNOFF FAIL there only because that run was not recorded (its `record` check compares
with release 1.0), and the run was taken on by hand after a stop. The clock tree report passes on that final
database (CLK_CORE skew 52.3, 46.3 and 44.0 ps at SS, TT and FF, the latest register at 320.7 ps at SS, every SRAM
offset inside its window). That run is a trial of the flow, since the last three RTL changes came after it
started, so the RTL of main has been placed (run place-5) but not yet routed or signed off. The utilization check
fails (50.12% against 52 +- 1%), and the clock tree report, not yet judged on a final database of main, and the
utilization stand in signoff/pending. Release 1.0 stays as it is, and main is not signed off. Figures that rest on the typical-only SRAM views carry a 10%
derate and are estimates. Departures from the specification's general rules and the known weaknesses are listed in
the integration notes, section Known limits.

RTL freeze: the RTL in rtl/ is frozen at commit 1e12709. A later RTL change needs a reason from a report, a review
or a failing test, and is listed here with it. Seven changes were made after freeze, four on a defect report and
three on the design review of those four (design review, section Changes after RTL freeze):

| change | commit | reason | test |
|---|---|---|---|
| logic that a reset must keep takes a copy of that reset retimed by one flop of its clock (`reset_n_retimed` of `reset_sync`) | da642a2 | an asynchronously asserted reset reached decisions that load kept state, so flops at one edge could take different values of it: a granted message was lost and its store pair hung (`rst_net_n`), a table access started with a cleared request (`presetn`) | run `reset_split` |
| the load and flit data registers load no flit at the first edge of a reset | da642a2 | `load_data` showed the fetched flit for one cycle after `rst_core_n` asserted, with `load_data_valid` at 0 | run `reset_core`, step 4 |
| the receive write register is freed as its write leaves, and the four write-buffer entries are shared by the banks | a2b9e7b | one VC alone was taken at 0.95 flits per CLK_CORE cycle | run `receive`, step 14 |
| the coalescer assertion `fold_apart_from_drain` judges the selected outcome only (an assertion, no logic) | da642a2 | it fired on legal input, a credit for every counter before the first store | run `credit`, step 0 |
| the APB request hold also takes `CREDIT_NODE` and `HANDLER_INDEX`, has no reset and stops loading once `presetn` asserts | 487fc11 | review: with CLK_CORE slower than PCLK/3, a table access started by the core half at its first edge after `presetn` took cleared fields, and every later H access hung | run `apb`, step 10 |
| the crossing resets are the AND of the synchronized copies of each pin, and their own synchronizers are gone | 9084642 | review: two retimed copies of one pin in one clock could assert one edge apart | run `reset_split`, phase 5 (reset model built by `tb/run.sh`) |
| the core ends of the receive FIFOs take the retimed crossing reset | a8c9624 | review: `rx_flit_valid` could fall inside a cycle and reach the handler table's enable and address | run `reset_split` (assertion `no_flit_in_reset`) |

## Targets and results

Figures from run signoff-4 (release 1.0, commit 23e49be) unless the row says otherwise; those of run signoff-6 are of the structured tree on its final database, with the first four RTL changes after freeze, and are not signed off.

| target | limit | measured | run |
|---|---|---|---|
| store, launch and flit rate (FIGURE inject, launches, receive flits per cycle) | 0.995 each | 1.0, 1.0, 1.0; receive on one VC alone 1.0 on each VC | bench `test=workload` and `test=receive` step 14, `make ci` at commit 1260eaa |
| launch to flit port latency | 16.25 ns | 11.675 ns worst over 12 clock phases | bench `test=link`, run `function-2` |
| testbench, coverage, mutants | pass, 90% lines and branches, 85% and 70% mutants | 12 runs pass, 99.8% and 99.6%, 100% and 95% (one control survivor, mutant 102, proved equivalent by `make formal`, which passes) | `make ci` and `make formal` at commit 1260eaa |
| gate-level simulation of the bench, synthesized and final netlists | pass | pass, 11 runs from four start states | run `signoff-4` |
| equivalence of RTL and netlists | pass | pass (4 of 47,471 compare points on random cycles) | run `signoff-4` |
| setup, both modes, SS, TT, FF, routed | 0 ps | `func` +16.3, +146.4, +207.8 ps; `shift` +4,344.6, +4,381.9, +4,403.3 ps; structured tree: `func` +14.2, +161.3, +224.9 ps, `shift` +4,349.9, +4,387.0, +4,404.8 ps | runs `signoff-4`, `signoff-6` |
| hold, both modes, SS, TT, FF, routed | 0 ps | `func` +19.9, +13.7, +4.5 ps; `shift` +19.9, +13.7, +5.4 ps; structured tree: +24.7, +14.0, +5.6 ps in both modes | runs `signoff-4`, `signoff-6` |
| slew, capacitance, port buffers | Liberty and SDC limits | pass at every corner | run `signoff-4` |
| register skew, CLK_CORE and CLK_NET | 80 ps | CLK_CORE 120.7, 104.1, 96.1 ps (open), CLK_NET 43.2, 32.3, 29.6 ps at SS, TT, FF; structured tree, final database: CLK_CORE 52.3, 46.3, 44.0 ps, CLK_NET 47.1, 44.2, 42.9 ps | runs `signoff-4`, `signoff-6` |
| insertion delay | 350 ps | CLK_CORE 408.6, 330.5, 291.4 ps at SS, TT, FF (open at SS); CLK_NET and PCLK pass; structured tree, final database: CLK_CORE 320.7, 258.0, 226.6 ps, CLK_NET 243.2 ps and PCLK 268.7 ps at SS | runs `signoff-4`, `signoff-6` |
| port skew and clock slew | sign-off limits | pass; clock slew 48.0 ps worst at TT; structured tree: clock slew 47.2 ps worst (sign-off), gate clock pins 41.2 ps worst at TT on the ECO database | runs `signoff-4`, `signoff-6` |
| SRAM clock offset | windows by macro group, specification section SRAM clock offset | inside at FF; at SS credit banks -10.3 to -5.7 ps against -5 to 34, slot word 4 114.0 to 115.9 ps against at most 96 (open); structured tree, final database: every macro inside at SS and FF, least room 3.9 ps (slots) and 15.1 ps (credit banks) at FF | runs `signoff-4`, `signoff-6` |
| hold-repair area | 10% of standard-cell area | 2.35% (268.5 um2; func 200.6, shift 73.5 um2); structured tree, final database: 0.97% (106.2 um2; func 53.8, shift 52.9 um2) | runs `signoff-4`, `signoff-6` |
| SLVT share | 25% of cells | 8.01% (5,128 cells) | run `signoff-4` |
| utilization on the routed database | 52% at 5:1 | 51.20%, die 469.8 x 93.96 um (44,142 um2), 63,999 placed cells; structured tree, final database: 50.12% (open) | runs `signoff-4`, `signoff-6` |
| scan shift through every chain, four-state reset | no mismatch, no unknown output | pass (24 chains), pass | run `signoff-4` |
| power, static IR drop | 3% per rail | 159.2 mW at TT on the workload; 1.19% on VDD, 1.49% on VSS; structured tree: 160.4 mW (clock 9.3 mW), 1.21% | runs `signoff-4`, `signoff-6` |
| DRC, LVS | clean | DRC pass on the 94 of 470 windows that the deck read; LVS pass, with connectivity traced from the GDS (the kit has no LVS deck) | run `signoff-4` |
| hand-off views read back | every view | pass (LEF, GDS, Liberty in `func` at SS, TT, FF and `shift` at SS, FF on every port bit within 1.24 ps of flat timing, the earliest clock-to-output not compared; netlist with SPEF and SDC equal to sign-off) | views of run `signoff-4` |

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout (through `$PYTHON_EXE`), SBY with its abc engine (for `make formal`) and rumur (Debian package, for `make model` only). The flow reads
the ASAP7 platform of OpenROAD-flow-scripts in place from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: lock, design, bench, coverage and mutants in `signoff`, the flow through placement, the floorplan and scan check, `signoff run --early` on the placed database, and the bad-input runs of the own checks (`make check-scripts`) |
| `make bench` | all testbench runs in Verilator |
| `make model` | the two Murphi models of the credit protocol |
| `make formal` | the SBY proof that the surviving control mutant is equivalent at the ports (also part of `make signoff`) |
| `make place`, `make cts`, `make route`, `make eco`, `make trim`, `make final`, `make gds`, `make views`, `make tree-image` | the flow stage by stage, into `build/flow`; the clock trees (SLVT) are built by the flow's own script in four steps (tree, skew, SRAM clocks, repair); the ECO on the routed database extracts it, plans hold by mode and corner, repairs slew, hold and setup, splits slow clock leaves and routes the block again from its guides; the trim then runs in rounds, at most three, each on the extracted database of the round before while an endpoint is under its margins, repairing what is left and routing the whole block again from its guides; `make tree-image` draws the CLK_CORE tree of the final database |
| `make run-figures RUN=name` | the clock tree cells of the final database by clock and role (`scripts/clock_buffers.py`) and the worst setup and hold path of each mode from the sign-off run's timing reports (`scripts/path_excerpts.py`), into `build/flow/clock_buffers.txt` and `build/flow/paths.txt` |
| `make signoff` | every stage to GDS and the hand-off views, then the full `signoff` run (recorded in runs/signoff.csv), the read-back of every view (`make views-check`) and the project's own checks, with the hold-repair report in `build/flow/hold_repair.txt` |

The test command is `make ci`.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/cells holds the wrappers of kit cells and SRAMs, rtl/macros the simulation models of the macros |
| tb/, tests/cases/ | the top-level testbench and the cases that model/reference.py generates for it |
| model/ | the Python reference model and the Murphi models of the credit protocol |
| formal/ | the SBY proof for the equivalent control mutant |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | the Tcl flow and its synthesis script |
| scripts/ | the project's own checks (floorplan and scan, clock tree, utilization, Vt mix, hold repair, scan shift and four-state reset simulations) and two report writers (clock tree cells by role, worst path excerpts) |
| signoff/ | the sign-off configuration, the locked limits and the list of open items |
| doc/ | specification, interface specification, integration notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
