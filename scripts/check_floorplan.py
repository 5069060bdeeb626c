import json
import pathlib
import re
import sys

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent

DIE = (469.8, 93.96)
CORE_MARGIN = 1.08
UTILIZATION_TARGET = 52.0
MACRO_COUNT = 23
CHANNEL = 15.0
MIN_ROW_WIDTH = 14.0
MAX_ROW_HALO_X = 0.5
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MAX_CHAIN_LENGTH = 800
TOP_LAYER = "M7"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CLOCK_PORTS = {"clk_core": "CLK_CORE", "clk_net": "CLK_NET", "pclk": "PCLK"}

# edge, layer and span in x (um) of each group of ports
PIN_SIDES = [
    (r"store_", "S", "M5", (22.0, 181.0)),
    (r"load_", "S", "M5", (320.0, 353.0)),
    (r"(clk_core|rst_core_n)$", "S", "M5", (219.0, 251.0)),
    (r"(flit_|credit_)", "N", "M5", (270.0, 320.0)),
    (r"(clk_net|rst_net_n)$", "N", "M5", (270.0, 320.0)),
    (r"(p|scan_|test_mode)", "W", "M4", None),
]

failures = []
current_check = ""


def fail(message):
    failures.append((current_check, message))
    print("FAIL " + message)


def pending_keys():
    path = ROOT / "signoff" / "pending"
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields and not line.startswith("#") and ":" not in fields[0]:
                keys.add(fields[0])
    return keys


def run_check(name, function, *arguments):
    global current_check
    current_check = "floorplan_" + name
    result = function(*arguments)
    current_check = ""
    return result


def note(message):
    print("     " + message)


def um(value, dbu):
    return value / dbu


def plain(name):
    return name.replace("\\", "")


def check_outline(block, dbu):
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = um(die.dx(), dbu), um(die.dy(), dbu)
    if abs(width - DIE[0]) > 1e-3 or abs(height - DIE[1]) > 1e-3:
        fail(f"die is {width:.3f} x {height:.3f} um, not {DIE[0]} x {DIE[1]}")
    margins = [um(core.xMin() - die.xMin(), dbu), um(core.yMin() - die.yMin(), dbu),
               um(die.xMax() - core.xMax(), dbu), um(die.yMax() - core.yMax(), dbu)]
    if any(abs(margin - CORE_MARGIN) > 1e-3 for margin in margins):
        fail(f"core margins are {margins}, not {CORE_MARGIN} um")
    note(f"die {width:.2f} x {height:.2f} um, core margins {CORE_MARGIN} um")


def check_utilization(block, dbu, macros):
    core = block.getCoreArea()
    core_area = um(core.dx(), dbu) * um(core.dy(), dbu)
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        cells += um(master.getWidth(), dbu) * um(master.getHeight(), dbu)
    utilization = 100.0 * cells / core_area
    macro_area = sum(um(m.getBBox().getDX(), dbu) * um(m.getBBox().getDY(), dbu) for m in macros)
    note(f"utilization {utilization:.1f}% (cells, taps and macros over the core; macros {macro_area:.0f} um2)")
    # Routing only adds cells, so a placed figure over the target can't come back under it.
    if utilization > UTILIZATION_TARGET:
        fail(f"placed utilization {utilization:.1f}% is over the {UTILIZATION_TARGET}% target")
    elif utilization < UTILIZATION_TARGET:
        note(f"below the {UTILIZATION_TARGET}% target: the receive macros' height holds the outline")


def check_macros(block, dbu, macros):
    core = block.getCoreArea()
    if len(macros) != MACRO_COUNT:
        fail(f"{len(macros)} macros, expected {MACRO_COUNT}")
    boxes = []
    for inst in macros:
        name = plain(inst.getName())
        box = inst.getBBox()
        orient = inst.getOrient()
        if orient not in ("R0", "MY"):
            fail(f"{name} is {orient}, not R0 or MY")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{name} is {inst.getPlacementStatus()}, not fixed")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            fail(f"{name} lies outside the core")
        south = um(box.yMin() - core.yMin(), dbu)
        north = um(core.yMax() - box.yMax(), dbu)
        if min(south, north) >= ROW_HEIGHT:
            fail(f"{name} is {south:.3f} um from the south and {north:.3f} um from the north core edge")
        boxes.append((name, box, orient))
    for index, (name, box, _) in enumerate(boxes):
        for other, other_box, _ in boxes[index + 1:]:
            if box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax() and \
                    box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax():
                fail(f"{name} overlaps {other}")

    # every macro faces a partner across a 15 um channel, apart from the handler table
    pairs = 0
    for name, box, orient in boxes:
        if orient != "MY":
            continue
        east = [(other_box.xMin() - box.xMax(), other, other_orient) for other, other_box, other_orient in boxes
                if other_box.xMin() >= box.xMax() and other_box.yMin() < box.yMax() and box.yMin() < other_box.yMax()]
        if not east:
            continue
        gap, other, other_orient = min(east)
        if abs(um(gap, dbu) - CHANNEL) < 0.01 and other_orient == "R0":
            pairs += 1
        elif "handler_table" not in name:
            fail(f"{name} faces {other} ({other_orient}) across {um(gap, dbu):.3f} um, not a {CHANNEL} um channel")
    note(f"{len(boxes)} macros, R0 or MY, flush with a core edge, {pairs} face-to-face pairs")
    return boxes


