#!/usr/bin/env python3
"""SLVT share and hold-buffer area of the final layout's standard cells."""
import argparse
import glob
import os
import re
import sys

# TARGETS
MOST_SLVT_SHARE = 0.28
MOST_HOLD_AREA_SHARE = 0.10

# Hold repair names its buffers hold<N>.
HOLD_BUFFER = re.compile(r"hold\d+$")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def lef_areas():
    areas = {}
    for path in glob.glob(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                areas[name] = float(words[1]) * float(words[3])
    return areas


def components(path):
    """(instance, master) of every component of a DEF."""
    inside = False
    text = ""
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            text += line
            while ";" in text:
                statement, text = text.split(";", 1)
                words = statement.split()
                if words[:1] == ["-"] and len(words) >= 3:
                    yield words[1], words[2]
    if not inside:
        raise SystemExit(f"FAIL cells: {path} has no COMPONENTS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    areas = lef_areas()

    counts = {"SL": 0, "L": 0, "R": 0}
    cell_area = hold_area = 0.0
    holds = 0
    for instance, master in components(args.def_file):
        if NOT_LOGIC.match(master):
            continue
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not flavour:
            continue
        if master not in areas:
            raise SystemExit(f"FAIL cells: no LEF size for {master}")
        counts[flavour.group(1)] += 1
        cell_area += areas[master]
        if HOLD_BUFFER.match(instance):
            holds += 1
            hold_area += areas[master]
    total = sum(counts.values())
    if not total:
        raise SystemExit("FAIL cells: no standard cells")

    failed = 0
    share = counts["SL"] / total
    passed = share <= MOST_SLVT_SHARE
    failed += not passed
    print(("PASS" if passed else "FAIL") + f" slvt_share: {100 * share:.1f}% of {total} cells "
          f"(SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}), limit {100 * MOST_SLVT_SHARE:.0f}%")
    share = hold_area / cell_area
    passed = share <= MOST_HOLD_AREA_SHARE
    failed += not passed
    print(("PASS" if passed else "FAIL") + f" hold_buffer_area: {hold_area:.1f} of {cell_area:.1f} um2 "
          f"({100 * share:.1f}%, {holds} buffers), limit {100 * MOST_HOLD_AREA_SHARE:.0f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
