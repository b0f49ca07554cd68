#!/usr/bin/env python3
"""Stuck-at fault coverage of a scan-inserted netlist in capture mode."""
import argparse
import csv
import gzip
import json
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

import scan_shift
from scan_shift import NetlistError

MACRO = re.compile(r"^fakeram\w*$")
HELD = {"scan_en": 0, "scan_mode": 1}
CLOCK_PORT = "clk"
SCAN_PORTS = ("scan_in", "scan_out")

# Classes as the fault simulator writes them
CLASSES = [
    ("detected", "detected"),
    ("untestable_tied", "untestable: tied (site constant in capture)"),
    ("untestable_blocked", "untestable: blocked (no pattern propagates it)"),
    ("atpg_untestable_state", "ATPG untestable: needs SRAM or unscanned state data"),
    ("atpg_untestable_unobservable", "ATPG untestable: reaches only SRAM or non-scan inputs"),
    ("aborted", "aborted (SAT time limit)"),
    ("aborted_not_attempted", "aborted (SAT not attempted, call cap)"),
    ("clock", "not modelled: clock tree"),
    ("test_control", "not modelled: scan_en and scan_mode nets"),
    ("scan_path", "not modelled: scan path (SI pins, scan-only nets)"),
]
# Only redundant faults leave the test coverage's base. Faults that need SRAM data or that
# end in an SRAM stay in it, because a memory test or RAM-sequential patterns could reach them.
UNTESTABLE = [name for name, _ in CLASSES if name.startswith("untestable")]
NOT_MODELLED = ["clock", "test_control", "scan_path"]


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # name -> {"direction", "function", "clock"}
        self.ff = None          # (state, complement, next_state, clocked_on)
        self.latch = False
        self.statetable = None  # (inputs, outputs, rows)
        self.gating = None


GROUP = re.compile(r"^\s*(cell|pin|bus|pg_pin|ff|latch|statetable|bundle)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(direction|function|next_state|clocked_on|clock|clock_gating_integrated_cell|state_function|table)\s*:\s*(.*?)\s*;?\s*$")


def liberty_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        lines = liberty_text(path).splitlines()
        depth = 0
        cell = None
        stack = []
        index = 0
        while index < len(lines):
            line = lines[index]
            index += 1
            opened = line.count("{")
            closed = line.count("}")
            group = GROUP.match(line) if opened else None
            if group:
                kind, argument = group.group(1), group.group(2).strip().strip('"')
                if kind == "cell" and depth == 1:
                    cell = Cell(argument) if argument in wanted and argument not in cells else None
                    if cell:
                        cells[argument] = cell
                    stack = [("cell", argument, depth)]
                elif cell is not None:
                    stack.append((kind, argument, depth))
                    if kind in ("pin", "bus") and depth == 2:
                        cell.pins.setdefault(argument, {"direction": None, "function": None, "clock": False,
                                                        "bus": kind == "bus"})
                    elif kind == "ff":
                        names = [part.strip() for part in argument.split(",")]
                        cell.ff = [names[0], names[1] if len(names) > 1 else None, None, None]
                    elif kind == "latch":
                        cell.latch = True
                    elif kind == "statetable":
                        quoted = re.findall(r'"([^"]*)"', group.group(2))
                        cell.statetable = [quoted[0].split(), quoted[1].split(), None]
            elif cell is not None and stack and ":" in line:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2)
                    while value.endswith("\\") and index < len(lines):
                        value = value[:-1] + " " + lines[index].strip()
                        opened += lines[index].count("{")
                        closed += lines[index].count("}")
                        index += 1
                    if value.startswith('"') and '"' in value[1:]:
                        value = value[1:value.index('"', 1)]
                    value = value.rstrip(";").strip().strip('"').strip()
                    kind, name, level = stack[-1]
                    if kind in ("pin", "bus") and level == 2:
                        pin = cell.pins[name]
                        if key == "direction":
                            pin["direction"] = value
                        elif key == "function":
                            pin["function"] = value
                        elif key == "clock":
                            pin["clock"] = value == "true"
                        elif key == "state_function":
                            pin["state_function"] = value
                    elif kind == "ff" and key in ("next_state", "clocked_on"):
                        cell.ff[2 if key == "next_state" else 3] = value
                    elif kind == "statetable" and key == "table":
                        cell.statetable[2] = value.replace("\\", " ")
                    elif kind == "cell" and key == "clock_gating_integrated_cell":
                        cell.gating = value
            depth += opened - closed
            while stack and depth <= stack[-1][2]:
                stack.pop()
            if depth <= 1:
                cell = cell if depth == 1 else None
        if depth != 0:
            raise NetlistError(f"unbalanced braces in {path}")
    return cells