def check_rows_and_keepouts(block, dbu, boxes):
    core = block.getCoreArea()
    rows = [row.getBBox() for row in block.getRows()]
    narrow = [row for row in rows if um(row.dx(), dbu) < MIN_ROW_WIDTH - 1e-6]
    if narrow:
        fail(f"{len(narrow)} rows are narrower than {MIN_ROW_WIDTH} um")

    hard = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
    gaps = 0
    for name, box, _ in boxes:
        # row halo: the nearest row end beside each side of the macro
        for edge in ("west", "east"):
            distances = [row.xMin() - box.xMax() if edge == "east" else box.xMin() - row.xMax()
                         for row in rows if row.yMin() < box.yMax() and box.yMin() < row.yMax()
                         and (row.xMin() >= box.xMax() if edge == "east" else row.xMax() <= box.xMin())]
            # a macro abutting on that side leaves no rows to judge
            neighbours = [other_box.xMin() - box.xMax() if edge == "east" else box.xMin() - other_box.xMax()
                          for other, other_box, _ in boxes if other != name
                          and other_box.yMin() < box.yMax() and box.yMin() < other_box.yMax()
                          and (other_box.xMin() >= box.xMax() if edge == "east" else other_box.xMax() <= box.xMin())]
            if distances and (not neighbours or min(distances) < min(neighbours)):
                halo = um(min(distances), dbu)
                if MAX_ROW_HALO_X + SITE_WIDTH < halo < MIN_ROW_WIDTH:
                    fail(f"row halo {halo:.3f} um on the {edge} side of {name}, over {MAX_ROW_HALO_X} um")

        # a gap under 14 um to the next macro or the core edge carries a hard blockage
        limits = [(core.xMax(), core.yMin(), core.yMax(), "the core edge")]
        limits += [(other_box.xMin(), other_box.yMin(), other_box.yMax(), other) for other, other_box, _ in boxes
                   if other_box.xMin() >= box.xMax() and other_box.yMin() < box.yMax() and box.yMin() < other_box.yMax()]
        limit, low, high, other = min(limits)
        gap = um(limit - box.xMax(), dbu)
        if 2 * MAX_ROW_HALO_X < gap < MIN_ROW_WIDTH:
            gaps += 1
            bottom, top = max(box.yMin(), low), min(box.yMax(), high)
            if not any(b.xMin() <= box.xMax() + dbu and b.xMax() >= limit - dbu and
                       b.yMin() <= bottom + dbu and b.yMax() >= top - dbu for b in hard):
                fail(f"the {gap:.2f} um gap between {name} and {other} has no hard blockage")
    note(f"{len(rows)} rows, none under {MIN_ROW_WIDTH} um; {gaps} narrow gaps beside macros, each under a hard blockage")


