import argparse
import glob
import re

import klayout.db as db
import klayout.lay as lay

# COLOURS
RELEASED = 0xd0d0d0
NEW_REGISTER = 0xd62728
NEW_GATE = 0xff7f0e
NEW_CLOCK = 0x1f77b4
NEW_OTHER = 0x2ca02c
REMOVED = 0x000000
MACRO_FILL = 0xeeeeee
INK = 0x000000

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the released layout")
parser.add_argument("--final", required=True, help="DEF of the ECO layout")
parser.add_argument("--lef-dir", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1800)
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

# COMPONENTS
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    cells = {}
    die = None
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = placed.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    if master.startswith(("FILLER", "TAPCELL")):
                        continue
                    cells[name] = (master, int(x), int(y), orient)
    if die is None or not cells:
        raise SystemExit(f"FAIL picture: no die or no placed cells in {path}")
    return cells, die


start, die = read_def(args.start)
final, _ = read_def(args.final)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
kinds = ["released", "register", "gate", "clock", "other", "removed", "macro", "outline", "text"]
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}


def cell_box(master, x, y, orient):
    if master not in sizes:
        raise SystemExit(f"FAIL picture: no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * 1000), y + round(height * 1000))


counts = {kind: 0 for kind in kinds}
for name, (master, x, y, orient) in final.items():
    box = cell_box(master, x, y, orient)
    if master.startswith("fakeram"):
        top.shapes(layers["macro"]).insert(box)
        top.shapes(layers["outline"]).insert(box)
        continue
    if name in start:
        kind = "released"
    elif master.startswith("SDFH"):
        kind = "register"
    elif master.startswith("ICG"):
        kind = "gate"
    elif name.startswith("clkbuf") or name.startswith("clkload"):
        kind = "clock"
    else:
        kind = "other"
    counts[kind] += 1
    if kind != "released":
        # New cells are a few sites wide, so each is drawn enlarged around its place.
        box = box.enlarged(1200, 1200)
    top.shapes(layers[kind]).insert(box)
for name, (master, x, y, orient) in start.items():
    if name not in final:
        counts["removed"] += 1
        top.shapes(layers["removed"]).insert(cell_box(master, x, y, orient).enlarged(1200, 1200))

die_box = db.Box(*die)
top.shapes(layers["outline"]).insert(die_box)


def add_text(line, x, y, height):
    text = db.Text(line, db.Trans(db.Trans.R0, x, y))
    text.size = round(height * 1000)
    text.halign = db.HAlign.HAlignLeft
    text.valign = db.VAlign.VAlignTop
    top.shapes(layers["text"]).insert(text)


# LEGEND
legend_x = die_box.right + 12000
row_y = die_box.top - 4000
swatch = 7000
add_text("ECO of release 1.1", legend_x, row_y, 6.0)
row_y -= 16000
entries = [
    ("released", RELEASED, "cells of release 1.0, in place"),
    ("register", NEW_REGISTER, "new scan flops"),
    ("gate", NEW_GATE, "new clock gates"),
    ("clock", NEW_CLOCK, "new clock buffers"),
    ("other", NEW_OTHER, "new logic, taps and repair buffers"),
    ("removed", REMOVED, "cells of 1.0 taken out"),
]
for kind, colour, description in entries:
    top.shapes(layers[kind]).insert(db.Box(legend_x, row_y - swatch, legend_x + swatch, row_y))
    add_text(kind, legend_x + swatch + 3000, row_y + 500, 4.2)
    add_text(f"{description}, {counts[kind]}", legend_x + swatch + 3000, row_y - 5600, 3.0)
    row_y -= 16000
add_text("New and removed cells are drawn", legend_x, row_y, 3.0)
add_text("enlarged by 1.2 um on each side.", legend_x, row_y - 4800, 3.0)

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


def show(kind, fill, frame, dither, width=0):
    info = layout.get_info(layers[kind])
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


show("released", RELEASED, RELEASED, 0)
show("macro", MACRO_FILL, MACRO_FILL, 0)
for kind, colour, _ in entries[1:]:
    show(kind, colour, colour, 0)
show("outline", INK, INK, 1, 2)
show("text", INK, INK, 0)
view.max_hier()

world = db.Box(die_box.left - 4000, die_box.bottom - 4000, die_box.right + 118000, die_box.top + 4000)
height = round(args.width * world.height() / world.width())
view.save_image_with_options(args.out, args.width, height, 0, 2, 0, world.to_dtype(layout.dbu), False)
for kind in kinds[:6]:
    print(f"{kind:10s} {counts[kind]:7d}")
print(f"eco picture: {args.out}")
