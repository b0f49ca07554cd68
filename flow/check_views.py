#!/usr/bin/env python3
"""Hold the hand-off views to the block's ports, and print their port timing by corner."""
import argparse
import csv
import json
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
def lef_macro(path, top):
    """Size, {pin: direction}, {pin: [(layer, rect)]}, supply pin names and {layer: [rect]} obstructions."""
    size = None
    pins, shapes, supplies, obstructions = {}, {}, set(), {}
    macro = pin = layer = None
    direction = use = None
    inside_obstruction = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != top:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, direction, use, layer = words[1], None, "SIGNAL", None
                shapes[pin] = []
            elif pin and words[0] == "DIRECTION":
                direction = words[1].lower()
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                shapes[pin].append((layer, tuple(float(word) for word in words[1:5])))
            elif pin and words == ["END", pin]:
                if use in ("POWER", "GROUND"):
                    supplies.add(pin)
                else:
                    pins[pin] = direction
                pin = None
            elif words[0] == "OBS":
                inside_obstruction = True
            elif inside_obstruction and words[0] == "LAYER":
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif inside_obstruction and words[0] == "RECT":
                obstructions[layer].append(tuple(float(word) for word in words[1:5]))
            elif inside_obstruction and words == ["END"]:
                inside_obstruction = False
            elif words == ["END", top]:
                macro = None
    if size is None:
        raise SystemExit(f"FAIL lef: no macro {top} with a SIZE in {path}")
    return size, pins, shapes, supplies, obstructions


def pin_layers(settings):
    """The pin layers of each edge, from the flow's settings."""
    found = {}
    for line in open(settings):
        match = re.match(r"\s*set\s+(south_pin_layer|north_pin_layer|west_pin_layers|east_pin_layers|clock_pin_layer)\s+\{?([^}]*)\}?\s*$", line)
        if match:
            found[match.group(1)] = match.group(2).split()
    missing = {"south_pin_layer", "north_pin_layer", "west_pin_layers", "east_pin_layers", "clock_pin_layer"} - set(found)
    if missing:
        raise SystemExit(f"FAIL settings: no {', '.join(sorted(missing))} in {settings}")
    return found


# Pin edges of the specification's floorplan
EDGES = [
    (r"dram_", "south", "south_pin_layer"),
    (r"(cas|ntc)_", "west", "west_pin_layers"),
    (r"scan_", "east", "east_pin_layers"),
    (r"clk$", "north", "clock_pin_layer"),
    (r"(s_axil_|irq$|clk_axi_phase$|rst_n$)", "north", "north_pin_layer"),
]
OBSTRUCTED = [f"M{index}" for index in range(1, 9)]
SUPPLY_LAYER = "M9"


def on_edge(rect, edge, size):
    x0, y0, x1, y1 = rect
    width, height = size
    near = 1e-3
    return {"south": abs(y0) < near, "north": abs(y1 - height) < near,
            "west": abs(x0) < near, "east": abs(x1 - width) < near}[edge]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_abstract(path, top, ports, settings):
    size, pins, shapes, supplies, obstructions = lef_macro(path, top)
    check("lef/pins", set(pins) == set(ports), difference(ports, pins))
    wrong = [pin for pin in pins if pin in ports and pins[pin] != ports[pin]]
    check("lef/directions", not wrong, listed(wrong))
    check("lef/supplies", supplies == {"VDD", "VSS"}, f"supply pins {listed(supplies)}")

    # Pins on their edges and layers
    layers = pin_layers(settings)
    astray = []
    for pin in pins:
        rule = next(((edge, layers[key]) for pattern, edge, key in EDGES if re.match(pattern, pin)), None)
        if rule is None:
            astray.append(f"{pin} (no edge for it)")
            continue
        edge, allowed = rule
        if not shapes[pin]:
            astray.append(f"{pin} (no shape)")
        for layer, rect in shapes[pin]:
            if layer not in allowed or not on_edge(rect, edge, size):
                astray.append(f"{pin} ({layer} at {rect[0]:g} {rect[1]:g}, not {'/'.join(allowed)} on the {edge} edge)")
                break
    check("lef/edges", not astray, listed(astray, 4))

    # Routing obstructions over the whole block
    whole = (0.0, 0.0) + size
    open_layers = [layer for layer in OBSTRUCTED
                   if not any(all(abs(a - b) < 1e-3 for a, b in zip(rect, whole)) for rect in obstructions.get(layer, []))]
    check("lef/obstructions", not open_layers, f"{', '.join(open_layers)} not obstructed over the whole block")

    # The supply pins stand on the top layer, clear of obstructions there
    blocked = []
    for pin in sorted(supplies):
        if not shapes[pin]:
            blocked.append(f"{pin} has no shape")
        for layer, rect in shapes[pin]:
            if layer != SUPPLY_LAYER:
                blocked.append(f"{pin} on {layer}")
                break
            if any(overlaps(rect, other) for other in obstructions.get(layer, [])):
                blocked.append(f"{pin} under the {layer} obstruction")
                break
    check("lef/supply_access", not blocked, listed(blocked))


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
    """Cell name, {pin: direction}, the arcs as dicts of related pin, type, early and time in ps,
    and the library's nominal conditions."""
    cells, pins, arcs, conditions = [], {}, [], {}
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
        elif kind == "simple" and stack == ["library"] and name in ("nom_voltage", "nom_temperature"):
            conditions[name] = float(argument)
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
    return cells[0], pins, arcs, conditions