def check_pins(block, dbu):
    die = block.getDieArea()
    placed = 0
    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            fail(f"port {name} has no pin")
            continue
        rule = next((r for r in PIN_SIDES if re.match(r[0], name)), None)
        if rule is None:
            fail(f"port {name} has no side")
            continue
        _, side, layer, span = rule
        for pin in pins:
            for box in pin.getBoxes():
                x = um((box.xMin() + box.xMax()) / 2, dbu)
                where = {"S": box.yMin() == die.yMin(), "N": box.yMax() == die.yMax(),
                         "W": box.xMin() == die.xMin()}[side]
                if not where:
                    fail(f"port {name} is not on the {side} edge")
                if box.getTechLayer().getName() != layer:
                    fail(f"port {name} is on {box.getTechLayer().getName()}, not {layer}")
                if span and not span[0] <= x <= span[1]:
                    fail(f"port {name} at x {x:.2f} um is outside {span[0]} to {span[1]} um")
        placed += 1
    note(f"{placed} signal ports on their edges and layers")


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def check_layers(block, flow):
    settings = (flow / "setup.tcl").read_text()
    match = re.search(r"^set max_routing_layer (\S+)", settings, re.M)
    if not match:
        fail("flow/setup.tcl sets no max_routing_layer")
        return
    top = match.group(1)
    if layer_index(top) > layer_index(TOP_LAYER) or layer_index(top) < 0:
        fail(f"the flow routes up to {top}, above {TOP_LAYER}")
    clock = re.search(r"^set min_clock_routing_layer (\S+)", settings, re.M)
    bottom = re.search(r"^set min_routing_layer (\S+)", settings, re.M)
    if not clock or not bottom:
        fail("flow/setup.tcl sets no lowest routing layers")
    supply_layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None:
                    supply_layers.add(layer.getName())
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    for via_box in via.getBoxes():
                        if via_box.getTechLayer().getType() == "ROUTING":
                            supply_layers.add(via_box.getTechLayer().getName())
        for wire_layer in wire_layers(net):
            if layer_index(wire_layer) > layer_index(TOP_LAYER):
                fail(f"net {plain(net.getName())} is routed on {wire_layer}")
    high = sorted(layer for layer in supply_layers if layer_index(layer) > layer_index(TOP_LAYER))
    if high:
        fail(f"supply wires on {', '.join(high)}, above {TOP_LAYER}")
    supply_pins = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                supply_pins.update(box.getTechLayer().getName() for box in pin.getBoxes())
    if supply_pins != {TOP_LAYER}:
        fail(f"supply pins on {sorted(supply_pins)}, not on {TOP_LAYER} alone")
    note(f"routing {bottom.group(1) if bottom else '?'} to {top}, clocks from {clock.group(1) if clock else '?'}; "
         f"supply on {', '.join(sorted(supply_layers, key=layer_index))}, pins on {TOP_LAYER}")


def wire_layers(net):
    wire = net.getWire()
    if wire is None:
        return set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
    return layers


def driver_inst(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net):
    """The net behind any buffers that repair placed on it, and whether it is inverted."""
    inverted = False
    while True:
        driver = driver_inst(net)
        if driver is None:
            return net, inverted
        master = driver.getInst().getMaster().getName()
        if master.startswith(("BUF", "HB")):
            net = driver.getInst().findITerm("A").getNet()
        elif master.startswith("INV"):
            net = driver.getInst().findITerm("A").getNet()
            inverted = not inverted
        else:
            return net, inverted


def clock_domain(net, cache):
    if net.getId() in cache:
        return cache[net.getId()]
    for bterm in net.getBTerms():
        if bterm.getName() in CLOCK_PORTS:
            cache[net.getId()] = CLOCK_PORTS[bterm.getName()]
            return cache[net.getId()]
    driver = driver_inst(net)
    if driver is None:
        raise RuntimeError(f"clock net {plain(net.getName())} has no driver")
    inst = driver.getInst()
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            for bterm in iterm.getNet().getBTerms():
                if bterm.getName() in CLOCK_PORTS:
                    cache[net.getId()] = CLOCK_PORTS[bterm.getName()]
                    return cache[net.getId()]
    master = inst.getMaster().getName()
    if master.startswith("ICG"):
        pin = "CLK"
    elif master.startswith(("BUF", "INV", "CKINV", "HB")):
        pin = "A"
    else:
        raise RuntimeError(f"clock net {plain(net.getName())} is driven by {master}")
    cache[net.getId()] = clock_domain(inst.findITerm(pin).getNet(), cache)
    return cache[net.getId()]


def gate_input(port_net):
    """The net that a two-input AND with test_mode puts on a scan port."""
    driver = driver_inst(port_net)
    if driver is None or not driver.getInst().getMaster().getName().startswith("AND2"):
        return None
    inst = driver.getInst()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("A", "B")}
    test_mode = [pin for pin, net in nets.items() if net is not None and
                 any(b.getName() == "test_mode" for b in through_buffers(net)[0].getBTerms())]
    if len(test_mode) != 1:
        return None
    return nets["B" if test_mode[0] == "A" else "A"]


