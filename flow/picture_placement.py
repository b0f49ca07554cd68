import argparse
import collections
import glob
import re

import klayout.db as db
import klayout.lay as lay

# UNITS AND COLOURS
# Top-level instances of the design, in legend order
UNITS = [
    ("u_pack_hot", 0xe6194b, "hot stream packer"),
    ("u_pack_cold", 0x4363d8, "cold stream packer"),
    ("u_extr", 0x3cb44b, "line extractor"),
    ("u_live", 0xf58231, "liveness unit"),
    ("u_rank", 0x911eb4, "ranker"),
    ("u_swap", 0x17becf, "swap tracker"),
    ("u_dram", 0xf032e6, "DRAM port"),
    ("u_regs", 0x9a6324, "register file"),
    ("u_clocks", 0x000075, "clock divider and gates"),
]
CLOCK_TREE = ("clock tree", 0x555555, "buffers of the clock tree")
UNASSIGNED = ("other", 0xbbbbbb, "not linked to a unit")
MACRO_FILL = 0xe8e8e8
INK = 0x000000

# Nets wider than this (resets, scan enable) and clock nets would join every unit
MAX_VOTING_PINS = 40

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef-dir", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=2000)
args = parser.parse_args()

# CELL SIZES
sizes = {}
for path in glob.glob(f"{args.lef_dir}/*.lef"):
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# DEF
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
cells = {}  # name -> (master, x, y, orient)
nets = []  # (name, use, [instances])
die = None
section = None
net = None
with open(args.def_file) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            die = [int(words[i]) for i in (2, 3, 6, 7)]
            continue
        if words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED"):
                    cells[name] = (master, int(words[index + 2]), int(words[index + 3]), words[index + 5])
                    break
        elif section == "NETS":
            if words[0] == "-":
                net = [words[1], "SIGNAL", [], True]
                nets.append(net)
            if net is None:
                continue
            if "USE" in words:
                net[1] = words[words.index("USE") + 1]
            if not net[3] or words[0] == "+":
                net[3] = False
                continue
            if "+" in words or ";" in words:
                net[3] = False
            for instance, pin in connection.findall(line.split(" + ")[0]):
                if instance != "PIN":
                    net[2].append(instance)

# UNIT OF EACH CELL
# Synthesis keeps the unit path in the names of registers, macros and clock gates. The
# logic between them is flat, so each unnamed cell takes the unit that most of its
# neighbours hold, spreading out from the named cells one step a round.
UNIT_NAMES = {entry[0] for entry in UNITS}


def unit_of_name(name):
    head = name.lstrip("\\").split(".")[0]
    return head if head in UNIT_NAMES else None


unit = {}
for name in cells:
    if name.startswith("clkbuf"):
        unit[name] = CLOCK_TREE[0]
    else:
        named = unit_of_name(name)
        if named:
            unit[name] = named

neighbours = collections.defaultdict(list)
for name, use, members, _ in nets:
    if use == "CLOCK" or len(members) > MAX_VOTING_PINS:
        continue
    for member in members:
        neighbours[member].extend(other for other in members if other != member)

open_cells = [name for name in cells if name not in unit and name in neighbours]
while open_cells:
    chosen = {}
    for name in open_cells:
        votes = collections.Counter(unit[other] for other in neighbours[name] if unit.get(other) not in (None, CLOCK_TREE[0]))
        if votes:
            chosen[name] = votes.most_common(1)[0][0]
    if not chosen:
        break
    unit.update(chosen)
    open_cells = [name for name in open_cells if name not in chosen]

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
for index, entry in enumerate(UNITS + [CLOCK_TREE, UNASSIGNED]):
    layers[entry[0]] = layout.layer(index + 1, 0)
macro_layer = layout.layer(20, 0)
text_layer = layout.layer(21, 0)
outline_layer = layout.layer(22, 0)


def cell_box(master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * 1000), y + round(height * 1000))


# Width of a character of the view's font, in text heights
CHARACTER_WIDTH = 0.9


