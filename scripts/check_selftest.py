#!/usr/bin/env python3
"""Runs each own check on copies of the placed database made bad on purpose, and on the good input where that is cheap."""

import argparse
import concurrent.futures
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
TIMEOUT = 900
HOLD_BUFFER = "BUFx2_ASAP7_75t_R"
HOLD_CHAIN = 10
HOLD_D_PINS = 1100
HOLD_SI_PINS = 600
DELAY_BUFFER = "HB4xp67_ASAP7_75t_R"
DELAY_CHAIN = 12
EXTRA_CELL = "DFFHQNx3_ASAP7_75t_R"
UTILIZATION_PCT = 52.0
UTILIZATION_BAD_PCT = 55.0
CORE_MARGIN = 1.08
ASPECT = 5.0
SLVT_PCT = 30.0
MOVED_PIN = "store_valid"
UNKNOWN_OUTPUT = "load_data_valid"


def plain(name):
    return name.replace("\\", "")


# database edits, run inside openroad -python

def load(path):
    import odb
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    return db, db.getChip().getBlock()


def by_name(block):
    return {plain(inst.getName()): inst for inst in block.getInsts()}


def chain_table(path):
    chains = json.loads(Path(path).read_text())["chains"]
    for chain in chains:
        chain["flops"] = [plain(name) for name in chain["flops"]]
    return chains


def first_chain(chains, domain):
    return next(chain for chain in chains if chain["domain"] == domain)


def swap_in_chain(insts, chain):
    """Swaps two neighbours in the middle of a chain; the map keeps the old order."""
    middle = len(chain["flops"]) // 2
    before, first, second, after = (insts[name] for name in chain["flops"][middle - 1:middle + 3])
    feed = first.findITerm("SI").getNet()
    first_output = first.findITerm("QN").getNet()
    second_output = second.findITerm("QN").getNet()
    for inst in (first, second, after):
        inst.findITerm("SI").disconnect()
    second.findITerm("SI").connect(feed)
    first.findITerm("SI").connect(second_output)
    after.findITerm("SI").connect(first_output)
    return {"chain": chain["chain"], "flop": plain(first.getName()), "previous": plain(before.getName()),
            "next": plain(second.getName())}


def buffer_chain(block, master, names, start_net, location, count, net_prefix, signal="SIGNAL"):
    """count buffers in series from start_net; returns the net at the end of the chain."""
    import odb
    net = start_net
    for _ in range(count):
        name = next(names)
        inst = odb.dbInst.create(block, master, name)
        inst.setLocation(*location)
        inst.setPlacementStatus("PLACED")
        inst.findITerm("A").connect(net)
        net = odb.dbNet.create(block, f"{net_prefix}_{name}")
        net.setSigType(signal)
        inst.findITerm("Y").connect(net)
    return net


def prepare_floorplan(db, block, args):
    import odb
    insts = by_name(block)
    macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock() and "handler_table" in inst.getName())
    box = macro.getBBox()
    corner = (box.xMin(), box.yMin())
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R180")
    macro.setLocation(*corner)
    macro.setPlacementStatus("FIRM")

    # the pin keeps its layer and x, on the north edge
    die = block.getDieArea()
    port = block.findBTerm(MOVED_PIN)
    pin = port.getBPins()[0]
    old = pin.getBoxes()[0]
    layer, low, high, height = old.getTechLayer(), old.xMin(), old.xMax(), old.getDY()
    odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(port)
    odb.dbBox.create(pin, layer, low, die.yMax() - height, high, die.yMax())
    pin.setPlacementStatus("PLACED")

    swapped = swap_in_chain(insts, first_chain(chain_table(args.chains), "CLK_CORE"))
    return {"macro": plain(macro.getName()), "pin": MOVED_PIN, **swapped}


def used_area(block):
    dbu = block.getDbUnitsPerMicron()
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if kind in ("CORE_SPACER", "CORE_ANTENNACELL") or re.match(r"(FILLER|DECAP)", master.getName()):
            continue
        used += master.getWidth() * master.getHeight() / dbu / dbu
    return used


