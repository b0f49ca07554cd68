#!/usr/bin/env python3
"""Hold the hand-off views to the block's ports, and print their port timing by corner."""
import argparse
import os
import re
import sys

failures = []


def check(name, passed, detail=""):
    print(("PASS " if passed else "FAIL ") + name + ("" if passed else f": {detail}"))
    if not passed:
        failures.append(name)


def listed(names, most=8):
    names = sorted(names)
    return ", ".join(names[:most]) + (f" and {len(names) - most} more" if len(names) > most else "")


def difference(ports, pins):
    parts = []
    if set(ports) - set(pins):
        parts.append("missing " + listed(set(ports) - set(pins)))
    if set(pins) - set(ports):
        parts.append("extra " + listed(set(pins) - set(ports)))
    return ", ".join(parts)


# NETLIST
def netlist_ports(path, top):
    """{bit name: direction} of the top module's ports, from its declarations."""
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                inside = words[1].split("(")[0] == top
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", line)
            if match:
                direction, left, right, names = match.groups()
                for name in names.replace(",", " ").split():
                    if left is None:
                        ports[name] = direction
                    else:
                        low, high = sorted((int(left), int(right)))
                        for bit in range(low, high + 1):
                            ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|reg|assign|endmodule|[A-Za-z_\\][\w$.\\\[\]]*\s+[\\A-Za-z_])", line) and ports:
                break
    if not ports:
        raise SystemExit(f"FAIL netlist: no ports of module {top} in {path}")
    return ports


# LEF
def lef_pins(path, top):
    """{pin: direction} of the macro's signal pins, and the names of its supply pins."""
    pins, supplies = {}, set()
    macro = pin = None
    direction = use = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != top:
                continue
            elif words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1].lower()
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words == ["END", pin]:
                if use in ("POWER", "GROUND"):
                    supplies.add(pin)
                else:
                    pins[pin] = direction
                pin = None
    return pins, supplies


# LIBERTY
def liberty_statements(path):
    """Groups, simple and complex attributes of a Liberty file, as (kind, name, argument, depth)."""
    with open(path) as lib:
        text = lib.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    depth = 0
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line:
            continue
        group = re.fullmatch(r"(\w+)\s*\((.*)\)\s*\{", line)
        simple = re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;?", line)
        complex_ = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;?", line)
        if group:
            yield "group", group.group(1), group.group(2).strip().strip('"'), depth
            depth += 1
        elif line == "}":
            depth -= 1
            yield "end", "", "", depth
        elif simple:
            yield "simple", simple.group(1), simple.group(2).strip('"'), depth
        elif complex_:
            yield "complex", complex_.group(1), complex_.group(2), depth
        else:
            raise SystemExit(f"FAIL liberty: unparsed line {number} of {path}: {line[:80]}")
    if depth != 0:
        raise SystemExit(f"FAIL liberty: unbalanced braces in {path}")


def liberty_cell(path):
    """Cell name, {pin: direction} and the arcs as dicts of related pin, type, early and time in ps."""
    cells, pins, arcs = [], {}, []
    stack = []
    bus_direction = pin = arc = table = None
    for kind, name, argument, depth in liberty_statements(path):
        if kind == "group":
            stack.append(name)
            if name == "cell":
                cells.append(argument)
            elif name == "bundle":
                raise SystemExit(f"FAIL liberty: bundle groups are not read ({path})")
            elif name == "bus" and "cell" in stack:
                bus_direction = None
            elif name == "pin" and "cell" in stack:
                pin = argument
                pins[pin] = bus_direction
            elif name == "timing" and pin:
                arc = {"pin": pin, "related": None, "type": "combinational", "early": False, "times": []}
                arcs.append(arc)
            elif arc and name in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                table = name
        elif kind == "end":
            closed = stack.pop()
            if closed == "timing":
                arc = None
            elif closed == "pin":
                pin = None
            elif closed in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                table = None
        elif kind == "complex" and table and name == "values":
            arc["times"].append(float(argument.strip('"').split(",")[0].strip('"')))
        elif kind == "simple" and name == "direction" and stack[-1:] == ["bus"]:
            bus_direction = argument
        elif kind == "simple" and name == "direction" and stack[-1:] == ["pin"]:
            pins[pin] = argument
        elif kind == "simple" and arc and name == "related_pin":
            arc["related"] = argument
        elif kind == "simple" and arc and name == "timing_type":
            arc["type"] = argument
        elif kind == "simple" and arc and name == "sdf_cond":
            arc["early"] = True
    if len(cells) != 1:
        raise SystemExit(f"FAIL liberty: {path} holds {len(cells)} cells, not one")
    return cells[0], pins, arcs