def add_text(line, x, y, height, rotation=db.Trans.R0, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignTop):
    text = db.Text(line, db.Trans(rotation, x, y))
    text.size = round(height * 1000)
    text.halign = halign
    text.valign = valign
    top.shapes(text_layer).insert(text)


def add_label(lines, box, max_height):
    # Lines stacked and scaled to fit the box; vertical text reads bottom to top
    vertical = box.height() > box.width()
    along = (box.height() if vertical else box.width()) / 1000
    across = (box.width() if vertical else box.height()) / 1000
    longest = max(len(line) for line in lines)
    height = min(0.85 * along / (longest * CHARACTER_WIDTH), 0.7 * across / (len(lines) * 1.4), max_height)
    pitch = round(height * 1400)
    for row, line in enumerate(lines):
        offset = round((len(lines) - 1) / 2 * pitch - row * pitch)
        if vertical:
            x, y, rotation = box.center().x - offset, box.center().y, db.Trans.R90
        else:
            x, y, rotation = box.center().x, box.center().y + offset, db.Trans.R0
        add_text(line, x, y, height, rotation, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)


counts = collections.Counter()
for name, (master, x, y, orient) in cells.items():
    box = cell_box(master, x, y, orient)
    if master.startswith("fakeram"):
        top.shapes(macro_layer).insert(box)
        top.shapes(outline_layer).insert(box)
        path = name.lstrip("\\").split(".")
        lines = [part for part in path if part not in ("u_macro", "u_writer")]
        add_label([lines[0], ".".join(lines[1:])], box, 4.0)
        continue
    if master.startswith(("TAPCELL", "FILLER")) or name.startswith(("PHY_EDGE", "TAP_")):
        continue
    owner = unit.get(name, UNASSIGNED[0])
    counts[owner] += 1
    top.shapes(layers[owner]).insert(box)

die_box = db.Box(die[0], die[1], die[2], die[3])
top.shapes(outline_layer).insert(die_box)

# LEGEND
legend_x = die_box.right + 12000
row_y = die_box.top - 4000
swatch = 7000
add_text("Placement by unit", legend_x, row_y, 6.0)
row_y -= 16000
for name, colour, description in UNITS + [CLOCK_TREE, UNASSIGNED]:
    top.shapes(layers[name]).insert(db.Box(legend_x, row_y - swatch, legend_x + swatch, row_y))
    add_text(name, legend_x + swatch + 3000, row_y + 500, 4.2)
    add_text(f"{description}, {counts[name]} cells", legend_x + swatch + 3000, row_y - 5600, 3.0)
    row_y -= 16000
top.shapes(macro_layer).insert(db.Box(legend_x, row_y - swatch, legend_x + swatch, row_y))
top.shapes(outline_layer).insert(db.Box(legend_x, row_y - swatch, legend_x + swatch, row_y))
add_text("SRAM macro", legend_x + swatch + 3000, row_y + 500, 4.2)
add_text("named by its instance", legend_x + swatch + 3000, row_y - 5600, 3.0)
row_y -= 20000
notes = [
    "Registers, macros and clock gates carry",
    "their unit in their names. Other logic",
    "takes the unit of most cells it drives",
    "or is driven by. Fill and tap cells are",
    "not drawn.",
]
for line in notes:
    add_text(line, legend_x, row_y, 3.0)
    row_y -= 4800

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()


def show(layer_index, fill, frame, dither, width=0):
    info = layout.get_info(layer_index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for name, colour, _ in UNITS + [CLOCK_TREE, UNASSIGNED]:
    show(layers[name], colour, colour, 0)
show(macro_layer, MACRO_FILL, MACRO_FILL, 0)
show(outline_layer, INK, INK, 1, 2)
show(text_layer, INK, INK, 0)
view.max_hier()

world = db.Box(die_box.left - 4000, die_box.bottom - 4000, die_box.right + 118000, die_box.top + 4000)
height = round(args.width * world.height() / world.width())
view.save_image_with_options(args.out, args.width, height, 0, 2, 0, world.to_dtype(layout.dbu), False)

for name, _, _ in UNITS + [CLOCK_TREE, UNASSIGNED]:
    print(f"{name:12s} {counts[name]:7d} cells")
print(f"placement picture: {args.out}")