def prepare_utilization(db, block, args):
    import odb
    dbu = block.getDbUnitsPerMicron()
    used = used_area(block)

    # outline at the target: (5h - 2m)(h - 2m) = used / target
    core_area = used / (UTILIZATION_PCT / 100.0)
    margin = CORE_MARGIN
    height = (12 * margin + math.sqrt(144 * margin ** 2 - 20 * (4 * margin ** 2 - core_area))) / 10
    die = block.getDieArea()
    x0, y0 = die.xMin(), die.yMin()
    width_dbu, height_dbu = round(ASPECT * height * dbu), round(height * dbu)
    margin_dbu = round(margin * dbu)
    block.setDieArea(odb.Rect(x0, y0, x0 + width_dbu, y0 + height_dbu))
    block.setCoreArea(odb.Rect(x0 + margin_dbu, y0 + margin_dbu, x0 + width_dbu - margin_dbu, y0 + height_dbu - margin_dbu))
    good = Path(args.result).with_name("utilization_good.odb")
    odb.write_db(db, str(good))

    master = db.findMaster(EXTRA_CELL)
    extra_area = (UTILIZATION_BAD_PCT - UTILIZATION_PCT) / 100.0 * core_area
    count = math.ceil(extra_area / (master.getWidth() * master.getHeight() / dbu / dbu))
    for index in range(count):
        inst = odb.dbInst.create(block, master, f"extra_cell_{index}")
        inst.setLocation(x0 + margin_dbu, y0 + margin_dbu)
        inst.setPlacementStatus("PLACED")
    return {"good": str(good), "extra_cells": count, "core_um2": round(core_area, 1)}


def prepare_vt_mix(db, block, args):
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE" and
             re.search(r"_ASAP7_75t_(L|R|SL)$", inst.getMaster().getName())]
    wanted = math.ceil(SLVT_PCT / 100.0 * len(cells)) - sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
    swapped = 0
    for inst in cells:
        if swapped >= wanted:
            break
        name = inst.getMaster().getName()
        if not name.endswith("_L"):
            continue
        master = db.findMaster(name[:-2] + "_SL")
        if master is not None and inst.swapMaster(master):
            swapped += 1
    if swapped < wanted:
        raise RuntimeError(f"swapped {swapped} of {wanted} cells to SLVT")
    return {"swapped": swapped, "cells": len(cells)}


def numbered(prefix, start):
    index = start
    while True:
        index += 1
        yield f"{prefix}{index}"


def prepare_hold_repair(db, block, args):
    insts = by_name(block)
    master = db.findMaster(HOLD_BUFFER)
    last = max([int(found[1]) for found in (re.fullmatch(r"hold(\d+)", name) for name in insts) if found] or [0])
    names = numbered("hold", last)
    flops = [name for chain in chain_table(args.chains) if chain["domain"] == "CLK_CORE" for name in chain["flops"]]
    pins = [(name, "D") for name in flops[:HOLD_D_PINS]] + [(name, "SI") for name in flops[-HOLD_SI_PINS:]]
    for name, pin in pins:
        iterm = insts[name].findITerm(pin)
        net = iterm.getNet()
        if net is None:
            raise RuntimeError(f"{name}/{pin} is unconnected")
        iterm.disconnect()
        iterm.connect(buffer_chain(block, master, names, net, insts[name].getLocation(), HOLD_CHAIN, "net"))
    return {"cells": len(pins) * HOLD_CHAIN, "pins": len(pins)}


