#!/usr/bin/env python3
"""Writes the netlist change of the ECO as Tcl lists for the placement stage."""
import argparse
import fnmatch
import json
import sys

# Taps that get a buffer of their own beside the register, so that the compare nets of the
# notice path gain one load each.
BUFFERED_TAPS = ["u_live.n1_loc*", "u_live.n1_slot*"]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def tcl_word(text):
    if any(c in text for c in " \t\n;\"{}"):
        sys.exit(f"FAIL change: name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True, help="change.json of the netlist comparison")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    change = json.load(open(args.change))
    cells = []
    connect = []
    seen = {}
    # Registers and clock gates stand in the list of new cells and again in lists of their own.
    for cell in change["new_cells"] + change["new_registers"] + change["new_clock_gates"]:
        name = plain(cell["name"])
        if name in seen:
            if seen[name] != (cell["master"], cell["pins"]):
                sys.exit(f"FAIL change: {name} stands twice with different masters or pins")
            continue
        seen[name] = (cell["master"], cell["pins"])
        cells.append((name, cell["master"]))
        for pin, net in sorted(cell["pins"].items()):
            connect.append((name, pin, plain(net)))
    for item in change["reconnections"]:
        connect.append((plain(item["instance"]), item["pin"], plain(item["new_net"])))
    removed = [plain(cell["name"]) for cell in change["removed_cells"]]

    buffered = []
    for tap in change["tapped_nets"]:
        register = plain(tap.get("register") or "")
        if any(fnmatch.fnmatchcase(register, pattern) for pattern in BUFFERED_TAPS):
            buffered.append(plain(tap["net"]))
    if not buffered:
        sys.exit("FAIL change: no tap of the notice path's n1 registers")

    with open(args.out, "w") as out:
        out.write("# Written by eco/change_tcl.py from the netlist comparison; do not edit.\n")
        out.write("set eco_nets {\n" + "".join(f"  {tcl_word(plain(net))}\n" for net in change["new_nets"]) + "}\n")
        out.write("set eco_cells {\n" + "".join(f"  {{{tcl_word(n)} {m}}}\n" for n, m in cells) + "}\n")
        out.write("set eco_connect {\n" + "".join(f"  {{{tcl_word(n)} {tcl_word(p)} {tcl_word(net)}}}\n" for n, p, net in connect) + "}\n")
        out.write("set eco_removed {\n" + "".join(f"  {tcl_word(n)}\n" for n in removed) + "}\n")
        out.write("set eco_buffered_taps {\n" + "".join(f"  {tcl_word(n)}\n" for n in buffered) + "}\n")
    print(f"change: {len(cells)} cells, {len(connect)} pins, {len(removed)} removed, {len(buffered)} buffered taps")


if __name__ == "__main__":
    main()