def check_scan(block, chain_map, synchronizers):
    chains = chain_map["chains"]
    chain_count = sum(1 for bterm in block.getBTerms() if plain(bterm.getName()).startswith("scan_in["))
    if len(chains) != chain_count:
        fail(f"{len(chains)} scan chains for {chain_count} scan_in ports")
    insts = {plain(inst.getName()): inst for inst in block.getInsts()}
    ports = {plain(bterm.getName()): bterm for bterm in block.getBTerms()}
    cache = {}
    seen = set()
    per_domain = {}
    for chain in chains:
        index = chain["chain"]
        flops = chain["flops"]
        if len(flops) > MAX_CHAIN_LENGTH:
            fail(f"chain {index} holds {len(flops)} flops, over {MAX_CHAIN_LENGTH}")
        if len(flops) != chain.get("length", len(flops)):
            fail(f"chain {index} lists {len(flops)} flops against a length of {chain['length']}")
        per_domain.setdefault(chain["domain"], []).append(len(flops))
        domains = set()
        previous = None
        scan_in = ports.get(f"scan_in[{index}]")
        if scan_in is None or scan_in.getNet() is None:
            fail(f"scan_in[{index}] is missing or unconnected")
            continue
        for position, name in enumerate(flops):
            inst = insts.get(name)
            if inst is None:
                fail(f"chain {index}: no flop {name}")
                break
            if not inst.getMaster().getName().startswith("SDFH"):
                fail(f"chain {index}: {name} is a {inst.getMaster().getName()}")
                break
            if name in seen:
                fail(f"{name} is in two chains")
            seen.add(name)
            if any(name.startswith(scope) for scope in synchronizers):
                fail(f"chain {index}: {name} is a synchronizer flop")
            domains.add(clock_domain(inst.findITerm("CLK").getNet(), cache))
            if inst.findITerm("SI").getNet() is None:
                fail(f"chain {index}: {name}/SI is unconnected")
                break
            source_net, _ = through_buffers(inst.findITerm("SI").getNet())
            if position == 0:
                gated = gate_input(source_net)
                if gated is None or through_buffers(gated)[0].getId() != scan_in.getNet().getId():
                    fail(f"chain {index}: first SI is not scan_in[{index}] gated by test_mode")
            elif source_net.getId() != previous.getId():
                fail(f"chain {index}: {name}/SI is not driven by the QN of {flops[position - 1]}")
                break
            scan_enable, inverted = through_buffers(inst.findITerm("SE").getNet())
            if inverted or not any(b.getName() == "scan_en" for b in scan_enable.getBTerms()):
                fail(f"chain {index}: {name}/SE is not on scan_en")
            previous = inst.findITerm("QN").getNet()
        if len(domains) > 1:
            fail(f"chain {index} crosses clock domains {sorted(domains)}")
        elif domains and chain["domain"] not in domains:
            fail(f"chain {index} is listed as {chain['domain']} but is clocked by {domains.pop()}")
        scan_out = ports.get(f"scan_out[{index}]")
        if scan_out is None or previous is None:
            fail(f"chain {index} has no scan_out")
            continue
        out_net, _ = through_buffers(scan_out.getNet())
        gated = gate_input(out_net)
        if gated is None or through_buffers(gated)[0].getId() != previous.getId():
            fail(f"chain {index}: scan_out[{index}] is not the last QN gated by test_mode")

    unchained = []
    for name, inst in insts.items():
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and name not in seen:
            unchained.append(name)
        if master.startswith(("DFFHQN", "DFFHQx")) and not any(name.startswith(scope) for scope in synchronizers):
            fail(f"{name} is a functional flop without scan")
    if unchained:
        fail(f"{len(unchained)} scan flops are in no chain, such as {unchained[0]}")
    summary = ", ".join(f"{domain} {len(lengths)} chains of {min(lengths)} to {max(lengths)}"
                        for domain, lengths in sorted(per_domain.items()))
    note(f"{len(seen)} scan flops in {len(chains)} chains: {summary}")


def main():
    if len(sys.argv) != 3:
        print("usage: check_floorplan.py DB.odb SCAN_CHAINS.json")
        return 2
    db_path, map_path = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(db_path)) is None or db.getChip() is None:
        print(f"FAIL cannot read {db_path}")
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    chain_map = json.loads(map_path.read_text())
    sync_file = db_path.parent / "synth" / "synchronizers.txt"
    synchronizers = [line.split("/")[-1] + "." for line in sync_file.read_text().split() if line]
    if not synchronizers:
        fail(f"{sync_file} lists no synchronizer")

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    run_check("outline", check_outline, block, dbu)
    run_check("utilization", check_utilization, block, dbu, macros)
    boxes = run_check("macros", check_macros, block, dbu, macros)
    run_check("rows", check_rows_and_keepouts, block, dbu, boxes)
    run_check("pins", check_pins, block, dbu)
    run_check("layers", check_layers, block, ROOT / "flow")
    run_check("scan", check_scan, block, chain_map, synchronizers)

    # a miss listed in signoff/pending stays open; a listed check that passes must lose its row
    listed = {key for key in pending_keys() if key.startswith("floorplan_")}
    failed_checks = {check for check, _ in failures}
    unlisted = [message for check, message in failures if check not in listed]
    for key in sorted(listed - failed_checks):
        unlisted.append(f"signoff/pending lists {key}, but it passes: remove the row")
        print(f"FAIL signoff/pending lists {key}, but it passes: remove the row")
    for key in sorted(listed & failed_checks):
        print(f"OPEN {key} (listed in signoff/pending)")

    if unlisted:
        print(f"floorplan check FAILED: {len(unlisted)} problems")
        return 1
    if failures:
        print("floorplan check passed, with listed misses open")
        return 0
    print("floorplan check passed")
    return 0


sys.exit(main())