def prepare_clock_tree(db, block, args):
    insts = by_name(block)
    master = db.findMaster(DELAY_BUFFER)
    names = numbered("clock_delay_", 0)
    chains = chain_table(args.chains)
    delayed = {}
    for domain in ("PCLK", "CLK_NET"):
        flops = first_chain(chains, domain)["flops"]
        name = flops[len(flops) // 2]
        clock = insts[name].findITerm("CLK")
        net = clock.getNet()
        clock.disconnect()
        clock.connect(buffer_chain(block, master, names, net, insts[name].getLocation(), DELAY_CHAIN, "net", "CLOCK"))
        delayed[domain] = name
    return delayed


def prepare_scan(db, block, args):
    insts = by_name(block)
    chains = chain_table(args.chains)
    swapped = swap_in_chain(insts, first_chain(chains, "CLK_CORE"))
    cut = first_chain(chains, "CLK_NET")
    cut_flop = cut["flops"][len(cut["flops"]) // 2]
    insts[cut_flop].findITerm("SI").disconnect()
    enable = first_chain(chains, "PCLK")
    enable_flop = enable["flops"][len(enable["flops"]) // 2]
    insts[enable_flop].findITerm("SE").disconnect()
    return {"swapped": swapped, "cut_chain": cut["chain"], "cut_flop": cut_flop,
            "enable_chain": enable["chain"], "enable_flop": enable_flop}


def prepare_reset(db, block, args):
    net = block.findBTerm(UNKNOWN_OUTPUT).getNet()
    for _ in range(16):
        driver = next(iterm for iterm in net.getITerms() if iterm.isOutputSignal())
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            break
        if not master.startswith(("BUF", "INV", "HB")):
            raise RuntimeError(f"{UNKNOWN_OUTPUT} is driven by {master}")
        net = inst.findITerm("A").getNet()
    else:
        raise RuntimeError(f"no register found behind {UNKNOWN_OUTPUT}")

    # the register only reloads its own output, so it keeps its unknown power-up state
    data = inst.findITerm("D")
    data.disconnect()
    data.connect(inst.findITerm("QN").getNet())
    return {"register": plain(inst.getName()), "output": UNKNOWN_OUTPUT}


PREPARE = {"floorplan": prepare_floorplan, "utilization": prepare_utilization, "vt_mix": prepare_vt_mix,
           "hold_repair": prepare_hold_repair, "clock_tree": prepare_clock_tree, "scan": prepare_scan,
           "reset": prepare_reset}


def prepare_main(args):
    import odb
    db, block = load(args.odb)
    facts = PREPARE[args.prepare](db, block, args)
    odb.write_db(db, args.result)
    print("PREPARED\t" + json.dumps(facts))


# cases, run by the driver

def run(command, log, env=None):
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT, env=env)
        text, status = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired:
        text, status = f"timed out after {TIMEOUT} s", -1
    except OSError as error:
        text, status = f"cannot start {command[0]}: {error}", -1
    log.parent.mkdir(parents=True, exist_ok=True)
    log.write_text(text)
    return status, text


def prepare(case, odb_path, args):
    """Makes the bad database of a case and returns what was changed; any failure stops the case."""
    folder = Path(args.out).resolve() / case
    folder.mkdir(parents=True, exist_ok=True)
    result = folder / f"{case}.odb"
    result.unlink(missing_ok=True)
    status, text = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "-python", str(Path(__file__).resolve()),
                        "--prepare", case, "--odb", str(Path(odb_path).resolve()), "--chains", str(Path(args.chains).resolve()),
                        "--result", str(result)], folder / "prepare.log")
    facts = [line.split("\t", 1)[1] for line in text.splitlines() if line.startswith("PREPARED\t")]
    if status != 0 or not facts or not result.is_file():
        errors = [line for line in text.splitlines() if re.search(r"Error|ERROR|Traceback", line)]
        raise RuntimeError(f"{case}: the bad database could not be made ({' | '.join(errors[-2:]) or folder / 'prepare.log'})")
    return result, json.loads(facts[0])


def check(script, *options):
    if script == "check_floorplan":
        return ["openroad", "-no_init", "-no_splash", "-exit", "-python", str(SCRIPTS / "check_floorplan.py"), *map(str, options)]
    return [sys.executable, str(SCRIPTS / f"{script}.py"), *map(str, options)]


