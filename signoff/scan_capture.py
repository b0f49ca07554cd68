#!/usr/bin/env python3
"""Scan capture of a layout netlist, judged against the synthesized netlist."""
import argparse
import fnmatch
import json
import random
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path
from types import SimpleNamespace

import scan_shift
from fault_coverage import parse_function, read_liberty
from scan_shift import NetlistError

REFERENCE_FLOP = re.compile(r"^DFFHQNx\d+_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fakeram\w*$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
TEST_PORTS = ("clk", "scan_en", "scan_mode", "scan_in", "scan_out")
RESET_FLOP = "\\u_clocks.rst$_DFF_P_"
SHOWN_MISMATCHES = 12
PROOF_SECONDS = 60

# The kit's flop models change their outputs in the same time step as the clock edge. A
# zero-delay clock tree then lets a register see its neighbour's new value, so every
# sequential output is delayed by 10 ps, far inside the half period.
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


# CHAINS
def trace(design, chains):
    """Each chain's flops with the inversion from scan_in to their scan inputs, and the
    inversion from scan_in to scan_out."""
    owner = {}
    traced = []
    for chain in range(chains):
        result = scan_shift.trace_chain(design, chain, owner)
        if result["error"]:
            raise NetlistError(f"chain {chain}: trace {result['error']}")
        net = design.root(f"scan_in[{chain}]")
        inverted = False
        parities = []
        for flop in result["flops"]:
            _, name, inverted = design.next_stops(net, inverted)[0]
            if name != flop:
                raise NetlistError(f"chain {chain}: retrace reached {name}, not {flop}")
            parities.append(int(inverted))
            net = design.pin_net(flop, "QN")
            inverted = not inverted
        traced.append({"flops": result["flops"], "parities": parities, "inverted": int(result["inverted"])})
    return traced


def timed_models(text):
    delayed, count = SEQUENTIAL_OUTPUT.subn(r"\1buf #0.01 (\2, \3);", text)
    if count == 0:
        raise NetlistError("no sequential cell output found in the cell models")
    return delayed


# PORTS
def functional_inputs(module):
    """Input ports other than the clock and scan ports, with their widths."""
    ports = []
    for name, direction in module.directions.items():
        if direction != "input" or name in TEST_PORTS:
            continue
        high, low = module.ranges.get(name, (0, 0))
        ports.append((name, abs(high - low) + 1))
    return ports


def harness(inputs):
    """Declarations and the instance of the block, shared by both testbenches."""
    width = sum(bits for _, bits in inputs)
    lines = [f"localparam int INPUT_BITS = {width};", "logic [INPUT_BITS-1:0] inputs;", "", "tunja_sc dut ("]
    connections = ["  .clk (clk)", "  .scan_en (scan_en)", "  .scan_mode (scan_mode)", "  .scan_in (scan_in)",
                   "  .scan_out (scan_out)"]
    low = 0
    for name, bits in inputs:
        connections.append(f"  .{name} (inputs[{low + bits - 1}:{low}])")
        low += bits
    lines.append(",\n".join(connections))
    lines.append(");")
    return "\n".join(lines) + "\n"


# REFERENCE LOAD
# The kit's flop model samples an inverted D on one internal net, and its clock gate
# latches the OR of its enables on another.
SAMPLED_NET = "int_fwire_d"
SAMPLED_LINE = re.compile(r"^\s*not \(int_fwire_d, delayed_D\);", re.M)
GATE_NET = "int_fwire_test"
GATE_LINE = re.compile(r"^\s*or \(int_fwire_test, delayed_ENA, delayed_SE\);", re.M)


def reference_tasks(flops, macros, divider, gates):
    """Tasks that load the reference's flops on one clock edge by forcing the net that
    each samples, free them, and read what they captured. Forcing the flop outputs alone
    would leave the flops' own state behind, which a gated flop shows after the capture.
    The synthesized netlist ties the test enable of its inferred clock gates low, so the
    load opens every gate inside the cell. The divider, which no chain loads, and the SRAM
    outputs, whose contents differ after the shift, are held unknown through the capture
    edge."""
    def path(instance):
        return f"dut.{instance} " if instance.startswith("\\") else f"dut.{instance}"

    lines = [f"localparam int FLOPS = {len(flops)};", "logic [FLOPS-1:0] loaded;", "logic [FLOPS-1:0] captured;", "",
             "task automatic force_state();"]
    lines += [f"  force {path(flop)}.{SAMPLED_NET} = ~loaded[{index}];" for index, flop in enumerate(flops)]
    lines += [f"  force {path(flop)}.{SAMPLED_NET} = 1'bx;" for flop in divider]
    lines += [f"  force {path(gate)}.{GATE_NET} = 1'b1;" for gate in gates]
    lines += [f"  force {path(name)}.{pin} = 'x;" for name, pin in macros]
    lines += ["endtask", "", "task automatic release_state();"]
    lines += [f"  release {path(flop)}.{SAMPLED_NET};" for flop in flops + divider]
    lines += [f"  release {path(gate)}.{GATE_NET};" for gate in gates]
    lines += ["endtask", "", "task automatic release_outputs();"]
    lines += [f"  release {path(name)}.{pin};" for name, pin in macros]
    lines += ["endtask", "", "task automatic read_state();"]
    lines += [f"  captured[{index}] = ~{path(flop)}.QN;" for index, flop in enumerate(flops)]
    lines += ["endtask"]
    return "\n".join(lines) + "\n"


def check_models(models, masters, line, net):
    """Every master must have the internal net that the load forces."""
    for master in masters:
        body = re.search(rf"^module {master}\b.*?^endmodule", models, re.M | re.S)
        if not body or not line.search(body.group(0)):
            raise NetlistError(f"the model of {master} has no {net} net to force")


# PREPARE
def prepare(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("capture.json", "layout.f", "reference.f", "layout.log", "reference.log", "mismatches.txt"):
        (work / stale).unlink(missing_ok=True)

    netlist = Path(args.netlist).resolve()
    reference_netlist = Path(args.reference).resolve()
    layout_module = scan_shift.read_netlist(netlist, args.top)
    layout = scan_shift.Design(layout_module)
    reference_module = scan_shift.read_netlist(reference_netlist, args.top)
    reference = scan_shift.Design(reference_module)

    chains = trace(layout, args.chains)
    order = [flop for chain in chains for flop in chain["flops"]]

    # Every chained flop must be a flop of the reference, and every reference flop but
    # the divider must be chained.
    reference_flops = {name for name, (master, _) in reference.instances.items() if REFERENCE_FLOP.match(master)}
    missing = [flop for flop in order if flop not in reference_flops]
    unchained = sorted(reference_flops - set(order))
    kept_out = scan_shift.unscanned_patterns(args.settings)
    divider = [name for name in unchained
               if any(fnmatch.fnmatchcase(name.removeprefix("\\"), pattern) for pattern in kept_out)]
    unchained = [name for name in unchained if name not in divider]
    if missing or unchained:
        raise NetlistError(f"{len(missing)} chained flops not in the reference (such as {missing[:2]}), "
                           f"{len(unchained)} reference flops in no chain (such as {unchained[:2]})")
    if RESET_FLOP not in order:
        raise NetlistError(f"no {RESET_FLOP} in the chains")
    macros = sorted((name, "rd_out") for name, (master, _) in reference.instances.items() if MACRO.match(master))

    inputs = sorted(functional_inputs(layout_module))
    if inputs != sorted(functional_inputs(reference_module)):
        raise NetlistError("the layout and the reference have different input ports")
    input_bits = sum(bits for _, bits in inputs)

    # Random flop states and inputs. The first pattern sets the reset register, so that
    # the synchronous resets are captured, and the others clear it.
    generator = random.Random(args.seed)
    states = []
    stimulus = []
    for pattern in range(args.patterns):
        state = {flop: generator.getrandbits(1) for flop in order}
        state[RESET_FLOP] = int(pattern == 0)
        states.append(state)
        stimulus.append("".join(str(generator.getrandbits(1)) for _ in range(input_bits)))

    # Layout load: pattern k is shifted in during block k while pattern k-1 is shifted out,
    # so the bit at scan_in in cycle j of a block ends in flop L - j of a chain of L flops.
    length = max(len(chain["flops"]) for chain in chains)
    load = []
    for block in range(args.patterns + 1):
        for cycle in range(length):
            word = []
            for chain in chains:
                position = length - cycle
                if block < args.patterns and position <= len(chain["flops"]):
                    flop = chain["flops"][position - 1]
                    word.append(states[block][flop] ^ chain["parities"][position - 1])
                else:
                    word.append(0)
            load.append("".join(map(str, reversed(word))))
    (work / "load.txt").write_text("\n".join(load) + "\n")
    (work / "inputs.txt").write_text("\n".join(line[::-1] for line in stimulus) + "\n")
    (work / "states.txt").write_text("\n".join("".join(str(state[flop]) for flop in reversed(order))
                                               for state in states) + "\n")

    # Models and sources
    masters = {master for master, _ in layout.instances.values()} | {master for master, _ in reference.instances.values()}
    combined = SimpleNamespace(instances={**layout.instances, **reference.instances})
    models = timed_models(scan_shift.cell_models(args.cells, masters, combined, args.models))
    check_models(models, {master for master, _ in reference.instances.values() if REFERENCE_FLOP.match(master)},
                 SAMPLED_LINE, SAMPLED_NET)
    check_models(models, {master for master, _ in reference.instances.values() if CLOCK_GATE.match(master)},
                 GATE_LINE, GATE_NET)
    (work / "cells.v").write_text(models)
    (work / "capture_dut.svh").write_text(harness(inputs))
    gates = sorted(name for name, (master, _) in reference.instances.items() if CLOCK_GATE.match(master))
    (work / "capture_reference.svh").write_text(reference_tasks(order, macros, divider, gates))

    common = [str((work / "cells.v").resolve())] + [str(Path(path).resolve()) for path in args.models]
    common += [f"+incdir+{work.resolve()}", f"+patterns={args.patterns}", f"+inputs={(work / 'inputs.txt').resolve()}"]
    (work / "layout.f").write_text("\n".join(common + [str(netlist), f"+load={(work / 'load.txt').resolve()}",
                                                       f"+length={length}"]) + "\n")
    (work / "reference.f").write_text("\n".join(common + [str(reference_netlist),
                                                          f"+states={(work / 'states.txt').resolve()}"]) + "\n")
    report = {
        "netlist": str(netlist),
        "reference": str(reference_netlist),
        "patterns": args.patterns,
        "length": length,
        "chains": chains,
        "order": order,
        "states": ["".join(str(state[flop]) for flop in order) for state in states],
        "divider": divider,
        "macros": [name for name, _ in macros],
    }
    (work / "capture.json").write_text(json.dumps(report))
    print(f"scan capture: {len(order)} flops in {len(chains)} chains, {args.patterns} patterns, "
          f"{(args.patterns + 1) * length + args.patterns} cycles; reference {reference_netlist.name}")
    return 0


# CHECK
def layout_captures(log, report):
    """Captured values of every flop for each pattern, read from the unload samples."""
    chains = report["chains"]
    length = report["length"]
    patterns = report["patterns"]
    expected = (patterns + 1) * length
    line_format = re.compile(rf"^UNLOAD (\d+) ([01xXzZ]{{{len(chains)}}})$")
    samples = []
    done = False
    for line in Path(log).read_text(errors="replace").splitlines():
        if line.startswith("UNLOAD DONE"):
            done = line.split()[2:] == [str(expected)]
            continue
        if not line.startswith("UNLOAD "):
            continue
        match = line_format.match(line.strip())
        if not match or int(match.group(1)) != len(samples):
            raise NetlistError(f"unparsed line in {log}: {line.strip()}")
        samples.append(match.group(2).lower())
    if not done or len(samples) != expected:
        raise NetlistError(f"the layout simulation stopped after {len(samples)} of {expected} cycles")

    captures = []
    for pattern in range(patterns):
        values = {}
        block = samples[(pattern + 1) * length:(pattern + 2) * length]
        for index, chain in enumerate(chains):
            size = len(chain["flops"])
            for cycle in range(size):
                position = size - cycle
                character = block[cycle][len(chains) - 1 - index]
                if character in "01":
                    # The sample shows the flop through the rest of the chain's inversions.
                    character = str(int(character) ^ chain["parities"][position - 1] ^ chain["inverted"])
                values[chain["flops"][position - 1]] = character
        captures.append(values)
    return captures


def reference_captures(log, report):
    flops = len(report["order"])
    line_format = re.compile(rf"^CAPTURED (\d+) ([01xXzZ]{{{flops}}})$")
    captures = []
    done = False
    for line in Path(log).read_text(errors="replace").splitlines():
        if line.startswith("CAPTURED DONE"):
            done = line.split()[2:] == [str(report["patterns"])]
            continue
        if not line.startswith("CAPTURED "):
            continue
        match = line_format.match(line.strip())
        if not match or int(match.group(1)) != len(captures):
            raise NetlistError(f"unparsed line in {log}: {line[:80].strip()}")
        bits = match.group(2).lower()[::-1]
        captures.append(dict(zip(report["order"], bits)))
    if not done or len(captures) != report["patterns"]:
        raise NetlistError(f"the reference simulation stopped after {len(captures)} of {report['patterns']} patterns")
    return captures


def unit(flop):
    return flop.removeprefix("\\").split(".")[0]


# UNKNOWNS OF THE LAYOUT
# The reference holds the SRAM outputs and the divider unknown, and the layout's SRAMs
# read unknown data after the shift. Gate-level simulation can then give a layout flop X
# where the reference, built of other gates, gives 0 or 1. Such a value is accepted only
# when a proof shows that the flop's D cone in the layout netlist, with every chained flop
# at its loaded state, every input at its pattern value, and the SRAM outputs and the
# divider free, takes the reference's value for every value of those free bits. A cone
# that can take either value, an undecided proof or a leaf of another kind fails.
class UnknownResolver:
    def __init__(self, report, liberty, work):
        if not liberty:
            raise NetlistError("layout unknowns to resolve, but no Liberty files given (--liberty)")
        if shutil.which("z3") is None:
            raise NetlistError("layout unknowns to resolve, but no z3 on PATH")
        self.report = report
        self.work = Path(work)
        module = scan_shift.read_netlist(report["netlist"], "tunja_sc")
        self.design = scan_shift.Design(module)
        self.module = module
        self.cells = read_liberty(liberty, {master for master, _ in self.design.instances.values()})
        self.driver = {}
        for name, (master, pins) in self.design.instances.items():
            cell = self.cells.get(master)
            for pin, nets in pins.items():
                if MACRO.match(master) and pin.startswith("rd_out") or \
                        cell is not None and cell.pins.get(pin, {}).get("direction") == "output":
                    for net in nets:
                        self.driver[net] = (name, pin)
        self.free_flops = set(report["divider"])
        self.inputs = sorted(functional_inputs(module))

    def leaves(self, pattern):
        """Values of the chained flops' outputs and the input ports in one pattern."""
        state = dict(zip(self.report["order"], self.report["states"][pattern]))
        stimulus = (self.work / "inputs.txt").read_text().split()[pattern][::-1]
        # The capture cycle holds scan_mode high and scan_en low.
        ports = {self.design.root("scan_mode"): "1", self.design.root("scan_en"): "0"}
        low = 0
        for name, bits in self.inputs:
            if name in self.module.ranges:
                first, last = self.module.ranges[name]
                step = 1 if first >= last else -1
                for bit in range(bits):
                    ports[self.design.root(f"{name}[{last + step * bit}]")] = stimulus[low + bit]
            else:
                ports[self.design.root(name)] = stimulus[low]
            low += bits
        return state, ports

    def prove(self, pattern, flop, expected):
        """(True, text) when the D cone of a layout flop takes the expected value for every
        value of its free leaves, else (False, reason)."""
        state, ports = self.leaves(pattern)
        master, pins = self.design.instances[flop]
        if len(pins.get("D", [])) != 1:
            return False, "no single D net"
        names, lines, free, memo = {}, [], [], {}

        def symbol(net):
            names.setdefault(net, f"n{len(names)}")
            return names[net]

        def tree(node, env):
            kind = node[0]
            if kind == "var":
                return env[node[1]]
            if kind == "const":
                return "true" if node[1] else "false"
            if kind == "not":
                return f"(not {tree(node[1], env)})"
            return f"({kind} {' '.join(tree(child, env) for child in node[1:])})"

        def value(net):
            # Iterative depth-first walk: cones run thousands of cells deep.
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                if current in ports:
                    memo[current] = "true" if ports[current] == "1" else "false"
                    stack.pop()
                    continue
                if current not in self.driver:
                    raise NetlistError(f"net {current} has no driver")
                name, pin = self.driver[current]
                cell_master, cell_pins = self.design.instances[name]
                if MACRO.match(cell_master) or name in self.free_flops:
                    lines.append(f"(declare-const {symbol(current)} Bool)")
                    free.append(current)
                    memo[current] = symbol(current)
                    stack.pop()
                    continue
                if name in state:
                    if pin not in ("Q", "QN"):
                        raise NetlistError(f"flop {name} drives the cone from pin {pin}")
                    memo[current] = "true" if (state[name] == "1") == (pin == "Q") else "false"
                    stack.pop()
                    continue
                cell = self.cells.get(cell_master)
                if cell is None or cell.ff or cell.latch or cell.statetable or not cell.pins[pin]["function"]:
                    raise NetlistError(f"cell {name} ({cell_master}) in the cone is no combinational gate")
                inputs = {other: nets[0] for other, nets in cell_pins.items()
                          if cell.pins.get(other, {}).get("direction") == "input" and len(nets) == 1}
                waiting = [net for net in inputs.values() if net not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                env = {other: memo[net] for other, net in inputs.items()}
                lines.append(f"(define-fun {symbol(current)} () Bool {tree(parse_function(cell.pins[pin]['function']), env)})")
                memo[current] = symbol(current)
                stack.pop()
            return memo[net]

        try:
            root = value(pins["D"][0])
        except NetlistError as error:
            return False, str(error)
        # SDFH samples D and shows it inverted at QN; the flop's value is its state.
        want = "true" if expected == "1" else "false"
        smt = self.work / "unknowns" / f"pattern{pattern}_{len(list((self.work / 'unknowns').glob('*.smt2')))}.smt2"
        smt.write_text(f"; {flop} in pattern {pattern}: can D differ from {expected}?\n" + "\n".join(lines) +
                       f"\n(assert (not (= {root} {want})))\n(check-sat)\n")
        try:
            answer = subprocess.run(["z3", f"-T:{PROOF_SECONDS}", str(smt)], capture_output=True, text=True,
                                    timeout=PROOF_SECONDS + 30).stdout.strip()
        except subprocess.TimeoutExpired:
            answer = "timeout"
        if answer == "unsat":
            return True, f"D is {expected} for every value of its {len(free)} free bits (SRAM outputs, divider)"
        if answer == "sat":
            return False, f"D can differ from {expected} as its {len(free)} free bits vary"
        return False, f"the proof gave '{answer or 'nothing'}'"


def check(args):
    report_path = Path(args.work) / "capture.json"
    if not report_path.is_file():
        raise NetlistError(f"no {report_path}")
    report = json.loads(report_path.read_text())
    layout = layout_captures(args.layout_log, report)
    reference = reference_captures(args.reference_log, report)
    order = report["order"]

    failed = 0
    compared_total = masked_total = changed_total = resolved_total = 0
    resolver = None
    (Path(args.work) / "unknowns").mkdir(exist_ok=True)
    for stale in (Path(args.work) / "unknowns").glob("*.smt2"):
        stale.unlink()
    listing = open(Path(args.work) / "mismatches.txt", "w")
    for pattern in range(report["patterns"]):
        loaded = report["states"][pattern]
        mismatches = []
        resolved = []
        compared = masked = changed = 0
        for index, flop in enumerate(order):
            expected = reference[pattern][flop]
            if expected not in "01":
                masked += 1
                continue
            compared += 1
            changed += expected != loaded[index]
            seen = layout[pattern].get(flop, "-")
            if seen == expected:
                continue
            if seen in "xz":
                resolver = resolver or UnknownResolver(report, args.liberty, args.work)
                proven, why = resolver.prove(pattern, flop, expected)
                if proven:
                    resolved.append((flop, expected, seen, why))
                    continue
                seen = f"{seen} ({why})"
            mismatches.append((flop, expected, seen))
        for flop, expected, seen in mismatches:
            listing.write(f"pattern {pattern} flop {flop}: reference {expected}, layout {seen}\n")
        for flop, expected, seen, why in resolved:
            listing.write(f"pattern {pattern} flop {flop}: reference {expected}, layout {seen}; resolved: {why}\n")
            print(f"NOTE pattern {pattern} flop {flop}: layout {seen} where the reference has {expected}; "
                  f"resolved by proof: {why}")
        resolved_total += len(resolved)
        compared_total += compared
        masked_total += masked
        changed_total += changed
        summary = (f"{compared} flops compared, {changed} of them changed by the capture, "
                   f"{masked} unknown in the reference")
        # A capture that changes almost nothing shows that the clock or the gates did not act.
        if not mismatches and changed * 100 >= compared:
            print(f"PASS pattern {pattern}: {summary}")
            continue
        failed += 1
        why = f"{len(mismatches)} mismatches" if mismatches else "too few flops changed"
        print(f"FAIL pattern {pattern}: {why}; {summary}")
        for flop, expected, seen in mismatches[:SHOWN_MISMATCHES]:
            print(f"  flop {flop}: reference {expected}, layout {seen}")
        for name, count in Counter(unit(flop) for flop, _, _ in mismatches).most_common():
            print(f"  unit {name}: {count} mismatches")

    listing.close()
    print(f"NOTE reference unknowns: the divider ({', '.join(report['divider']) or 'none'}) and the outputs of "
          f"{len(report['macros'])} SRAMs are held unknown through the capture edge")
    if failed:
        print(f"FAIL scan capture: {failed} of {report['patterns']} patterns failed")
        return 1
    print(f"PASS scan capture: {report['patterns']} patterns, {compared_total} captured values compared, "
          f"{changed_total} changed, {masked_total} unknown in the reference, "
          f"{resolved_total} unknown in the layout alone and resolved by proof")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare", help="trace the chains, write the models, patterns and harness")
    step.add_argument("--netlist", required=True, help="layout netlist under test")
    step.add_argument("--reference", required=True, help="synthesized netlist with the same flop names")
    step.add_argument("--cells", required=True, help="folder of the kit's cell models")
    step.add_argument("--models", nargs="*", default=[], help="models of the macros")
    step.add_argument("--work", required=True)
    step.add_argument("--top", default="tunja_sc")
    step.add_argument("--settings", default="flow/settings.tcl", help="the flow's settings, for unscanned_flops")
    step.add_argument("--chains", type=int, default=16)
    step.add_argument("--patterns", type=int, default=8)
    step.add_argument("--seed", type=int, default=1)
    step = steps.add_parser("check", help="compare the layout's unloaded captures with the reference")
    step.add_argument("--work", required=True)
    step.add_argument("--layout-log", required=True)
    step.add_argument("--reference-log", required=True)
    step.add_argument("--liberty", nargs="*", default=[],
                      help="Liberty files with the cell functions, for layout unknowns to resolve")
    args = parser.parse_args()
    try:
        return prepare(args) if args.step == "prepare" else check(args)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL scan capture: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
