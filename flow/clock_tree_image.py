import collections
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

# class, instance name, legend label, colour, mark size (um), width of the lines into it (px)
CLASSES = [
    ("mux", None, "clock mux", 0xffffff, 3.0, 0),
    ("root", r"clock_core_root_buffer", "root buffer", 0xffffff, 4.0, 3),
    ("trunk_1", r"clock_core_trunk_1_\d+_buffer", "trunk level 1", 0xff3333, 3.6, 7),
    ("trunk_2", r"clock_core_trunk_2_\d+_buffer", "trunk level 2", 0xff9900, 3.2, 5),
    ("tap", r"clock_core_tap_\d+_buffer", "taps", 0xffee00, 3.2, 3),
    ("branch", r"clock_core_branch_\w+_buffer", "branches", 0x33dd33, 2.4, 2),
    ("group", r"clock_core_group_\w+_buffer", "groups", 0x00ccff, 1.8, 1),
    ("gate", None, "clock gates", 0xff44ff, 1.4, 1),
    ("free", r"clock_core_free_\w+_buffer", "ungated groups", 0xff44ff, 1.4, 1),
    ("leaf", r"clock_core_leaf_\w+_buffer", "leaves", 0xd2b48c, 0.9, 1),
    ("skew", r"skew_buffer_\w+", "skew padding", 0x8888ff, 0.9, 1),
    ("sram_branch", r"sram_branch_\d+_buffer", "SRAM branches", 0xff5fa0, 2.2, 2),
    ("sram_clock", r"sram_clock_\d+_buffer|sram_delay_\d+_\d+", "SRAM clock buffers", 0xffc8e6, 1.8, 2),
    ("other", None, "other", 0x999999, 2.4, 2),
]
REQUIRED = ["root", "trunk_1", "trunk_2", "tap", "branch", "group", "gate", "leaf", "sram_branch", "sram_clock"]
STYLE = {kind: (label, colour, size, width) for kind, _, label, colour, size, width in CLASSES}


def fail(message):
    sys.exit(f"clock tree image FAILED: {message}")


def readable(pattern):
    if pattern is None:
        return "ICG* on its CLK pin"
    return pattern.replace(r"\d+", "<index>").replace(r"\w+", "*")


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def classify(inst):
    for kind, pattern, *_ in CLASSES:
        if pattern and re.fullmatch(pattern, inst.getName()):
            return kind
    if inst.getMaster().getName().startswith("ICG"):
        return "gate"
    return "other"


def tree_output(iterm):
    inst = iterm.getInst()
    if inst.getMaster().getName().startswith("ICG"):
        return inst.findITerm("GCLK") if iterm.getMTerm().getName() == "CLK" else None
    outputs = [each for each in inst.getITerms() if each.isOutputSignal()]
    inputs = [each for each in inst.getITerms() if each.isInputSignal()]
    return outputs[0] if len(outputs) == 1 and len(inputs) == 1 else None


if len(sys.argv) != 3:
    fail("usage: openroad -python clock_tree_image.py DATABASE.odb IMAGE.png")
odb_file, image = sys.argv[1], sys.argv[2]
if not os.path.isfile(odb_file):
    fail(f"{odb_file} does not exist")
db = odb.dbDatabase.create()
if odb.read_db(db, odb_file) is None or db.getChip() is None:
    fail(f"cannot read {odb_file}")
block = db.getChip().getBlock()
root_net = block.findNet("clock_core")
if root_net is None:
    fail(f"{odb_file} has no net clock_core")
mux = root_net.getFirstOutput()
if mux is None:
    fail("net clock_core has no driving cell")

# walk down from the clock mux
cells = {kind: [] for kind, *_ in CLASSES}
lines = collections.defaultdict(list)
cells["mux"].append((mux.getInst().getName(), center(mux.getInst())))
queue = collections.deque([(root_net, center(mux.getInst()))])
visited = {mux.getInst().getName()}
registers = 0
macro_pins = 0
while queue:
    net, start = queue.popleft()
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isBlock():
            _, x, y = iterm.getAvgXY()
            lines["pin"].append((start, (x, y)))
            macro_pins += 1
            continue
        if master.isSequential() and not master.getName().startswith("ICG"):
            registers += 1
            continue
        if inst.getName() in visited:
            continue
        visited.add(inst.getName())
        output = tree_output(iterm)
        kind = classify(inst) if output is not None else "other"
        point = center(inst)
        cells[kind].append((inst.getName(), point))
        lines[kind].append((start, point))
        if output is not None and output.getNet() is not None:
            queue.append((output.getNet(), point))

copies = sum(1 for name, _ in cells["gate"] if re.search(r"_copy_\d+$", name))
print(f"CLK_CORE tree of {odb_file} from {mux.getInst().getName()}")
for kind, _, label, *_ in CLASSES:
    print(f"  {label:20} {len(cells[kind]):6}")
print(f"  {'gate copies':20} {copies:6}")
print(f"  {'registers':20} {registers:6}")
print(f"  {'macro clock pins':20} {macro_pins:6}")
for name, _ in cells["other"][:20]:
    print(f"  other: {name}")
if len(cells["other"]) > 20:
    print(f"  other: {len(cells['other']) - 20} more")