def failures_of(text):
    return [line[5:] for line in text.splitlines() if line.startswith("FAIL ")]


class Case:
    """One run of a check: its input, whether it must fail (True), pass (False) or may fail on known open items
    (None), the failure messages that it must show and those that it may show besides."""

    def __init__(self, name, command, fail, expected=(), allowed=(), env=None, output=None, depends=None):
        self.name, self.command, self.fail, self.env, self.output, self.depends = name, command, fail, env, output, depends
        self.expected, self.allowed = list(expected), allowed if allowed is None else list(allowed)

    def judge(self, status, text):
        problems = []
        if self.fail and status == 0:
            problems.append("passed on a bad input")
        if self.fail is False and status != 0:
            problems.append(f"failed on the good input (exit {status})")
        if self.output and not re.search(self.output, text, re.M):
            problems.append(f"no output matching '{self.output}'")
        lines = failures_of(text)
        for pattern in self.expected:
            if not any(re.search(pattern, line) for line in lines):
                problems.append(f"no failure matching '{pattern}'")
        if self.allowed is not None:
            unexpected = [line for line in lines
                          if not any(re.search(pattern, line) for pattern in self.expected + self.allowed)]
            if unexpected:
                problems.append(f"unexpected failure '{unexpected[0]}'")
        return problems


def floorplan_cases(args, folder):
    bad, facts = prepare("floorplan", args.odb, args)
    synth = bad.parent / "synth"
    synth.mkdir(exist_ok=True)
    shutil.copy(Path(args.odb).parent / "synth" / "synchronizers.txt", synth)
    return [
        Case("floorplan good", check("check_floorplan", args.odb, args.chains), False,
             output=r"^floorplan check passed", allowed=[r"^placed utilization"]),
        Case("floorplan bad", check("check_floorplan", bad, args.chains), True,
             [rf"^{re.escape(facts['macro'])} is R180, not R0 or MY$", rf"^port {facts['pin']} is not on the S edge$",
              rf"^chain {facts['chain']}: {re.escape(facts['flop'])}/SI is not driven by the QN of {re.escape(facts['previous'])}$"],
             # the walk of a chain stops at its first break, so the rest of the chain counts as unchained
             [r"^placed utilization", rf"^chain {facts['chain']}: scan_out\[{facts['chain']}\] is not the last QN",
              r"^\d+ scan flops are in no chain"]),
        Case("floorplan missing map", check("check_floorplan", args.odb, folder / "missing.json"), True,
             output=r"^FileNotFoundError: .*missing\.json"),
    ]


def utilization_cases(args, folder):
    bad, facts = prepare("utilization", args.odb, args)
    work = folder / "utilization"
    return [
        Case("utilization placed", check("utilization", "--odb", args.odb, "--out", work / "placed", "--allow-unrouted"), None,
             allowed=[r"^utilization \d\d\.\d\d%, target 52 \+- 1%$"]),
        Case("utilization at target", check("utilization", "--odb", facts["good"], "--out", work / "good", "--allow-unrouted"), False),
        Case("utilization unrouted", check("utilization", "--odb", facts["good"], "--out", work / "unrouted"), True,
             [r"^\d+ of \d+ signal nets have no wires"]),
        Case("utilization extra cells", check("utilization", "--odb", bad, "--out", work / "bad", "--allow-unrouted"), True,
             [r"^utilization 5[4-6]\.\d\d%, target 52 \+- 1%$"]),
        Case("utilization missing database", check("utilization", "--odb", folder / "missing.odb", "--out", work / "missing"), True,
             [r"^cannot run: no database"]),
    ]


def vt_mix_cases(args, folder):
    bad, facts = prepare("vt_mix", args.odb, args)
    work = folder / "vt_mix"
    return [
        Case("vt_mix good", check("vt_mix", "--odb", args.odb, "--out", work / "good"), False),
        Case("vt_mix SLVT swapped", check("vt_mix", "--odb", bad, "--out", work / "bad"), True,
             [r"^SLVT is (2[5-9]|3\d)\.\d\d% of \d+ cells, over 25%$"]),
        Case("vt_mix missing database", check("vt_mix", "--odb", folder / "missing.odb", "--out", work / "missing"), True,
             [r"^cannot run: no database"]),
    ]


