# Rosario-AMI

Rosario-AMI is the active-message injection and dispatch unit that sits between one processor cluster and the
router crossbar of a 1,024-node network. Cores build messages of one to five 128-bit words in slots with ordinary
stores, and the header store launches the message once a per-destination credit has been found and taken. Granted
messages are queued per virtual channel, formatted into flits and sent to the router through asynchronous FIFOs.
Incoming messages are steered by a handler table into per-core, per-VC receive queues that the cores read over a
128-bit load port, and every consumed or dropped message returns its credit to its source. The block is one flat
level in ASAP7 with 23 SRAM macros, CLK_CORE at 800 MHz, CLK_NET at 1 GHz, PCLK for APB and SCAN_CLK for scan shift.

![Routed layout](runs/route_layout.png)

Release 1.2 is commit ce18f40: the RTL of release 1.1 with the eighth change after freeze listed below, and a fix
stage after the trim. The block was laid out again in a new run of the whole flow from a clean clone (run
signoff-8, RTL of f778af3, 12 threads), whose sign-off run failed on the slew of one net and the hold of one scan
input path, two misses that the flow's stages could not see. The fix stage then ran on that run's trim database in
a copy of its build folder, followed by the final database, the GDS, the views, the sign-off run (recorded) and the
project's own checks (run signoff-9), and `signoff run signoff/rosario_ami.toml --release` beside
it (run release-1.2). Both give **SIGNOFF PASS** for rosario_ami. The project's own checks pass on the final database (Vt mix,
hold-repair area, scan shift and four-state reset simulations, the read-back of the views, and `make formal`, which
ran on the same RTL beside the sign-off run of signoff-8) except
two, which stand in signoff/pending: utilization, 50.07% against 52 +- 1%, and the clock tree report, whose clock of
one slot macro is 0.2 ps below its SRAM clock offset window at FF.

**Release 1.2 is not signed off**: two of the project's own checks fail (utilization and the clock tree report), and
no single run of `make signoff` from a clean checkout made it, since the fix stage and the stages after it ran on a
copy of run signoff-8's build folder.

The flow builds the clock trees by the structure that the specification plans (sections Tree plan and Delay and
skew budget): a binary CLK_CORE trunk to eight taps, branch, group, gate and leaf levels, clock gates copied for
each part of their registers, PCLK and CLK_NET built the same way, and the SRAMs on branch buffers of their own.
Release 1.0 (commit 23e49be, runs signoff-4 and release-1.0) was built with the tool's tree builder and missed the
project's clock tree targets; its figures are in those run records. Figures that rest on the typical-only SRAM
views carry a 10% derate and are estimates. Departures from the specification's general rules and the known
weaknesses are listed in the integration notes, section Known limits.

RTL freeze: the RTL in rtl/ is frozen at commit 1e12709. A later RTL change needs a reason from a report, a review
or a failing test, and is listed here with it. Eight changes were made after freeze, four on a defect report, three
on the design review of those four and one on a second defect report (design review, section Changes after RTL
freeze):

| change | commit | reason | test |
|---|---|---|---|
| logic that a reset must keep takes a copy of that reset retimed by one flop of its clock (`reset_n_retimed` of `reset_sync`) | da642a2 | an asynchronously asserted reset reached decisions that load kept state, so flops at one edge could take different values of it: a granted message was lost and its store pair hung (`rst_net_n`), a table access started with a cleared request (`presetn`) | run `reset_split` |
| the load and flit data registers load no flit at the first edge of a reset | da642a2 | `load_data` showed the fetched flit for one cycle after `rst_core_n` asserted, with `load_data_valid` at 0 | run `reset_core`, step 4 |
| the receive write register is freed as its write leaves, and the four write-buffer entries are shared by the banks | a2b9e7b | one VC alone was taken at 0.95 flits per CLK_CORE cycle | run `receive`, step 14 |
| the coalescer assertion `fold_apart_from_drain` judges the selected outcome only (an assertion, no logic) | da642a2 | it fired on legal input, a credit for every counter before the first store | run `credit`, step 0 |
| the APB request hold also takes `CREDIT_NODE` and `HANDLER_INDEX`, has no reset and stops loading once `presetn` asserts | 487fc11 | review: with CLK_CORE slower than PCLK/3, a table access started by the core half at its first edge after `presetn` took cleared fields, and every later H access hung | run `apb`, step 10 |
| the crossing resets are the AND of the synchronized copies of each pin, and their own synchronizers are gone | 9084642 | review: two retimed copies of one pin in one clock could assert one edge apart | run `reset_split`, phase 5 (reset model built by `tb/run.sh`) |
| the core ends of the receive FIFOs take the retimed crossing reset | a8c9624 | review: `rx_flit_valid` could fall inside a cycle and reach the handler table's enable and address | run `reset_split` (assertion `no_flit_in_reset`) |
| the load pipeline and its response register take the retimed copy of `rst_core_n` | f778af3 | the response register took the copy that asserts at once, so a pin that fell within the setup time of an edge could reset some of its flops at that edge and the rest at the next, and `load_data_valid` could be 1 with the flit or the marks cleared | run `reset_split`, phase 6 (reset model built by `tb/run.sh`), which fails on the earlier load port |

The first seven changes were laid out in run signoff-7 and the eighth in run signoff-8, each a new run of the whole
flow and not an ECO on an earlier database, so no ECO script or metal patch belongs to them.


## Targets and results

