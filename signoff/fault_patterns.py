#!/usr/bin/env python3
"""Patterns of the fault simulator through the scan capture testbench of a layout netlist."""
import argparse
import json
import sys
from pathlib import Path

import scan_capture
import scan_shift
from scan_shift import NetlistError


def read_patterns(path, count):
    patterns = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            raise NetlistError(f"unparsed pattern line in {path}: {line[:60]}")
        patterns.append({"index": int(fields[0]), "origin": fields[1], "inputs": fields[2], "state": fields[3],
                         "captured": fields[4]})
    if len(patterns) < count:
        raise NetlistError(f"{len(patterns)} patterns in {path}, {count} wanted")

    # Half from the random patterns and half from the SAT patterns, spread over each
    chosen = []
    groups = [[p for p in patterns if p["origin"] == "random"], [p for p in patterns if p["origin"] != "random"]]
    wanted = [count - min(count // 2, len(groups[1])), min(count // 2, len(groups[1]))]
    for group, number in zip(groups, wanted):
        if number:
            step = max(1, len(group) // number)
            chosen += [group[k * step] for k in range(number)]
    return chosen


# PREPARE
def prepare(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("chosen.json", "layout.f", "layout.log"):
        (work / stale).unlink(missing_ok=True)
    graph = json.loads((Path(args.coverage) / "graph.json").read_text())
    netlist = Path(args.netlist).resolve()
    if Path(graph["netlist"]).resolve() != netlist:
        raise NetlistError(f"the patterns are of {graph['netlist']}, not of {netlist}")
    chosen = read_patterns(Path(args.coverage) / "patterns.txt", args.patterns)
    flops = graph["flops"]
    for pattern in chosen:
        if len(pattern["state"]) != len(flops) or len(pattern["inputs"]) != len(graph["input_bits"]):
            raise NetlistError(f"pattern {pattern['index']} does not match the graph")

    module = scan_shift.read_netlist(netlist, args.top)
    layout = scan_shift.Design(module)
    chains = scan_capture.trace(layout, args.chains)
    order = [flop for chain in chains for flop in chain["flops"]]
    if sorted(order) != sorted(flops):
        raise NetlistError("the chains and the fault graph hold different flops")

    # The fault graph keeps each flop's state as its QN value, and the testbench's load
    # and unload work on the complement, which the scan input sets.
    position = {flop: index for index, flop in enumerate(flops)}
    states = [{flop: 1 - int(pattern["state"][position[flop]]) for flop in order} for pattern in chosen]

    inputs = sorted(scan_capture.functional_inputs(module))
    bit_index = {bit: index for index, bit in enumerate(graph["input_bits"])}
    stimulus = []
    for pattern in chosen:
        bits = []
        for name, width in inputs:
            for bit in range(width):
                label = f"{name}[{bit}]" if (name in module.ranges) else name
                if label not in bit_index:
                    raise NetlistError(f"input {label} is not an input of the fault graph")
                bits.append(pattern["inputs"][bit_index[label]])
        stimulus.append("".join(bits))

    length = max(len(chain["flops"]) for chain in chains)
    load = []
    for block in range(len(chosen) + 1):
        for cycle in range(length):
            word = []
            for chain in chains:
                place = length - cycle
                if block < len(chosen) and place <= len(chain["flops"]):
                    flop = chain["flops"][place - 1]
                    word.append(states[block][flop] ^ chain["parities"][place - 1])
                else:
                    word.append(0)
            load.append("".join(map(str, reversed(word))))
    (work / "load.txt").write_text("\n".join(load) + "\n")
    (work / "inputs.txt").write_text("\n".join(line[::-1] for line in stimulus) + "\n")

    masters = {master for master, _ in layout.instances.values()}
    models = scan_capture.timed_models(scan_shift.cell_models(args.cells, masters, layout, args.models))
    (work / "cells.v").write_text(models)
    (work / "capture_dut.svh").write_text(scan_capture.harness(inputs))
    files = [str((work / "cells.v").resolve())] + [str(Path(path).resolve()) for path in args.models]
    files += [f"+incdir+{work.resolve()}", f"+patterns={len(chosen)}", f"+inputs={(work / 'inputs.txt').resolve()}",
              str(netlist), f"+load={(work / 'load.txt').resolve()}", f"+length={length}"]
    (work / "layout.f").write_text("\n".join(files) + "\n")
    report = {"patterns": len(chosen), "length": length, "chains": chains, "order": order, "flops": flops,
              "chosen": chosen}
    (work / "chosen.json").write_text(json.dumps(report))
    print(f"fault patterns: {len(chosen)} patterns ({', '.join(str(p['index']) for p in chosen)}) "
          f"of {netlist.name}, {(len(chosen) + 1) * length + len(chosen)} cycles")
    return 0


# CHECK
def check(args):
    work = Path(args.work)
    report = json.loads((work / "chosen.json").read_text())
    captures = scan_capture.layout_captures(args.log, report)
    position = {flop: index for index, flop in enumerate(report["flops"])}
    failed = 0
    compared_total = unknown_total = 0
    for pattern, seen in zip(report["chosen"], captures):
        mismatches = []
        compared = unknown = changed = 0
        for flop in report["order"]:
            predicted = pattern["captured"][position[flop]]
            if predicted == "x":
                unknown += 1
                continue
            compared += 1
            changed += predicted != pattern["state"][position[flop]]
            expected = str(1 - int(predicted))
            if seen.get(flop) != expected:
                mismatches.append((flop, expected, seen.get(flop, "-")))
        compared_total += compared
        unknown_total += unknown
        summary = f"{compared} flops compared, {changed} of them changed by the capture, {unknown} unknown in the prediction"
        if mismatches:
            failed += 1
            print(f"FAIL pattern {pattern['index']} ({pattern['origin']}): {len(mismatches)} mismatches; {summary}")
            for flop, expected, value in mismatches[:8]:
                print(f"  flop {flop}: predicted {expected}, simulated {value}")
        else:
            print(f"PASS pattern {pattern['index']} ({pattern['origin']}): {summary}")
    if failed:
        print(f"FAIL fault patterns: {failed} of {len(report['chosen'])} patterns differ from the simulation")
        return 1
    print(f"PASS fault patterns: {len(report['chosen'])} patterns, {compared_total} captured values equal to "
          f"the prediction, {unknown_total} unknown in the prediction")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare", help="load and stimulus files of chosen patterns")
    step.add_argument("--netlist", required=True)
    step.add_argument("--coverage", required=True, help="work folder of the fault coverage run")
    step.add_argument("--cells", required=True, help="folder of the kit's cell models")
    step.add_argument("--models", nargs="*", default=[], help="models of the macros")
    step.add_argument("--work", required=True)
    step.add_argument("--top", default="tunja_sc")
    step.add_argument("--chains", type=int, default=16)
    step.add_argument("--patterns", type=int, default=8)
    step = steps.add_parser("check", help="compare the unloaded captures with the prediction")
    step.add_argument("--work", required=True)
    step.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        return prepare(args) if args.step == "prepare" else check(args)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL fault patterns: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