def hold_repair_cases(args, folder):
    bad, _ = prepare("hold_repair", args.odb, args)
    work = folder / "hold_repair"
    return [
        Case("hold_repair good", check("hold_repair", "--odb", args.odb, "--out", work / "good"), False),
        Case("hold_repair over budget", check("hold_repair", "--odb", bad, "--out", work / "bad"), True,
             [r"^hold-repair area [\d.]+ um2 over the budget of [\d.]+ um2$"]),
        Case("hold_repair missing database", check("hold_repair", "--odb", folder / "missing.odb", "--out", work / "missing"), True,
             [r"^cannot run: no database"]),
    ]


def clock_tree_cases(args, folder):
    bad, facts = prepare("clock_tree", args.tree_odb, args)
    work = folder / "clock_tree"
    options = ["--corners", "FF", "--sdc", "constraints/func.sdc"]
    pclk = re.escape(facts["PCLK"])
    net = re.escape(facts["CLK_NET"])
    # a placed database has no tree, so its insertion delays may fail, but never at the register that the bad copy delays
    good = Case("clock_tree good", check("clock_tree_report", "--odb", args.tree_odb, "--out", work / "good", *options), None,
                allowed=[r"^FF (CLK_CORE|CLK_NET)", r"^FF SRAM clock ", rf"^FF PCLK: insertion delay [\d.]+ ps over 350 at (?!{pclk}/CLK$)"])
    delayed = Case("clock_tree delayed sinks", check("clock_tree_report", "--odb", bad, "--out", work / "bad", *options), True,
                   [rf"^FF PCLK: insertion delay [\d.]+ ps over 350 at {pclk}/CLK$"],
                   [r"^FF (CLK_CORE|CLK_NET)", r"^FF SRAM clock "])
    # the delayed net sink must set the skew where the good tree meets the skew target
    delayed.depends = lambda outputs: [] if any(line.startswith("FF CLK_NET") for line in failures_of(outputs["clock_tree good"])) \
        else [rf"^FF CLK_NET: register skew [\d.]+ ps over 80 \(earliest \S+, latest {net}/CLK\)$"]
    missing = Case("clock_tree missing database", check("clock_tree_report", "--odb", folder / "missing.odb", "--out", work / "missing",
                                                      *options), True, [r"^cannot run: openroad failed"])
    return [good, delayed, missing]


def scan_cases(args, folder):
    bad, facts = prepare("scan", args.odb, args)
    work = folder / "scan"
    swapped = facts["swapped"]
    # two flops swapped keep the shift data as it was, so only the structure check sees them, while an open
    # scan enable shows only in the shift
    cases = [
        Case("scan_shift_sim broken chains", check("scan_shift_sim", "--odb", bad, "--chains", args.chains, "--out", work / "bad"), True,
             [rf"^chain {swapped['chain']}: 3 scan inputs out of order; {re.escape(swapped['flop'])} takes "
              rf"{re.escape(swapped['next'])}, not {re.escape(swapped['previous'])}$",
              rf"^chain {facts['cut_chain']}: 1 scan inputs out of order; {re.escape(facts['cut_flop'])} takes unconnected, not ",
              rf"^chain {facts['cut_chain']}: \d+ mismatches at scan_out\[{facts['cut_chain']}\]",
              rf"^chain {facts['enable_chain']}: \d+ mismatches at scan_out\[{facts['enable_chain']}\]"]),
        Case("scan_shift_sim missing map", check("scan_shift_sim", "--odb", args.odb, "--chains", folder / "missing.json",
                                                 "--out", work / "missing"), True, [r"^cannot run: no chain map"]),
    ]
    if args.good_scan:
        cases.insert(0, Case("scan_shift_sim good", check("scan_shift_sim", "--odb", args.odb, "--chains", args.chains,
                                                          "--out", work / "good"), False))
    return cases