# Nominal conditions of the kit's corners
CONDITIONS = {"slow": {"nom_voltage": 0.63, "nom_temperature": 100.0},
              "typical": {"nom_voltage": 0.70, "nom_temperature": 25.0},
              "fast": {"nom_voltage": 0.77, "nom_temperature": 0.0}}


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


# CONSTRAINTS
def check_standalone(path):
    """A mode's SDC must run alone: no outside script, and every port budget a number against a clock."""
    name = os.path.basename(path)
    outside, budgets, unclocked = [], 0, []
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    for number, line in enumerate(text.split("\n"), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("source", "proc", "package") or re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", line):
            outside.append(f"line {number}: {line.strip()[:60]}")
        if words[0] in ("set_input_delay", "set_output_delay"):
            budgets += 1
            if "-clock" not in words or not any(re.fullmatch(r"-?\d+(\.\d+)?", word) for word in words):
                unclocked.append(f"line {number}")
    check(f"sdc/{name}/standalone", not outside, listed(outside, 2))
    check(f"sdc/{name}/budgets", budgets and not unclocked,
          f"{listed(unclocked, 4)} without a clock or a number" if budgets else "no port budget")


def read_timing(path):
    rows = {}
    with open(path) as table:
        for row in csv.reader(table):
            if len(row) != 3:
                raise SystemExit(f"FAIL timing: unparsed row in {path}: {','.join(row)[:60]}")
            rows[row[0]] = row[1:]
    if rows.pop("port", None) is None or "worst" not in rows:
        raise SystemExit(f"FAIL timing: {path} is no table of port slacks")
    return rows


def check_same_timing(paths, most_ps=0.01):
    """Each run on the block's SDC against the same run on the written one."""
    runs = {}
    for path in paths:
        match = re.fullmatch(r"(.+)_(project|view)\.csv", os.path.basename(path))
        if not match:
            raise SystemExit(f"FAIL timing: {path} is named neither RUN_project.csv nor RUN_view.csv")
        runs.setdefault(match.group(1), {})[match.group(2)] = path
    for run, pair in sorted(runs.items()):
        name = "timing/" + run.replace("_", "/", 1)
        if set(pair) != {"project", "view"}:
            check(name, False, f"no {'view' if 'project' in pair else 'project'} table")
            continue
        project, view = read_timing(pair["project"]), read_timing(pair["view"])
        apart, widest = [], 0.0
        for key in sorted(set(project) | set(view)):
            if key not in project or key not in view:
                apart.append(f"{key} timed in one table only")
                continue
            for side, first, second in zip(("setup", "hold"), project[key], view[key]):
                try:
                    gap = abs(float(first) - float(second))
                except ValueError:
                    gap = 0.0 if first == second else float("inf")
                widest = max(widest, gap)
                if gap > most_ps:
                    apart.append(f"{key} {side} {first} against {second}")
        check(name, not apart, f"{len(apart)} apart, such as {listed(apart, 3)}")
        if not apart:
            print(f"  {len(project) - 2} port rows, worst and total slack agree within {widest:.4f} ps")


# SCAN
SCAN_INSTANCE = re.compile(r"^\s*(SDF[HL]x\d+_ASAP7_75t_(?:R|L|SL))\s+(\S+)\s*\(")
SRAM_INSTANCE = re.compile(r"^\s*(fakeram\w+)\s+(\S+)\s*\(")
MODES = {"shift": {"scan_mode": 1, "scan_en": 1}, "capture": {"scan_mode": 1, "scan_en": 0},
         "functional": {"scan_mode": 0}}


def netlist_instances(path):
    """Names of the scan flops and the SRAMs of a flat netlist."""
    flops, srams = set(), set()
    with open(path) as netlist:
        for line in netlist:
            match = SCAN_INSTANCE.match(line)
            if match:
                flops.add(match.group(2).lstrip("\\"))
                continue
            match = SRAM_INSTANCE.match(line)
            if match:
                srams.add(match.group(2).lstrip("\\"))
    return flops, srams


def check_scan(path, ports, flops, chains):
    with open(path) as description:
        scan = json.load(description)
    listed_chains = scan.get("chains", [])
    wrong = []
    if len(listed_chains) != chains:
        wrong.append(f"{len(listed_chains)} chains, not {chains}")
    for index, chain in enumerate(listed_chains):
        for key, way in (("scan_in", "input"), ("scan_out", "output")):
            if chain.get(key) != f"{key}[{index}]" or ports.get(chain.get(key)) != way:
                wrong.append(f"chain {index} {key} {chain.get(key)}")
    check("scan/chains", not wrong, listed(wrong, 4))

    wrong = [f"chain {index}" for index, chain in enumerate(listed_chains)
             if not chain.get("flops") or chain.get("length") != len(chain["flops"])]
    check("scan/lengths", not wrong, f"length not the count of flops at {listed(wrong, 4)}")

    seen, twice = set(), []
    for chain in listed_chains:
        for flop in chain.get("flops", []):
            if flop in seen:
                twice.append(flop)
            seen.add(flop)
    problems = []
    if twice:
        problems.append(f"{len(twice)} listed twice, such as {twice[0]}")
    if seen - flops:
        problems.append(f"{len(seen - flops)} no scan flop of the netlist, such as {sorted(seen - flops)[0]}")
    if flops - seen:
        problems.append(f"{len(flops - seen)} scan flops in no chain, such as {sorted(flops - seen)[0]}")
    check("scan/flops", not problems, "; ".join(problems))

    modes = scan.get("modes", {})
    wrong = [f"{mode} {port}={modes.get(mode, {}).get(port)}" for mode, values in MODES.items()
             for port, value in values.items() if modes.get(mode, {}).get(port) != value]
    check("scan/modes", not wrong, listed(wrong))
    if listed_chains:
        lengths = [len(chain.get("flops", [])) for chain in listed_chains]
        print(f"  {len(listed_chains)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain")


# SRAM CLOCK INSERTION
TABLE_RUNS = {(mode, corner) for mode in ("func", "shift") for corner in ("SS", "TT", "FF")}


def check_macro_table(path, srams):
    with open(path) as table:
        rows = list(csv.DictReader(table))
    runs = {}
    bad = []
    for row in rows:
        try:
            float(row["insertion_ps"])
        except (KeyError, TypeError, ValueError):
            bad.append(row.get("pin"))
            continue
        runs.setdefault(row["pin"], set()).add((row["mode"], row["corner"]))
    expected = {f"{sram}/clk" for sram in srams}
    check("macro_table/pins", expected and set(runs) == expected,
          difference(expected, runs) if expected else "no SRAM in the netlist")
    short = [pin for pin, found in runs.items() if found != TABLE_RUNS]
    short += [f"{pin} (no figure)" for pin in bad]
    check("macro_table/complete", rows and not short,
          f"not every mode and corner at {listed(short, 4)}" if rows else "no rows")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="tunja_sc")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl", help="the flow's settings, for the pin layers")
    parser.add_argument("--slow", help="Liberty of the slow corner")
    parser.add_argument("--typical", help="Liberty of the typical corner")
    parser.add_argument("--fast", help="Liberty of the fast corner")
    parser.add_argument("--sdc", nargs="*", default=[], help="the SDC of each mode and corner")
    parser.add_argument("--timing", nargs="*", default=[], help="port slacks, RUN_project.csv and RUN_view.csv")
    parser.add_argument("--scan", help="scan description")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--macro-table", help="SRAM clock insertion table")
    parser.add_argument("--files", nargs="+", default=[], help="every view, each to be present and not empty")
    options = parser.parse_args()

    # FILES
    for path in options.files:
        check(f"file/{os.path.basename(path)}", os.path.isfile(path) and os.path.getsize(path) > 0,
              "missing" if not os.path.isfile(path) else "empty")
    corners = [(corner, path) for corner, path in
               (("slow", options.slow), ("typical", options.typical), ("fast", options.fast)) if path]
    named = [options.netlist, options.lef] + [path for _, path in corners] + options.sdc + options.timing
    named += [path for path in (options.scan, options.macro_table) if path]
    for path in named:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise SystemExit(f"FAIL {path}: missing or empty, so it can't be checked")

    ports = netlist_ports(options.netlist, options.top)
    print(f"top ports: {len(ports)} bits")

    # ABSTRACT
    check_abstract(options.lef, options.top, ports, options.settings)

    # TIMING MODELS
    models = {}
    for corner, path in corners:
        cell, lib_pins, arcs, conditions = liberty_cell(path)
        models[corner] = arcs
        check(f"lib/{corner}/cell", cell == options.top, f"cell {cell}")
        check(f"lib/{corner}/pins", set(lib_pins) == set(ports), difference(ports, lib_pins))
        wrong = [pin for pin in lib_pins if pin in ports and lib_pins[pin] != ports[pin]]
        check(f"lib/{corner}/directions", not wrong, listed(wrong))
        timed = {arc["pin"] for arc in arcs if arc["related"]}
        untimed = [pin for pin, way in ports.items() if way == "output" and pin not in timed]
        check(f"lib/{corner}/outputs_timed", not untimed, f"no arc to {listed(untimed)}")
        expected = CONDITIONS[corner]
        check(f"lib/{corner}/conditions",
              all(abs(conditions.get(key, float("nan")) - value) < 1e-6 for key, value in expected.items()),
              f"{conditions or 'no nominal conditions'}, not {expected}")
        tree = {arc["type"]: arc["times"] for arc in arcs if arc["pin"] == "clk" and arc["times"]
                and arc["type"] in ("min_clock_tree_path", "max_clock_tree_path")}
        check(f"lib/{corner}/clock_insertion",
              len(tree) == 2 and 0 < min(tree["min_clock_tree_path"]) <= max(tree["max_clock_tree_path"]),
              "no early and late clock tree arcs on clk")

    # Every clock-to-output must shorten from the slow corner to the typical and on to the
    # fast one. An equal or longer one means the faster view was timed with the slower
    # corner's libraries.
    order = [corner for corner in ("fast", "typical", "slow") if corner in models]
    for quicker, slower in zip(order, order[1:]):
        first, second = late_outputs(models[quicker]), late_outputs(models[slower])
        common = sorted(set(first) & set(second))
        behind = [pin for related, pin in common if first[(related, pin)] >= second[(related, pin)]]
        check(f"lib/{quicker}_before_{slower}", common and not behind,
              f"{quicker} clock to output not below {slower} at {listed(behind)}" if common else "no clock-to-output arc")
        if common:
            ratios = [first[key] / second[key] for key in common]
            print(f"  {quicker}/{slower} clock to output: {min(ratios):.2f} to {max(ratios):.2f} over {len(common)} arcs")

    # CONSTRAINTS
    for path in options.sdc:
        check_standalone(path)
    if options.timing:
        check_same_timing(options.timing)

    # SCAN AND SRAM CLOCKS
    if options.scan or options.macro_table:
        flops, srams = netlist_instances(options.netlist)
        if options.scan:
            check_scan(options.scan, ports, flops, options.chains)
        if options.macro_table:
            check_macro_table(options.macro_table, srams)

    # PORT TIMING
    # At the tables' first entry: no input slew and the least load.
    if models:
        table = {corner: figures(arcs) for corner, arcs in models.items()}
        print(f"{'clock':8} {'ports':14} {'figure':24}" + "".join(f" {corner + ' ps':>11}" for corner in models))
        for key in sorted(set().union(*table.values())):
            values = [f"{table[corner][key]:11.1f}" if key in table[corner] else f"{'-':>11}" for corner in models]
            print(f"{key[0]:8} {key[1]:14} {key[2]:24} " + " ".join(values))

    print(f"{len(failures)} views check(s) failed" if failures else "every view checked")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