# BOOLEAN FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_function(text):
    """Liberty function to a tree of ("and"|"or"|"xor"|"not"|"var"|"const", ...)."""
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3) and not match.group(3).isspace():
            tokens.append(("op", match.group(3)))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        if token is None:
            raise NetlistError(f"function '{text}' ends early")
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == ("op", "!"):
            return ("not", primary())
        if token == ("op", "("):
            inner = disjunction()
            if take() != ("op", ")"):
                raise NetlistError(f"unbalanced parentheses in '{text}'")
            node = inner
        elif token[0] in ("var", "const"):
            node = token
        else:
            raise NetlistError(f"unexpected '{token[1]}' in function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        terms = [exclusive()]
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                terms.append(exclusive())
            elif token is not None and (token[0] in ("var", "const") or token in (("op", "!"), ("op", "("))):
                terms.append(exclusive())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and",) + tuple(terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    tree = disjunction()
    if peek() is not None:
        raise NetlistError(f"unparsed rest of function '{text}'")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found


def substitute(tree, names):
    if tree[0] == "var":
        return names.get(tree[1], tree)
    if tree[0] == "const":
        return tree
    return (tree[0],) + tuple(substitute(child, names) for child in tree[1:])


def evaluate(tree, values):
    """Three-valued evaluation, None is unknown."""
    kind = tree[0]
    if kind == "var":
        return values.get(tree[1])
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    results = [evaluate(child, values) for child in tree[1:]]
    if kind == "and":
        return 0 if 0 in results else (None if None in results else 1)
    if kind == "or":
        return 1 if 1 in results else (None if None in results else 0)
    if None in results:
        return None
    return results[0] ^ results[1]


def program(tree, inputs):
    """Operations in order, each 'CODE arg..' with iN an input and oN an earlier result."""
    operations = []

    def emit(node):
        kind = node[0]
        if kind == "var":
            return f"i{inputs.index(node[1])}"
        if kind == "const":
            operations.append(str(node[1]))
            return f"o{len(operations) - 1}"
        arguments = [emit(child) for child in node[1:]]
        code = {"and": "A", "or": "O", "xor": "X", "not": "N"}[kind]
        operations.append(" ".join([code] + arguments))
        return f"o{len(operations) - 1}"

    result = emit(tree)
    if not operations or result != f"o{len(operations) - 1}":
        operations.append(f"A {result}")
    return operations


def gate_enable(cell):
    """Enable of a posedge clock gate from its statetable rows with the clock low."""
    inputs, outputs, table = cell.statetable
    if cell.gating is None or not cell.gating.startswith("latch_posedge") or len(outputs) != 1 or table is None:
        raise NetlistError(f"clock gate {cell.name}: no statetable that can be read")
    clocks = [name for name in inputs if cell.pins.get(name, {}).get("clock")]
    if len(clocks) != 1:
        raise NetlistError(f"clock gate {cell.name}: {len(clocks)} clock pins")
    others = [name for name in inputs if name != clocks[0]]
    terms = []
    for row in table.split(","):
        fields = row.split(":")
        if len(fields) != 3:
            raise NetlistError(f"clock gate {cell.name}: unparsed statetable row '{row.strip()}'")
        levels = fields[0].split()
        if len(levels) != len(inputs):
            raise NetlistError(f"clock gate {cell.name}: unparsed statetable row '{row.strip()}'")
        if levels[inputs.index(clocks[0])] != "L":
            continue
        if fields[2].strip() == "H":
            factors = []
            for name, level in zip(inputs, levels):
                if name == clocks[0] or level == "-":
                    continue
                factors.append(("var", name) if level == "H" else ("not", ("var", name)))
            terms.append(("and",) + tuple(factors) if len(factors) > 1 else factors[0])
    if not terms:
        raise NetlistError(f"clock gate {cell.name}: the latch never opens")
    return (("or",) + tuple(terms) if len(terms) > 1 else terms[0]), clocks[0], others


# GRAPH
class Graph:
    """Nets, sources and nodes of the capture model, written for the fault simulator."""

    def __init__(self):
        self.nets = {}
        self.names = []
        self.sources = []       # (kind, net, label)
        self.nodes = []         # (program key, output net, input nets)
        self.programs = {}
        self.observed = []      # (net, label)
        self.faults = []        # (class, label, site)
        self.enables = set()

    def net(self, name):
        if name not in self.nets:
            self.nets[name] = len(self.names)
            self.names.append(name)
        return self.nets[name]

    def program_key(self, tree, inputs):
        key = " | ".join(program(tree, inputs)) + f" # {len(inputs)}"
        if key not in self.programs:
            self.programs[key] = len(self.programs)
        return self.programs[key]


def constant_net(name):
    match = re.fullmatch(r"\d*'[bB]([01])", name)
    return int(match.group(1)) if match else None


def build(args):
    started = time.time()
    netlist = Path(args.netlist)
    if not netlist.is_file():
        raise NetlistError(f"no netlist {args.netlist}")
    module = scan_shift.read_netlist(netlist, args.top)
    design = scan_shift.Design(module)
    masters = {master for master, _ in design.instances.values()}
    cells = read_liberty(args.liberty, masters)

    # Cells with pins must have a Liberty cell, and every output a function or a known role.
    pinless = Counter()
    unknown = sorted(master for master in masters if master not in cells
                     and any(pins for name, (m, pins) in design.instances.items() if m == master))
    if unknown:
        raise NetlistError("no Liberty cell for " + ", ".join(unknown))
    for name, (master, pins) in list(design.instances.items()):
        if master not in cells:
            pinless[master] += 1
            del design.instances[name]
    roles = {}
    for master in {master for master, _ in design.instances.values()}:
        cell = cells[master]
        outputs = [pin for pin, info in cell.pins.items() if info["direction"] == "output"]
        if MACRO.match(master):
            roles[master] = "macro"
        elif cell.gating:
            roles[master] = "gate"
        elif cell.ff:
            if not cell.ff[2] or not cell.ff[3]:
                raise NetlistError(f"flop {master}: no next_state or clocked_on")
            roles[master] = "scan" if "SE" in cell.pins and "SI" in cell.pins else "state"
        elif cell.latch or cell.statetable:
            roles[master] = "state"
        else:
            missing = [pin for pin in outputs if not cell.pins[pin]["function"]]
            if missing or not outputs:
                raise NetlistError(f"no function for {master} output {', '.join(missing) or '(none)'}")
            roles[master] = "logic"
        for pin, info in cell.pins.items():
            if info["direction"] not in ("input", "output", "internal"):
                raise NetlistError(f"{master} pin {pin}: direction {info['direction']}")

    # Drivers and loads, with constants and input ports as drivers
    drivers = {}
    loads = {}
    pin_nets = {}
    for name, (master, pins) in design.instances.items():
        cell = cells[master]
        for pin, nets in pins.items():
            if pin not in cell.pins:
                raise NetlistError(f"{name}: {master} has no pin {pin}")
            info = cell.pins[pin]
            if info["direction"] not in ("input", "output"):
                raise NetlistError(f"{name}: pin {pin} of {master} is {info['direction']}")
            if not info["bus"] and len(nets) > 1:
                raise NetlistError(f"{name}: {len(nets)} nets on pin {pin}")
            for bit, net in enumerate(nets):
                label = f"{pin}[{len(nets) - 1 - bit}]" if info["bus"] else pin
                pin_nets[(name, label)] = net
                if info["direction"] == "output":
                    drivers.setdefault(net, []).append((name, label))
                else:
                    loads.setdefault(net, []).append((name, label))
    ports = {}
    for port, direction in module.directions.items():
        high, low = module.ranges.get(port, (None, None))
        bits = [port] if high is None else [f"{port}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
        for bit in bits:
            ports[bit] = (port, direction)
            if direction == "input":
                drivers.setdefault(design.root(bit), []).append(("", bit))
            elif direction == "output":
                loads.setdefault(design.root(bit), []).append(("", bit))
            else:
                raise NetlistError(f"port {port} is {direction}")
    for net, found in drivers.items():
        if len(found) > 1:
            names = ", ".join(f"{i}/{p}" if i else p for i, p in found[:3])
            raise NetlistError(f"net {net} has {len(found)} drivers ({names})")
    undriven = sorted(net for net in loads if net not in drivers and constant_net(net) is None)
    if undriven:
        raise NetlistError(f"{len(undriven)} undriven nets, such as {undriven[0]} "
                           f"(read by {'/'.join(loads[undriven[0]][0])})")

    def driver(net):
        return drivers.get(net, [None])[0]

    def role(instance):
        return roles[design.instances[instance][0]]

    def function_of(instance, pin):
        return parse_function(cells[design.instances[instance][0]].pins[pin]["function"])

    # Constants of the capture setup, by forward propagation
    constants = {}
    for bit, (port, direction) in ports.items():
        if direction == "input" and port in HELD:
            constants[design.root(bit)] = HELD[port]
    order = levelize(design, cells, roles, drivers, loads, pin_nets)
    for net in list(drivers) + list(loads):
        value = constant_net(net)
        if value is not None:
            constants[net] = value
    for name in order:
        master, pins = design.instances[name]
        for pin, info in cells[master].pins.items():
            if info["direction"] != "output" or (name, pin) not in pin_nets:
                continue
            tree = function_of(name, pin)
            values = {var: constants.get(pin_nets.get((name, var))) for var in variables(tree)}
            value = evaluate(tree, values)
            if value is not None:
                constants[pin_nets[(name, pin)]] = value

    # Held-signal tree: nets fed by scan_en and scan_mode through buffers and inverters
    test_nets = set()
    stack = [design.root(bit) for bit, (port, d) in ports.items() if port in HELD]
    while stack:
        net = stack.pop()
        if net in test_nets:
            continue
        test_nets.add(net)
        for instance, pin in loads.get(net, []):
            if instance and role(instance) == "logic" and single_input_follower(cells[design.instances[instance][0]]):
                output = [p for p, i in cells[design.instances[instance][0]].pins.items() if i["direction"] == "output"][0]
                if (instance, output) in pin_nets:
                    stack.append(pin_nets[(instance, output)])

    # Clock cone: backward from every clock pin through logic and gates' clock pins, stopping
    # at the held-signal tree
    clock_nets = set()
    stack = [net for (instance, pin), net in pin_nets.items()
             if cells[design.instances[instance][0]].pins[pin.split("[")[0]]["clock"]
             and cells[design.instances[instance][0]].pins[pin.split("[")[0]]["direction"] == "input"]
    while stack:
        net = stack.pop()
        if net in clock_nets or net in test_nets:
            continue
        clock_nets.add(net)
        found = driver(net)
        if found is None or not found[0]:
            continue
        instance = found[0]
        master, pins = design.instances[instance]
        kind = roles[master]
        if kind == "logic":
            for pin, info in cells[master].pins.items():
                if info["direction"] == "input" and (instance, pin) in pin_nets:
                    stack.append(pin_nets[(instance, pin)])
        elif kind == "gate":
            for pin, info in cells[master].pins.items():
                if info["direction"] == "input" and info["clock"]:
                    stack.append(pin_nets[(instance, pin)])

    # Scan-only nets: every load is a scan input, a scan_out port or a follower of such a net
    scan_nets = set()
    memo = {}

    def scan_only(net, depth=0):
        if net in memo:
            return memo[net]
        memo[net] = False
        found = loads.get(net, [])
        result = bool(found) and depth < 64
        for instance, pin in found:
            if not instance:
                result = result and ports[pin][0] == "scan_out"
            elif pin == "SI" and role(instance) == "scan":
                continue
            elif role(instance) == "logic" and single_input_follower(cells[design.instances[instance][0]]):
                output = [p for p, i in cells[design.instances[instance][0]].pins.items() if i["direction"] == "output"][0]
                result = result and (instance, output) in pin_nets and scan_only(pin_nets[(instance, output)], depth + 1)
            else:
                result = False
            if not result:
                break
        memo[net] = result
        return result

    for net in list(loads):
        if net not in clock_nets and net not in test_nets and scan_only(net):
            scan_nets.add(net)

    # Clock of every register and macro, traced to the clock port with the gates on the way
    def trace_clock(instance, pin):
        net = pin_nets[(instance, pin)]
        gates = []
        inverted = False
        for _ in range(256):
            if net == design.root(CLOCK_PORT):
                return gates, inverted
            found = driver(net)
            if found is None or not found[0]:
                raise NetlistError(f"clock of {instance} ends at {net}")
            source, output = found
            master = design.instances[source][0]
            kind = roles[master]
            if kind == "gate":
                gates.append(source)
                clock_pin = [p for p, i in cells[master].pins.items() if i["clock"] and i["direction"] == "input"][0]
                net = pin_nets[(source, clock_pin)]
                continue
            if kind != "logic":
                raise NetlistError(f"clock of {instance} comes from {source} ({master}), not from {CLOCK_PORT}")
            tree = function_of(source, output)
            followed = None
            for var in variables(tree):
                var_net = pin_nets.get((source, var))
                if var_net not in clock_nets:
                    continue
                values = {other: constants.get(pin_nets.get((source, other))) for other in variables(tree) if other != var}
                values[var] = 0
                low = evaluate(tree, values)
                values[var] = 1
                high = evaluate(tree, values)
                if low is not None and high is not None and low != high:
                    followed = (var_net, low == 1)
                    break
            if followed is None:
                raise NetlistError(f"clock of {instance}: {source} ({master}) passes no clock in capture")
            net = followed[0]
            inverted ^= followed[1]
        raise NetlistError(f"clock of {instance}: trace too long")

    graph = Graph()

    # SOURCES
    inputs = []
    for bit, (port, direction) in sorted(ports.items()):
        if direction != "input":
            continue
        net = design.root(bit)
        if port in HELD:
            graph.sources.append(("C1" if HELD[port] else "C0", graph.net(net), bit))
        elif port == CLOCK_PORT or port in SCAN_PORTS:
            graph.sources.append(("X", graph.net(net), bit))
        else:
            graph.sources.append(("PI", graph.net(net), bit))
            inputs.append(bit)
    for net in list(drivers) + list(loads):
        value = constant_net(net)
        if value is not None and net not in graph.nets:
            graph.sources.append((f"C{value}", graph.net(net), net))

    flops = []
    gate_enables = {}

    # Macro, unscanned state and gated clock outputs are unknown
    for (instance, label), net in pin_nets.items():
        master = design.instances[instance][0]
        if roles[master] in ("macro", "state", "gate") and cells[master].pins[label.split("[")[0]]["direction"] == "output":
            graph.sources.append(("X", graph.net(net), f"{instance}/{label}"))

    scan_json = None
    if args.scan:
        scan_json = json.loads(Path(args.scan).read_text())
    for name in sorted(design.instances):
        master = design.instances[name][0]
        if roles[master] == "scan":
            flops.append(name)
            graph.sources.append(("PPI", graph.net(f"{name}$state"), name))
    if scan_json is not None:
        listed = {flop for chain in scan_json["chains"] for flop in chain["flops"]}
        ours = {flop.removeprefix("\\") for flop in flops}
        if listed != ours:
            raise NetlistError(f"the scan description lists {len(listed)} flops, the netlist has {len(ours)} "
                               f"scan flops, {len(listed ^ ours)} differ")

    # NODES
    site = {}           # (instance, pin) -> list of (node, position) reading it
    def add_node(tree, input_pins, instance, output_net):
        input_nets = []
        for pin in input_pins:
            if pin.startswith("$"):
                input_nets.append(graph.net(pin[1:]))
            else:
                if (instance, pin) not in pin_nets:
                    raise NetlistError(f"{instance}: input {pin} is not connected")
                input_nets.append(graph.net(pin_nets[(instance, pin)]))
        key = graph.program_key(tree, input_pins)
        node = len(graph.nodes)
        graph.nodes.append((key, graph.net(output_net), input_nets))
        for position, pin in enumerate(input_pins):
            if not pin.startswith("$"):
                site.setdefault((instance, pin), []).append((node, position))
        return node

    # Flop outputs from their state, ahead of the logic
    for name in flops:
        master = design.instances[name][0]
        cell = cells[master]
        state, complement = cell.ff[0], cell.ff[1]
        for pin, info in cell.pins.items():
            if info["direction"] != "output" or (name, pin) not in pin_nets:
                continue
            tree = function_of(name, pin)
            names = {state: ("var", "$state")}
            if complement:
                names[complement] = ("not", ("var", "$state"))
            tree = substitute(tree, names)
            if variables(tree) != ["$state"]:
                raise NetlistError(f"{master} output {pin} is not a function of its state alone")
            add_node(substitute(tree, {"$state": ("var", f"${name}$state")}), [f"${name}$state"], name,
                     pin_nets[(name, pin)])

    for name in order:
        master, _ = design.instances[name]
        cell = cells[master]
        for pin, info in cell.pins.items():
            if info["direction"] != "output" or (name, pin) not in pin_nets:
                continue
            tree = function_of(name, pin)
            add_node(tree, variables(tree), name, pin_nets[(name, pin)])

    # Gate enables, evaluated in the cycle ahead of the capture edge
    for name in sorted(design.instances):
        master = design.instances[name][0]
        if roles[master] != "gate":
            continue
        tree, clock_pin, others = gate_enable(cells[master])
        gate_enables[name] = f"{name}$enable"
        add_node(tree, variables(tree), name, gate_enables[name])

    # Captures: next state, held by a closed gate
    negative = []
    gated = 0
    for name in flops:
        master = design.instances[name][0]
        cell = cells[master]
        state, complement, next_state, clocked_on = cell.ff
        clock_pin = clocked_on.strip()
        if clock_pin not in cell.pins:
            raise NetlistError(f"{master}: clocked_on '{clocked_on}' is not a plain pin")
        gates, inverted = trace_clock(name, clock_pin)
        if inverted:
            negative.append(name)
            continue
        tree = parse_function(next_state)
        add_node(tree, variables(tree), name, f"{name}$next")
        captured = f"{name}$next"
        if gates:
            gated += 1
            enable = gate_enables[gates[0]]
            for other in gates[1:]:
                joined = f"{enable}&{gate_enables[other]}"
                if joined not in graph.nets:
                    add_node(("and", ("var", f"${enable}"), ("var", f"${gate_enables[other]}")),
                             [f"${enable}", f"${gate_enables[other]}"], "", joined)
                enable = joined
            mux = ("or", ("and", ("var", "e"), ("var", "d")), ("and", ("not", ("var", "e")), ("var", "q")))
            add_node(substitute(mux, {"e": ("var", f"${enable}"), "d": ("var", f"${captured}"),
                                      "q": ("var", f"${name}$state")}),
                     [f"${enable}", f"${captured}", f"${name}$state"], "", f"{name}$capture")
            captured = f"{name}$capture"
            graph.enables.add(graph.net(enable))
        graph.observed.append((graph.net(captured), name))
    if negative:
        raise NetlistError(f"{len(negative)} scan flops capture on the falling edge, such as {negative[0]}")
    # The SRAMs must take the capture clock too
    for name in sorted(design.instances):
        master = design.instances[name][0]
        if roles[master] == "macro":
            for pin, info in cells[master].pins.items():
                if info["clock"] and info["direction"] == "input" and (name, pin) in pin_nets:
                    trace_clock(name, pin)

    outputs = []
    for bit, (port, direction) in sorted(ports.items()):
        if direction == "output" and port not in SCAN_PORTS:
            graph.observed.append((graph.net(design.root(bit)), bit))
            outputs.append(bit)

    # FAULTS
    def follows_scan(instance):
        cell = cells[design.instances[instance][0]]
        if roles[design.instances[instance][0]] != "logic" or not single_input_follower(cell):
            return False
        output = [p for p, i in cell.pins.items() if i["direction"] == "output"][0]
        return pin_nets.get((instance, output)) in scan_nets

    for (instance, label), net in sorted(pin_nets.items()):
        master = design.instances[instance][0]
        cell = cells[master]
        info = cell.pins[label.split("[")[0]]
        kind = roles[master]
        if net in clock_nets or info["clock"] or (kind == "gate" and info["direction"] == "output"):
            fault_class = "clock"
        elif net in test_nets:
            fault_class = "test_control"
        elif net in scan_nets or (kind == "scan" and label == "SI") or follows_scan(instance):
            fault_class = "scan_path"
        else:
            fault_class = ""
        if info["direction"] == "output":
            where = f"N {graph.net(net)}" if net in graph.nets else ""
        elif kind in ("macro", "state"):
            where = "U"
        else:
            reads = site.get((instance, label), [])
            where = "B " + " ".join(f"{node}:{position}" for node, position in reads) if reads else "U"
        if not fault_class and not where:
            raise NetlistError(f"no site for the fault on {instance}/{label}")
        for value in (0, 1):
            graph.faults.append((fault_class, f"{instance}/{label} sa{value}", value, where or "U"))

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    write_graph(graph, work / "graph.txt")
    (work / "nets.txt").write_text("\n".join(graph.names) + "\n")
    summary = {
        "netlist": str(netlist.resolve()),
        "cells": len(design.instances),
        "pinless": dict(pinless),
        "scan_flops": len(flops),
        "gated_flops": gated,
        "clock_gates": len(gate_enables),
        "macros": sum(1 for m, _ in design.instances.values() if roles[m] == "macro"),
        "state": sorted(name for name, (m, _) in design.instances.items() if roles[m] == "state"),
        "inputs": len(inputs),
        "outputs": len(outputs),
        "nodes": len(graph.nodes),
        "nets": len(graph.names),
        "faults": len(graph.faults),
        "flops": flops,
        "input_bits": inputs,
        "output_bits": outputs,
        "seconds": round(time.time() - started, 1),
    }
    (work / "graph.json").write_text(json.dumps(summary))
    with open(work / "faults.txt", "w") as out:
        for fault_class, label, value, where in graph.faults:
            out.write(f"{label}\n")
    print(f"fault graph: {summary['cells']} cells, {len(flops)} scan flops ({gated} behind clock gates), "
          f"{summary['macros']} macros, {len(inputs)} inputs, {len(outputs)} outputs, {len(graph.nodes)} nodes, "
          f"{len(graph.faults)} faults, {summary['seconds']} s")
    return 0


def single_input_follower(cell):
    """A buffer or an inverter: one input, one output that is that input or its complement."""
    inputs = [pin for pin, info in cell.pins.items() if info["direction"] == "input"]
    outputs = [pin for pin, info in cell.pins.items() if info["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or not cell.pins[outputs[0]]["function"]:
        return False
    tree = parse_function(cell.pins[outputs[0]]["function"])
    return tree in (("var", inputs[0]), ("not", ("var", inputs[0])))


def levelize(design, cells, roles, drivers, loads, pin_nets):
    """Logic cells in topological order; sequential outputs and macros start paths."""
    logic = [name for name, (master, _) in design.instances.items() if roles[master] == "logic"]
    waiting = {}
    readers = {}
    for name in logic:
        master = design.instances[name][0]
        count = 0
        for pin, info in cells[master].pins.items():
            if info["direction"] != "input" or (name, pin) not in pin_nets:
                continue
            net = pin_nets[(name, pin)]
            source = drivers.get(net, [None])[0]
            if source and source[0] and roles[design.instances[source[0]][0]] == "logic":
                count += 1
                readers.setdefault(source[0], []).append(name)
        waiting[name] = count
    ready = sorted(name for name in logic if waiting[name] == 0)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for reader in readers.get(name, []):
            waiting[reader] -= 1
            if waiting[reader] == 0:
                ready.append(reader)
    if len(order) != len(logic):
        stuck = sorted(name for name in logic if waiting[name] > 0)
        raise NetlistError(f"combinational loop through {len(stuck)} cells, such as {stuck[0]}")
    return order


def write_graph(graph, path):
    with open(path, "w") as out:
        programs = sorted(graph.programs.items(), key=lambda item: item[1])
        out.write(f"programs {len(programs)}\n")
        for key, index in programs:
            operations, count = key.rsplit(" # ", 1)
            parts = operations.split(" | ")
            out.write(f"{count} {len(parts)} " + " ; ".join(parts) + " ;\n")
        out.write(f"nets {len(graph.names)}\n")
        out.write(f"sources {len(graph.sources)}\n")
        for kind, net, label in graph.sources:
            out.write(f"{kind} {net}\n")
        out.write(f"nodes {len(graph.nodes)}\n")
        for key, output, inputs in graph.nodes:
            out.write(f"{key} {output} {len(inputs)} {' '.join(map(str, inputs))}\n")
        out.write(f"observed {len(graph.observed)}\n")
        for net, label in graph.observed:
            out.write(f"{net}\n")
        out.write(f"enables {len(graph.enables)}\n")
        for net in sorted(graph.enables):
            out.write(f"{net}\n")
        out.write(f"faults {len(graph.faults)}\n")
        for fault_class, label, value, where in graph.faults:
            out.write(f"{fault_class or '-'} {value} {where}\n")


# RUN AND REPORT
def run(args):
    started = time.time()
    work = Path(args.work)
    for stale in ("result.txt", "report.txt", "summary.csv", "faults.csv", "patterns.txt"):
        (work / stale).unlink(missing_ok=True)
    build(args)
    graph_seconds = time.time() - started
    if not Path(args.z3).is_file():
        raise NetlistError(f"no z3 at {args.z3}")
    command = [args.simulator, str(work / "graph.txt"), "--out", str(work), "--z3", args.z3,
               "--threads", str(args.threads), "--seed", str(args.seed), "--batches", str(args.batches),
               "--sat-calls", str(args.sat_calls), "--sat-seconds", str(args.sat_seconds)]
    print(" ".join(command))
    simulation = subprocess.run(command)
    if simulation.returncode != 0:
        raise NetlistError(f"the fault simulator stopped with status {simulation.returncode}")
    return report(args, time.time() - started, graph_seconds)


def report(args, seconds, graph_seconds):
    work = Path(args.work)
    summary = json.loads((work / "graph.json").read_text())
    labels = (work / "faults.txt").read_text().splitlines()
    result_path = work / "result.txt"
    if not result_path.is_file():
        raise NetlistError(f"no {result_path}")
    lines = result_path.read_text().splitlines()
    header = dict(line.split(" ", 1) for line in lines if line and not line[0].isdigit())
    classes = [line.split() for line in lines if line and line[0].isdigit()]
    if len(classes) != len(labels) or header.get("DONE") is None:
        raise NetlistError(f"{len(classes)} fault results for {len(labels)} faults")
    known = {name for name, _ in CLASSES}
    counts = Counter()
    unit_counts = {}
    with open(work / "faults.csv", "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["fault", "class"])
        for label, fields in zip(labels, classes):
            fault_class = fields[1]
            if fault_class not in known:
                raise NetlistError(f"fault {label} left unclassified ({fault_class})")
            counts[fault_class] += 1
            instance = label.removeprefix("\\").split("/")[0]
            unit = instance.split(".")[0] if "." in instance else "(top)"
            unit_counts.setdefault(unit, Counter())[fault_class] += 1
            if fault_class != "detected":
                writer.writerow([label, fault_class])
    total = len(labels)
    detected = counts["detected"]
    untestable = sum(counts[name] for name in UNTESTABLE)
    not_modelled = sum(counts[name] for name in NOT_MODELLED)
    modelled = total - not_modelled
    fault_coverage = 100.0 * detected / total
    test_coverage = 100.0 * detected / (total - untestable)
    modelled_coverage = 100.0 * detected / (modelled - untestable) if modelled > untestable else 0.0

    with open(work / "summary.csv", "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["class", "faults", "percent"])
        for name, _ in CLASSES:
            writer.writerow([name, counts[name], f"{100.0 * counts[name] / total:.3f}"])
        writer.writerow(["total", total, "100.000"])
        writer.writerow(["fault_coverage", detected, f"{fault_coverage:.3f}"])
        writer.writerow(["test_coverage", detected, f"{test_coverage:.3f}"])
        writer.writerow(["modelled_test_coverage", detected, f"{modelled_coverage:.3f}"])
    with open(work / "units.csv", "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["unit"] + [name for name, _ in CLASSES])
        for unit in sorted(unit_counts):
            writer.writerow([unit] + [unit_counts[unit][name] for name, _ in CLASSES])

    text = [f"netlist {summary['netlist']}",
            f"{summary['cells']} cells with pins, {summary['scan_flops']} scan flops ({summary['gated_flops']} behind "
            f"{summary['clock_gates']} clock gates), {summary['macros']} SRAM macros, unscanned state: "
            f"{', '.join(summary['state']) or 'none'}",
            f"{summary['inputs']} data inputs, {summary['outputs']} outputs observed, scan_mode 1, scan_en 0, one capture",
            f"pin faults, uncollapsed: {total}", ""]
    width = max(len(description) for _, description in CLASSES)
    for name, description in CLASSES:
        text.append(f"{description:<{width}}  {counts[name]:>9}  {100.0 * counts[name] / total:7.3f}%")
    text += ["",
             f"fault coverage (detected / all)                          {fault_coverage:7.3f}%",
             f"test coverage (detected / all but untestable)           {test_coverage:7.3f}%",
             f"test coverage of the capture model's faults              {modelled_coverage:7.3f}%",
             f"patterns: {header.get('PATTERNS', '?')} ({header.get('RANDOM', '?')} random kept, "
             f"{header.get('SAT_PATTERNS', '?')} from SAT), {header.get('APPLIED', '?')} random applied",
             f"SAT calls: {header.get('SAT_CALLS', '?')} ({header.get('WHOLE_CONE', '?')} repeated on the whole cone, "
             f"{header.get('TIMEOUTS', '?')} timed out at {args.sat_seconds:g} s), clock gate enables justified: "
             f"{header.get('TEMPLATES', '?')}",
             f"run time: {seconds:.0f} s (graph {graph_seconds:.0f} s, simulation and SAT {header.get('SECONDS', '?')} s)"]
    (work / "report.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    if header.get("UNCONFIRMED", "0") != "0":
        raise NetlistError(f"{header['UNCONFIRMED']} SAT patterns of the three-valued model did not detect their "
                           f"fault in simulation")
    print(f"PASS fault coverage: every one of {total} faults classified, fault coverage {fault_coverage:.2f}%, "
          f"test coverage {test_coverage:.2f}%")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan", help="scan description to hold the flop list to")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="tunja_sc")
    parser.add_argument("--simulator", help="fault simulator binary; without it only the graph is written")
    parser.add_argument("--z3", default="/usr/bin/z3")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--batches", type=int, default=64, help="random batches of 64 patterns at most")
    parser.add_argument("--sat-calls", type=int, default=4000)
    parser.add_argument("--sat-seconds", type=float, default=10)
    parser.add_argument("--report-only", action="store_true", help="judge the results already in the work folder")
    args = parser.parse_args()
    try:
        if args.report_only:
            return report(args, 0.0, 0.0)
        return run(args) if args.simulator else build(args)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL fault coverage: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