def reset_cases(args, folder):
    bad, facts = prepare("reset", args.odb, args)
    work = folder / "reset"

    # a path that holds openroad but not the simulator
    tools = folder / "no_simulator"
    tools.mkdir(exist_ok=True)
    link = tools / "openroad"
    if not link.exists():
        link.symlink_to(shutil.which("openroad"))
    return [
        Case("reset_sim good", check("reset_sim", "--odb", args.odb, "--out", work / "good"), False),
        Case("reset_sim register without reset", check("reset_sim", "--odb", bad, "--out", work / "bad"), True,
             [rf"^{facts['output']} is unknown after reset, first at "], [r" is unknown after reset, first at "]),
        Case("reset_sim missing database", check("reset_sim", "--odb", folder / "missing.odb", "--out", work / "missing"), True,
             [r"^cannot run: no database"]),
        Case("reset_sim missing simulator", check("reset_sim", "--odb", args.odb, "--out", work / "no_simulator"), True,
             [r"^cannot run: iverilog is not on the path"], env={**os.environ, "PATH": str(tools)}),
    ]


def tool_cases(args, folder):
    work = folder / "tools"
    corrupt = folder / "corrupt.odb"
    with open(args.odb, "rb") as source:
        corrupt.write_bytes(source.read(1 << 20))
    return [
        Case("vt_mix missing openroad", check("vt_mix", "--odb", args.odb, "--out", work / "no_openroad"), True,
             [r"^cannot run: openroad is not on the path"], env={**os.environ, "PATH": str(folder / "empty")}),
        Case("vt_mix corrupt database", check("vt_mix", "--odb", corrupt, "--out", work / "corrupt"), True,
             [r"^cannot run: openroad failed"]),
    ]


def report_cases(args, folder):
    """The two report writers: the clock buffer count and the worst path excerpts."""
    work = folder / "reports"
    timing = work / "timing"
    path = ("Startpoint: a_reg (rising edge-triggered flip-flop clocked by CLK_CORE)\n"
            "Endpoint: b_reg (rising edge-triggered flip-flop clocked by CLK_CORE)\n"
            "Path Group: CLK_CORE\nPath Type: {kind}\n\n"
            "Fanout       Cap      Slew     Delay      Time   Description\n" + "-" * 85 + "\n"
            "                    0.0100    0.0000    0.0000 ^ a_reg/CLK (SDFHx1_ASAP7_75t_L)\n"
            "     1    1.0000    0.0100    0.0500    0.0500 v a_reg/QN (SDFHx1_ASAP7_75t_L)\n"
            "                    0.0100    0.0000    0.0500 v b_reg/D (SDFHx1_ASAP7_75t_L)\n"
            "                                        0.0500   data arrival time\n\n"
            "                                        0.0400   data required time\n" + "-" * 85 + "\n"
            "                                        {slack}   slack (MET)\n\n")
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for kind, name in (("max", "setup"), ("min", "hold")):
                report = timing / mode / corner / f"{name}.rpt"
                report.parent.mkdir(parents=True, exist_ok=True)
                report.write_text(path.format(kind=kind, slack="0.0100") + path.format(kind=kind, slack="0.0050"))
    broken = work / "timing_broken"
    shutil.rmtree(broken, ignore_errors=True)
    shutil.copytree(timing, broken)
    hold = broken / "shift" / "FF" / "hold.rpt"
    hold.write_text(hold.read_text().replace("slack (MET)", "slack", 1))
    return [
        Case("clock_buffers placed", check("clock_buffers", "--odb", args.odb, "--out", work / "buffers"), False,
             output=r"^CLK_CORE +\d+ buffers and other cells, +\d+ clock gates, 1 mux"),
        Case("clock_buffers missing database", check("clock_buffers", "--odb", folder / "missing.odb", "--out", work / "missing"),
             True, [r"^cannot run: no database"]),
        Case("path_excerpts good", check("path_excerpts", "--timing", timing, "--run", "selftest"), False,
             output=r"^== shift hold, worst at SS: slack \+5\.0 ps$"),
        Case("path_excerpts path without slack", check("path_excerpts", "--timing", broken, "--run", "selftest"), True,
             [r"shift/FF/hold\.rpt: a path without a slack line$"]),
        Case("path_excerpts missing report", check("path_excerpts", "--timing", work / "none", "--run", "selftest"), True,
             [r"^no report .*func/SS/setup\.rpt$"]),
    ]