# tree cells that the walk did not reach
named = {inst.getName() for inst in block.getInsts()
         if re.match(r"clock_core_|sram_branch_|sram_clock_", inst.getName())}
unreached = sorted(named - visited)
for name in unreached[:20]:
    print(f"  not on the tree: {name}")
if len(unreached) > 20:
    print(f"  not on the tree: {len(unreached) - 20} more")

missing = [kind for kind in REQUIRED if not cells[kind]]
if missing:
    fail("the walk from clock_core found no " + ", ".join(
        f"{STYLE[kind][0]} ({readable(pattern)})" for kind, pattern, *_ in CLASSES if kind in missing))
if unreached:
    fail(f"{len(unreached)} clock_core and SRAM clock cells are not on the tree from clock_core")

picture = kdb.Layout()
picture.dbu = 1.0 / block.getDbUnitsPerMicron()
top = picture.create_cell("clock_tree")
layers = []


def new_layer(fill, frame, pattern=0, width=1):
    layers.append((fill, frame, pattern, width))
    return top.shapes(picture.layer(len(layers), 0))


def microns(value):
    return round(value * block.getDbUnitsPerMicron())


def mark(shapes, point, size):
    half = microns(size) // 2
    shapes.insert(kdb.Box(point[0] - half, point[1] - half, point[0] + half, point[1] + half))


# die, placed cells without fill, and macros
die = block.getDieArea()
new_layer(0x000000, 0x808080, pattern=1).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
placed = new_layer(0x282828, 0x282828)
macros = new_layer(0x1f2d4d, 0x5b76b0)
for inst in block.getInsts():
    if inst.getMaster().getType() == "CORE_SPACER":
        continue
    box = inst.getBBox()
    target = macros if inst.getMaster().isBlock() else placed
    target.insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# Flight lines from the trunk down, each in the colour of its load. The thinner lines of a lower
# trunk level stay visible on the wider ones that they share a path with, and the SRAM taps go
# underneath, since their branch buffers sit at trunk and tap inputs.
line_order = ["sram_branch", "sram_clock", "pin", "root", "trunk_1", "trunk_2", "tap", "branch", "group", "gate",
              "free", "leaf", "skew", "other"]
for kind in line_order:
    _, colour, _, width = STYLE["sram_clock" if kind == "pin" else kind]
    shapes = new_layer(colour, colour, width=1 if kind == "pin" else width)
    for start, end in lines[kind]:
        shapes.insert(kdb.Edge(start[0], start[1], end[0], end[1]))

# marks from the leaves up, the smaller SRAM marks over the trunk buffers beside them
mark_layers = {}
for kind in ["skew", "leaf", "gate", "free", "group", "branch", "tap", "trunk_2", "trunk_1", "root", "mux",
             "sram_branch", "sram_clock", "other"]:
    _, colour, size, _ = STYLE[kind]
    mark_layers[kind] = new_layer(colour, colour)
    for _, point in cells[kind]:
        mark(mark_layers[kind], point, size)

# legend below the die
legend_text = new_layer(0xdddddd, 0xdddddd)
text_generator = kdb.TextGenerator.default_generator()


def text(string):
    return text_generator.text(string, picture.dbu, 3.6)


entries = [(mark_layers[kind], f"{STYLE[kind][0]} ({len(cells[kind])})") for kind in
           ["mux", "root", "trunk_1", "trunk_2", "tap", "branch", "group"]]
entries.append((mark_layers["gate"], f"clock gates ({len(cells['gate'])}, {copies} of them copies)"))
entries += [(mark_layers[kind], f"{STYLE[kind][0]} ({len(cells[kind])})") for kind in
            ["free", "leaf", "skew", "sram_branch"]]
entries.append((mark_layers["sram_clock"], f"SRAM clock buffers ({len(cells['sram_clock'])}, {macro_pins} pins)"))
entries.append((mark_layers["other"], f"other ({len(cells['other'])})"))
entries.append((macros, "macros"))
entries.append((placed, "placed cells"))
row = microns(5.0)
sample = microns(2.4)
gap = microns(4.0)
x = die.xMin()
y = die.yMin() - microns(3.0) - row
title = text(f"CLK_CORE clock tree of {os.path.basename(odb_file)} ({registers} registers),"
             " lines from each driver to its loads")
legend_text.insert(title.moved(x, y + microns(0.5)))
y -= row
for shapes, label in entries:
    region = text(label)
    if x + sample + gap // 2 + region.bbox().width() > die.xMax():
        x = die.xMin()
        y -= row
    mark(shapes, (x + sample // 2, y + microns(1.3)), 2.4)
    x += sample + gap // 2
    legend_text.insert(region.moved(x, y + microns(0.5)))
    x += region.bbox().width() + gap

view = klay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for number, (fill, frame, pattern, width) in enumerate(layers, start=1):
    props = klay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
unit = picture.dbu
frame = kdb.DBox(die.xMin() * unit - 2.0, y * unit - 2.0, die.xMax() * unit + 2.0, die.yMax() * unit + 2.0)
width = 2400
view.save_image_with_options(image, width, round(width * frame.height() / frame.width()), 0, 1, 0, frame, False)
print(f"wrote {image}")