def interface(port):
    match = re.match(r"(dram|cas|ntc|s_axil|scan)_", port)
    return match.group(1) + "_*" if match else port.split("[")[0]


def figures(arcs):
    """{(interface, figure): worst time} for clocked outputs and input checks, at the tables' first entry."""
    worst = {}
    kinds = {"rising_edge": "clock to output", "setup_rising": "setup", "hold_rising": "hold",
             "min_clock_tree_path": "clock tree (early)", "max_clock_tree_path": "clock tree (late)"}
    for arc in arcs:
        if arc["type"] not in kinds or not arc["times"]:
            continue
        figure = kinds[arc["type"]]
        if figure == "clock to output":
            figure += " (early)" if arc["early"] else " (late)"
        key = (arc["related"] or arc["pin"], interface(arc["pin"]), figure)
        value = max(arc["times"]) if "early" not in figure else min(arc["times"])
        if key not in worst or (value > worst[key] if "early" not in figure else value < worst[key]):
            worst[key] = value
    return worst


def late_outputs(arcs):
    found = {}
    for arc in arcs:
        if arc["type"] == "rising_edge" and not arc["early"] and arc["times"]:
            key = (arc["related"], arc["pin"])
            found[key] = max(found.get(key, 0.0), max(arc["times"]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="tunja_sc")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow", required=True, help="Liberty of the slow corner")
    parser.add_argument("--fast", required=True, help="Liberty of the fast corner")
    parser.add_argument("--files", nargs="+", default=[], help="every view, each to be present and not empty")
    options = parser.parse_args()

    # FILES
    for path in options.files:
        check(f"file/{os.path.basename(path)}", os.path.isfile(path) and os.path.getsize(path) > 0,
              "missing" if not os.path.isfile(path) else "empty")
    for path in (options.netlist, options.lef, options.slow, options.fast):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise SystemExit(f"FAIL {path}: missing or empty, so its pins can't be checked")

    ports = netlist_ports(options.netlist, options.top)
    print(f"top ports: {len(ports)} bits")

    # ABSTRACT
    pins, supplies = lef_pins(options.lef, options.top)
    check("lef/pins", set(pins) == set(ports), difference(ports, pins))
    wrong = [pin for pin in pins if pin in ports and pins[pin] != ports[pin]]
    check("lef/directions", not wrong, listed(wrong))
    check("lef/supplies", supplies == {"VDD", "VSS"}, f"supply pins {listed(supplies)}")

    # TIMING MODELS
    models = {}
    for corner, path in (("slow", options.slow), ("fast", options.fast)):
        cell, lib_pins, arcs = liberty_cell(path)
        models[corner] = arcs
        check(f"lib/{corner}/cell", cell == options.top, f"cell {cell}")
        check(f"lib/{corner}/pins", set(lib_pins) == set(ports), difference(ports, lib_pins))
        wrong = [pin for pin in lib_pins if pin in ports and lib_pins[pin] != ports[pin]]
        check(f"lib/{corner}/directions", not wrong, listed(wrong))
        timed = {arc["pin"] for arc in arcs if arc["related"]}
        untimed = [pin for pin, way in ports.items() if way == "output" and pin not in timed]
        check(f"lib/{corner}/outputs_timed", not untimed, f"no arc to {listed(untimed)}")

    # Every clock-to-output at the fast corner must be shorter than at the slow one. An
    # equal or longer one means the fast view was timed with the slow corner's clock.
    slow, fast = late_outputs(models["slow"]), late_outputs(models["fast"])
    common = sorted(set(slow) & set(fast))
    slower = [pin for related, pin in common if fast[(related, pin)] >= slow[(related, pin)]]
    check("lib/fast_before_slow", common and not slower,
          f"fast clock to output not below slow at {listed(slower)}" if common else "no clock-to-output arc")
    if common:
        ratios = [fast[key] / slow[key] for key in common]
        print(f"fast/slow clock to output: {min(ratios):.2f} to {max(ratios):.2f} over {len(common)} arcs")

    # PORT TIMING
    # At the tables' first entry: no input slew and the least load.
    table = {corner: figures(arcs) for corner, arcs in models.items()}
    print(f"{'clock':8} {'ports':14} {'figure':24} {'slow ps':>9} {'fast ps':>9}")
    for key in sorted(set(table["slow"]) | set(table["fast"])):
        values = [f"{table[corner][key]:9.1f}" if key in table[corner] else f"{'-':>9}" for corner in ("slow", "fast")]
        print(f"{key[0]:8} {key[1]:14} {key[2]:24} {values[0]} {values[1]}")

    print(f"{len(failures)} views check(s) failed" if failures else "every view checked")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
