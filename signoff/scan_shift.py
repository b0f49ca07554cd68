#!/usr/bin/env python3
import argparse
import fnmatch
import json
import random
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
UNSCANNED_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_(R|L|SL)$")
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")

# Enough cycles after the longest chain has filled that a chance match is ruled out
CHECKED_CYCLES = 128
SHORTEST_MATCH = 64


class NetlistError(Exception):
    pass


# NETLIST READER
TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<space>\s+)
  | (?P<symbol>.)
""", re.S | re.X)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "escaped":
            yield "name", "\\" + match.group("escaped")
        else:
            yield kind, match.group(kind)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Reader:
    def __init__(self, text):
        self.stream = tokens(text)
        self.ahead = next(self.stream, None)

    def peek(self):
        return self.ahead

    def take(self, expected=None):
        token = self.ahead
        if token is None:
            raise NetlistError("unexpected end of the netlist")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected '{expected}', read '{token[1]}'")
        self.ahead = next(self.stream, None)
        return token

    def name(self):
        kind, value = self.take()
        if kind != "name":
            raise NetlistError(f"expected a name, read '{value}'")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            raise NetlistError(f"expected an index, read '{value}'")
        return int(value)

    def range(self):
        if self.peek() != ("symbol", "["):
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def modules(self):
        while self.peek() is not None:
            if self.take()[1] != "module":
                raise NetlistError("text outside a module")
            yield self.module()

    def module(self):
        module = Module(self.name())
        if self.peek() == ("symbol", "("):
            self.take("(")
            while self.peek() != ("symbol", ")"):
                module.ports.append(self.name())
                if self.peek() == ("symbol", ","):
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, word = self.take()
            if word == "endmodule":
                return module
            if kind != "name":
                raise NetlistError(f"unexpected '{word}' in module {module.name}")
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        bits = self.range()
        while True:
            name = self.name()
            if bits:
                module.ranges[name] = bits
            if kind != "wire":
                module.directions[name] = kind
            if self.peek() == ("symbol", ","):
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, master):
        if self.peek() == ("symbol", "#"):
            raise NetlistError(f"parameters on an instance of {master}")
        name = self.name()
        pins = {}
        self.take("(")
        while self.peek() != ("symbol", ")"):
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ("symbol", ")") else self.expression(module)
            self.take(")")
            if self.peek() == ("symbol", ","):
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((name, master, pins))

    def expression(self, module):
        """Bits of a connection, most significant first."""
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ("symbol", ","):
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            return [value]
        if kind != "name":
            raise NetlistError(f"unexpected '{value}' in a connection")
        if self.peek() == ("symbol", "["):
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ("symbol", ":"):
                self.take(":")
                low = self.number()
            self.take("]")
        elif value in module.ranges:
            high, low = module.ranges[value]
        else:
            return [value]
        step = -1 if high >= low else 1
        return [f"{value}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path, top):
    modules = {module.name: module for module in Reader(Path(path).read_text()).modules()}
    if top not in modules:
        raise NetlistError(f"no module {top}")
    if len(modules) > 1:
        raise NetlistError(f"{len(modules)} modules, the layout netlist is flat")
    return modules[top]


# CONNECTIVITY
class Design:
    def __init__(self, module):
        self.module = module
        self.instances = {}
        self.loads = {}
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[root(left)] = root(right)
        self.root = root

        for name, master, pins in module.instances:
            self.instances[name] = (master, {pin: [root(net) for net in nets] for pin, nets in pins.items()})
            for pin, nets in self.instances[name][1].items():
                for net in nets:
                    self.loads.setdefault(net, []).append((name, pin))

        self.output_ports = {}
        for port, direction in module.directions.items():
            if direction != "output":
                continue
            if port in module.ranges:
                high, low = module.ranges[port]
                bits = [f"{port}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [port]
            for bit in bits:
                self.output_ports.setdefault(root(bit), []).append(bit)

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def next_stops(self, net, inverted):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        stops = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                if port.startswith("scan_out["):
                    stops.append(("port", port, inverted))
            for instance, pin in self.loads.get(net, []):
                master = self.instances[instance][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", instance, inverted))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.pin_net(instance, "Y")
                    if output is not None:
                        stack.append((output, inverted ^ bool(INVERTER.match(master))))
        return stops


def trace_chain(design, chain, owner):
    """Flops of one chain from scan_in to scan_out, and whether it inverts."""
    result = {"flops": [], "inverted": None, "error": None}
    net = design.root(f"scan_in[{chain}]")
    inverted = False
    where = f"scan_in[{chain}]"
    while True:
        stops = design.next_stops(net, inverted)
        if not stops:
            result["error"] = f"stops at {where}, which reaches no scan input and no scan_out"
            return result
        if len(stops) > 1:
            names = ", ".join(sorted(stop[1] for stop in stops)[:4])
            result["error"] = f"branches after {where} to {names}"
            return result
        kind, name, inverted = stops[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                result["error"] = f"ends at {name} after {len(result['flops'])} flops"
                return result
            result["inverted"] = inverted
            return result
        if name in owner:
            result["error"] = f"{name} is already in chain {owner[name]}"
            return result
        owner[name] = chain
        result["flops"].append(name)
        net = design.pin_net(name, "QN")
        if net is None:
            result["error"] = f"stops at {name}, which has no QN net"
            return result
        inverted = not inverted
        where = name


# CELL MODELS
MODULE_TEXT = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE_TEXT = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\b", re.M | re.S)


def cell_models(cell_dir, masters, design, model_files):
    """One file with a model of every master: the kit's RVT models, renamed for the
    other thresholds, and empty modules for cells without pins (taps, fill)."""
    kit = {}
    primitives = {}
    for path in sorted(Path(cell_dir).glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        for match in MODULE_TEXT.finditer(text):
            kit[match.group(1)] = match.group(0)
        for match in PRIMITIVE_TEXT.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
    if not kit:
        raise NetlistError(f"no cell models in {cell_dir}")

    own = set()
    for path in model_files:
        own.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))

    pinless = set(masters)
    for master, pins in design.instances.values():
        if pins:
            pinless.discard(master)

    parts = ["`timescale 1ns/10ps"]
    missing = []
    for master in sorted(masters):
        if master in own:
            continue
        flavour = FLAVOUR.match(master)
        source = flavour.group(1) + "R" if flavour else master
        if source in kit:
            parts.append(re.sub(r"^module\s+\w+", f"module {master}", kit[source], count=1))
        elif master in pinless:
            parts.append(f"module {master};\nendmodule")
        else:
            missing.append(master)
    if missing:
        raise NetlistError("no model for " + ", ".join(missing))
    parts.extend(primitives.values())
    return "\n\n".join(parts) + "\n"


# The flops that the flow keeps out of the chains, from its settings
def unscanned_patterns(path):
    for line in open(path):
        match = re.match(r"\s*set\s+unscanned_flops\s+\{(.*)\}\s*$", line)
        if match:
            return match.group(1).split()
    raise NetlistError(f"no unscanned_flops in {path}")


# PREPARE
def prepare(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("chains.json", "sources.f"):
        (work / stale).unlink(missing_ok=True)
    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        raise NetlistError(f"no netlist {args.netlist}")
    design = Design(read_netlist(netlist, args.top))

    masters = {master for master, _ in design.instances.values()}
    scan_flops = sorted(name for name, (master, _) in design.instances.items() if SCAN_FLOP.match(master))
    unscanned = sorted(name for name, (master, _) in design.instances.items() if UNSCANNED_FLOP.match(master))

    owner = {}
    chains = [trace_chain(design, chain, owner) for chain in range(args.chains)]
    longest = max([len(chain["flops"]) for chain in chains] + [len(scan_flops) // args.chains])
    cycles = longest + CHECKED_CYCLES

    # One pseudo-random stream per chain, from a seed of its own
    streams = []
    for chain in range(args.chains):
        generator = random.Random(f"{args.seed}/{chain}")
        streams.append([generator.getrandbits(1) for _ in range(cycles)])
    with open(work / "patterns.txt", "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(streams[chain][cycle]) for chain in reversed(range(args.chains))) + "\n")

    (work / "cells.v").write_text(cell_models(args.cells, masters, design, args.models))
    report = {
        "netlist": str(netlist),
        "cycles": cycles,
        "scan_flops": len(scan_flops),
        "unscanned": unscanned,
        "unscanned_patterns": unscanned_patterns(args.settings),
        "chains": chains,
        "streams": ["".join(map(str, stream)) for stream in streams],
    }
    (work / "chains.json").write_text(json.dumps(report))

    files = [str((work / "cells.v").resolve())] + [str(Path(path).resolve()) for path in args.models]
    files += [str(netlist), f"+patterns={(work / 'patterns.txt').resolve()}", f"+cycles={cycles}"]
    (work / "sources.f").write_text("\n".join(files) + "\n")
    traced = sum(len(chain["flops"]) for chain in chains)
    print(f"scan shift: {len(design.instances)} cells, {len(scan_flops)} scan flops, "
          f"{traced} traced in {args.chains} chains, {cycles} cycles")
    return 0


# CHECK
def bits_of(samples, chain):
    """Values and unknowns of one scan_out bit as integers, bit s for sample s."""
    value = unknown = 0
    for cycle, word in enumerate(samples):
        character = word[len(word) - 1 - chain]
        if character == "1":
            value |= 1 << cycle
        elif character != "0":
            unknown |= 1 << cycle
    return value, unknown


def compare(value, unknown, stream, delay, cycles):
    """Inversion of the stream seen at a delay, or None where it is not there."""
    width = cycles - delay
    mask = (1 << width) - 1
    if (unknown >> delay) & mask:
        return None
    difference = ((value >> delay) ^ stream) & mask
    if difference == 0:
        return False
    if difference == mask:
        return True
    return None


def read_samples(log, cycles, chains):
    samples = []
    done = False
    line_format = re.compile(rf"^SHIFT (\d+) ([01xXzZ]{{{chains}}})$")
    for line in Path(log).read_text(errors="replace").splitlines():
        if line.startswith("SHIFT DONE"):
            done = line.split()[2:] == [str(cycles)]
            continue
        if not line.startswith("SHIFT "):
            continue
        match = line_format.match(line.strip())
        if not match or int(match.group(1)) != len(samples):
            raise NetlistError(f"unparsed line in {log}: {line.strip()}")
        samples.append(match.group(2).lower())
    if not done or len(samples) != cycles:
        raise NetlistError(f"the simulation stopped after {len(samples)} of {cycles} cycles")
    return samples


def check(args):
    report_path = Path(args.work) / "chains.json"
    if not report_path.is_file():
        raise NetlistError(f"no {report_path}")
    report = json.loads(report_path.read_text())
    cycles = report["cycles"]
    chains = report["chains"]
    samples = read_samples(args.log, cycles, len(chains))

    failed = 0
    for chain, traced in enumerate(chains):
        stream = int(report["streams"][chain][::-1], 2)
        value, unknown = bits_of(samples, chain)
        length = len(traced["flops"])
        found = None
        for delay in range(1, cycles - SHORTEST_MATCH + 1):
            inverted = compare(value, unknown, stream, delay, cycles)
            if inverted is not None:
                found = (delay, inverted)
                break
        seen = f"stream not seen at scan_out[{chain}]" if found is None else \
            f"stream out after {found[0]} cycles{', inverted' if found[1] else ''}"
        if traced["error"]:
            print(f"FAIL chain {chain}: trace {traced['error']}; {seen}")
            failed += 1
            continue
        expected = (length, traced["inverted"])
        if compare(value, unknown, stream, length, cycles) == traced["inverted"] and found == expected:
            print(f"PASS chain {chain}: {length} flops traced, {seen}")
            continue
        late = unknown >> length
        why = f"{bin(late).count('1')} unknown samples from cycle {length} on; " if late else ""
        print(f"FAIL chain {chain}: {length} flops traced{', inverted' if traced['inverted'] else ''}; {why}{seen}")
        failed += 1

    traced = sum(len(chain["flops"]) for chain in chains)
    patterns = report["unscanned_patterns"]
    unscanned = [name for name in report["unscanned"]
                 if not any(fnmatch.fnmatchcase(name.removeprefix("\\"), p) for p in patterns)]
    kept = [name for name in report["unscanned"] if name not in unscanned]
    unmatched = [p for p in patterns if not any(fnmatch.fnmatchcase(name.removeprefix("\\"), p) for name in kept)]
    passed = traced == report["scan_flops"] and not unscanned and not unmatched
    print(("PASS" if passed else "FAIL") + f" flops: {traced} in {len(chains)} chains, "
          f"{report['scan_flops']} scan flops and {len(unscanned)} other flops in the netlist"
          + (f" (such as {unscanned[0]})" if unscanned else "")
          + f"; kept out by the settings: {', '.join(kept) or 'none'}"
          + (f"; patterns that match no flop: {', '.join(unmatched)}" if unmatched else ""))
    failed += not passed
    if failed:
        print(f"FAIL scan shift: {failed} of {len(chains) + 1} checks failed, {cycles} cycles")
        return 1
    print(f"PASS scan shift: {len(chains)} chains, {cycles} cycles")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare", help="trace the chains, write the models and the stimulus")
    step.add_argument("--netlist", required=True)
    step.add_argument("--cells", required=True, help="folder of the kit's cell models")
    step.add_argument("--models", nargs="*", default=[], help="models of the macros")
    step.add_argument("--work", required=True)
    step.add_argument("--top", default="tunja_sc")
    step.add_argument("--settings", default="flow/settings.tcl", help="the flow's settings, for unscanned_flops")
    step.add_argument("--chains", type=int, default=16)
    step.add_argument("--seed", type=int, default=1)
    step = steps.add_parser("check", help="judge the simulation's scan_out samples")
    step.add_argument("--work", required=True)
    step.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        return prepare(args) if args.step == "prepare" else check(args)
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL scan shift: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
