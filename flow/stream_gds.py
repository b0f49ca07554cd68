#!/usr/bin/env python3
"""Stream the final DEF to GDS with the cells' own layouts, by the platform's layer map."""
import argparse
import os

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACRO_LEFS = ["fakeram7_2048x39.lef", "fakeram_256x64.lef", "fakeram7_64x256.lef"]
CELL_GDS = [f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LAYOUT FROM THE DEF
    # LEF paths are given whole: the technology file's own count from the DEF's folder,
    # and a DEF read from elsewhere would lose its vias.
    tech = db.Technology()
    tech.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(PLATFORM, "lef", name) for name in [TECH_LEF] + CELL_LEFS + MACRO_LEFS]
    lefdef.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # Each standard cell's abstract is replaced by its drawn layout. The SRAMs have no
    # layout in the kit, so they stay black boxes with their outline alone: their LEF
    # puts each signal pin 24 nm from a supply bar, which is no layout to be checked.
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for name in CELL_GDS:
        library = db.Layout()
        library.read(os.path.join(PLATFORM, "gds", name))
        drawn |= {cell.name for cell in library.each_cell()}
        layout.read(os.path.join(PLATFORM, "gds", name), merge)

    # The DEF's vias come in as cells of their own, named VIA_*.
    macros = {name[:-len(".lef")] for name in MACRO_LEFS}
    black_boxes = sorted((placed - drawn) & macros)
    unknown = sorted(name for name in placed - drawn - macros if not name.startswith("VIA_"))
    if unknown:
        raise SystemExit(f"no layout for {len(unknown)} cells, such as {unknown[:5]}")
    outline = layout.find_layer(235, 0)
    for name in black_boxes:
        cell = layout.cell(name)
        for index in layout.layer_indexes():
            if index != outline:
                cell.shapes(index).clear()

    # Top cells of the libraries that the design does not place are dropped.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(args.out)
    print(f"wrote {args.out}: {len(placed)} masters, black boxes {', '.join(black_boxes)}")


if __name__ == "__main__":
    main()