Figures of release 1.2 (run signoff-9, its final database and its sign-off run) unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| store, launch and flit rate (FIGURE inject, launches, receive flits per cycle) | 0.995 each | 1.0, 1.0, 1.0 (sign-off bench, workload of 9,740 cycles); receive on one VC alone 1.0 on each VC | sign-off bench; bench `test=receive` step 14, `make ci` at commit 1260eaa |
| launch to flit port latency | 16.25 ns | 11.675 ns worst over 12 clock phases | bench `test=link`, run `function-2` |
| testbench, coverage, mutants | pass, 90% lines and branches, 85% and 70% mutants | 12 runs pass, 99.8% and 99.6%, 100% and 95% (one control survivor, mutant 102, proved equivalent at the ports by `make formal`, which passes) | run `signoff-9` (sign-off), run `signoff-8` (`make formal`) |
| gate-level simulation of the bench, synthesized and final netlists | pass | pass, 12 runs on each netlist from four start states | run `signoff-9` |
| equivalence of RTL and netlists | pass | pass: the final netlist proved equal to the synthesized one (331 outputs, 14,632 registers); against the RTL, 10 of 47,607 compare points (bits of the APB request hold, which has no reset) rest on 20,000 random cycles | run `signoff-9` |
| setup, both modes, SS, TT, FF, routed | 0 ps | `func` +15.0, +164.5, +228.2 ps; `shift` +4,359.0, +4,395.7, +4,414.1 ps | run `signoff-9` |
| hold, both modes, SS, TT, FF, routed | 0 ps | `func` +20.2, +11.9, +4.8 ps; `shift` +20.2, +11.9, +4.8 ps | run `signoff-9` |
| slew, capacitance, port buffers | Liberty and SDC limits | pass at every corner (worst slew 269.5 ps at SS against 320 ps) | run `signoff-9` |
| register skew, CLK_CORE and CLK_NET | 80 ps | CLK_CORE 52.3, 38.8, 35.8 ps; CLK_NET 45.6, 32.3, 28.8 ps at SS, TT, FF | run `signoff-9`, `scripts/clock_tree_report.py` |
| insertion delay | 350 ps | CLK_CORE 318.9, 249.5, 217.1 ps at SS, TT, FF; CLK_NET 249.5 ps and PCLK 271.1 ps at SS | run `signoff-9`, `scripts/clock_tree_report.py` |
| port skew and clock slew | sign-off limits | pass; port skew at SS 15.1 ps on CLK_CORE and 15.0 ps on CLK_NET (limits 62.5 and 50 ps), 42.2 ps on PCLK; clock slew 42.9 ps worst | run `signoff-9` |
| SRAM clock offset | windows by macro group, specification section SRAM clock offset | FAIL (open): one slot macro (`g_word[4].u_ram_high`) 38.8 ps ahead at FF, 0.2 ps below its window of 39 to 104 ps; every other macro inside at SS and FF, credit banks 16.4 to 19.6 ps at SS and 11.0 to 19.4 ps at FF | run `signoff-9`, `scripts/clock_tree_report.py` |
| hold-repair area | 10% of standard-cell area | 0.92% (100.3 um2; func 47.8, shift 53.1 um2), leaving out the 24 delay cells that the fix stage puts behind the scan chain heads (1.4 um2, on the scan input paths), which `scripts/hold_repair.py` does not count | run `signoff-9`, `scripts/hold_repair.py` |
| SLVT share | 25% of cells | 5.43% (3,235 cells) | run `signoff-9`, `scripts/vt_mix.py` |
| utilization on the routed database | 52% at 5:1 | 50.07% (open), die 469.8 x 93.96 um (44,142 um2), 59,549 placed cells | run `signoff-9`, `scripts/utilization.py` |
| scan shift through every chain, four-state reset | no mismatch, no unknown output | pass (24 chains, 0 mismatches), pass (no output unknown in 1,000 ns after the resets' release) | run `signoff-9`, `scripts/scan_shift_sim.py`, `scripts/reset_sim.py` |
| power, static IR drop | 3% per rail | 160.1 mW at TT on the workload (clock 9.0 mW); 1.19% on VDD, 1.21% on VSS | run `signoff-9` |
| DRC, LVS | clean | DRC pass on the 94 of 470 windows that the deck read; LVS pass, with connectivity traced from the GDS (the kit has no LVS deck) | run `signoff-9` |
| hand-off views read back | every view | pass (LEF, GDS, Liberty in `func` at SS, TT, FF and `shift` at SS, FF on every port bit within 1.38 ps of flat timing, the earliest clock-to-output not compared; netlist with SPEF and SDC equal to sign-off) | run `signoff-9` (`make views-check`) |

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
| `make place`, `make cts`, `make route`, `make eco`, `make trim`, `make fix`, `make final`, `make gds`, `make views`, `make tree-image` | the flow stage by stage, into `build/flow`; the clock trees (SLVT) are built by the flow's own script in four steps (tree, skew, SRAM clocks, repair); the ECO on the routed database extracts it, plans hold by mode and corner, repairs slew, hold and setup, splits slow clock leaves and routes the block again from its guides; the trim then runs in rounds, at most three, each on the extracted database of the round before while an endpoint is under its margins or an SRAM clock is too early, with less than 5 ps of room on the early side of its offset window, delaying such a clock by buffers in front of its macro buffer, repairing what is left and routing the whole block again from its guides; the fix stage then buffers loads over 90% of their slew limit on the extracted parasitics, delays each scan chain head by one cell and routes the block again; `make tree-image` draws the CLK_CORE tree of the final database |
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