GROUPS = [scan_cases, hold_repair_cases, clock_tree_cases, reset_cases, floorplan_cases, utilization_cases, vt_mix_cases, tool_cases,
          report_cases]


def run_group(group, args, folder):
    """Prepares the bad inputs of one check and runs its cases in order; returns (case, problems, first failure)."""
    try:
        cases = group(args, folder)
    except Exception as error:
        return [(group.__name__.removesuffix("_cases"), [f"cannot prepare: {error}"], "")]
    results, outputs = [], {}
    for case in cases:
        slug = re.sub(r"\W+", "_", case.name)
        status, text = run(case.command, folder / "logs" / f"{slug}.log", case.env)
        outputs[case.name] = text
        if case.depends:
            case.expected += case.depends(outputs)
        problems = case.judge(status, text)
        lines = failures_of(text)
        shown = next((line for line in lines if any(re.search(pattern, line) for pattern in case.expected)), lines[0] if lines else "")
        if not case.fail and not problems:
            shown = next((line for line in text.splitlines() if re.search(r": PASS|check passed", line)), shown)
        if not shown and case.output:
            shown = next((line for line in text.splitlines() if re.search(case.output, line)), "")
        results.append((case.name, problems, shown))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default="build/flow/4_place.odb")
    parser.add_argument("--chains", default="build/flow/scan_chains.json")
    parser.add_argument("--tree-odb", help="clock tree database for the clock case (default: the placed database)")
    parser.add_argument("--out", default="build/check_scripts")
    parser.add_argument("--jobs", type=int, default=3, help="checks run at once")
    parser.add_argument("--cpus", type=int, default=4, help="processors that the checks may use")
    parser.add_argument("--only", nargs="+", choices=[group.__name__.removesuffix("_cases") for group in GROUPS],
                        help="run only the cases of these checks")
    parser.add_argument("--good-scan", action="store_true", help="also shift through the good database (about 150 s)")
    parser.add_argument("--prepare", choices=sorted(PREPARE), help=argparse.SUPPRESS)
    parser.add_argument("--result", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.prepare:
        prepare_main(args)
        return 0

    args.tree_odb = args.tree_odb or args.odb
    args.odb, args.chains, args.tree_odb = (Path(path).resolve() for path in (args.odb, args.chains, args.tree_odb))
    for path in (args.odb, args.chains, args.tree_odb):
        if not path.is_file():
            print(f"FAIL cannot run: no {path}")
            print("check_selftest: FAIL (cannot run)")
            return 2
    folder = Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    # every openroad session of a check asks for four threads, so the processors are capped instead
    os.sched_setaffinity(0, sorted(os.sched_getaffinity(0))[:args.cpus])
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        groups = [group for group in GROUPS if not args.only or group.__name__.removesuffix("_cases") in args.only]
        results = [result for done in pool.map(lambda group: run_group(group, args, folder), groups) for result in done]

    failures = 0
    print(f"{'case':36} {'verdict':8} message")
    for name, problems, shown in results:
        print(f"{name:36} {'ok' if not problems else 'WRONG':8} {shown}")
        for problem in problems:
            print(f"FAIL {name}: {problem}")
        failures += bool(problems)
    print(f"{len(results)} cases in {time.monotonic() - start:.0f} s, logs in {folder / 'logs'}")
    if failures:
        print(f"check_selftest: FAIL ({failures})")
        return 1
    print("check_selftest: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
