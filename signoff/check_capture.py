#!/usr/bin/env python3
"""Setup and hold of the scan capture mode on the routed layout, at every corner."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

import parasitics_match
from check_clock_tree import CORNERS, MACROS, PLATFORM, libraries

HERE = Path(__file__).resolve().parent
SHOWN_PATHS = 10

FIGURE = re.compile(r"^CAPTURE (setup|hold) wns (\S+) tns (\S+)$")
COUNT = re.compile(r"^CAPTURE (setup|hold) violations (\d+)$")
PATH = re.compile(r"^CAPTURE path (setup|hold) (\S+) (\S+) (\S+) \| (.*) \| (.*)$")
REGISTERS = re.compile(r"^CAPTURE registers (\d+) clocked (\d+)$")
CLOCK = re.compile(r"^CAPTURE clock (\S+) (\S+)$")
BRANCH_SIZES = re.compile(r"^CAPTURE branch registers clk_axi (\d+) clk (\d+)$")
BRANCH = re.compile(r"^CAPTURE branch (\S+) (setup|hold) (.*)$")
DATA_PINS = re.compile(r"^CAPTURE data pins (\d+)$")
DATA = re.compile(r"^CAPTURE data (setup|hold) (\S+) (\S+) (\S+)$")

failures = []


def check(name, passed, detail):
    print(("PASS " if passed else "FAIL ") + f"{name}: {detail}")
    if not passed:
        failures.append(name)


def run_sessions(def_file, spef_dir, sdc, folder, corners, sessions, timer):
    """One timer session for each corner; each leaves a log of CAPTURE lines."""
    parasitics_match.require(def_file, spef_dir, list(corners), "capture")
    folder.mkdir(parents=True, exist_ok=True)
    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [PLATFORM / "lef" / f"{macro}.lef" for macro in MACROS]
    jobs = {}
    for corner in corners:
        corner_folder = folder / corner
        corner_folder.mkdir(exist_ok=True)
        spef = spef_dir / f"{corner}.spef"
        if not spef.exists():
            raise SystemExit(f"FAIL capture: no parasitics {spef}; run the sign-off first")
        libs = libraries(corner, corner_folder)
        environment = dict(os.environ, CAPTURE_LEFS=" ".join(map(str, lefs)), CAPTURE_LIBS=" ".join(map(str, libs)),
                           CAPTURE_DEF=str(def_file), CAPTURE_SPEF=str(spef), CAPTURE_SDC=str(sdc),
                           FLOW_DIR=str((HERE.parent / "flow").resolve()))
        jobs[corner] = (environment, folder / f"capture_{corner}.log")

    def run(corner):
        environment, log = jobs[corner]
        with open(log, "w") as out:
            result = subprocess.run(timer.split() + [str(HERE / "check_capture.tcl")],
                                    env=environment, stdout=out, stderr=subprocess.STDOUT)
        return corner, log, result.returncode

    with concurrent.futures.ThreadPoolExecutor(max_workers=sessions) as pool:
        return list(pool.map(run, jobs))


def judge(corner, log, returncode):
    text = log.read_text(errors="replace") if log.exists() else ""
    lines = text.splitlines()
    if returncode or "CAPTURE done" not in lines:
        how = "" if returncode is None else f" (exit {returncode})"
        check(f"session/{corner}", False, f"the timer stopped before its last line{how}; see {log}")
        return

    # CLOCKS AND REGISTERS
    clocks = [CLOCK.match(line).groups() for line in lines if CLOCK.match(line)]
    registers = [REGISTERS.match(line).groups() for line in lines if REGISTERS.match(line)]
    if not clocks or len(registers) != 1:
        check(f"session/{corner}", False, f"no clock or register count in {log}")
        return
    total, clocked = map(int, registers[0])
    check(f"clocked/{corner}", total > 0 and clocked >= total,
          f"{clocked} of {total} registers take a clock ({', '.join(f'{name} {period} ps' for name, period in clocks)})")

    # CAPTURE PATHS
    pins = [int(m.group(1)) for m in map(DATA_PINS.match, lines) if m]
    data = [m.groups() for m in map(DATA.match, lines) if m]
    if len(pins) != 1 or pins[0] == 0 or {kind for kind, *_ in data} != {"setup", "hold"}:
        check(f"data/{corner}", False, f"no paths into the registers' data pins in {log}")
    else:
        print(f"NOTE data/{corner}: worst paths into {pins[0]} data pins other than the scan inputs")
        for kind, slack, start, end in data:
            print(f"  {kind} {float(slack):8.1f}  {start} -> {end}")

    # BRANCHES
    sizes = [BRANCH_SIZES.match(line).groups() for line in lines if BRANCH_SIZES.match(line)]
    branches = [BRANCH.match(line).groups() for line in lines if BRANCH.match(line)]
    if len(sizes) != 1 or int(sizes[0][0]) == 0 or len(branches) != 4:
        check(f"branches/{corner}", False, f"no registers found behind the clk_axi mux, or no paths between the branches, in {log}")
    else:
        print(f"NOTE branches/{corner}: {sizes[0][0]} registers behind the clk_axi mux, {sizes[0][1]} on clk; "
              f"worst paths between them into data pins")
        for label, kind, rest in branches:
            words = rest.split()
            if words == ["none"]:
                print(f"  {kind} {label}: no path")
            else:
                print(f"  {kind} {label}: worst {float(words[0]):.1f} ps, {words[1]} -> {words[2]}")

    # SLACK
    figures = {m.group(1): m.groups()[1:] for m in map(FIGURE.match, lines) if m}
    counts = {m.group(1): int(m.group(2)) for m in map(COUNT.match, lines) if m}
    paths = [m.groups() for m in map(PATH.match, lines) if m]
    for kind in ("setup", "hold"):
        if kind not in figures or kind not in counts:
            check(f"{kind}/{corner}", False, f"no {kind} figures in {log}")
            continue
        try:
            wns, tns = (float(value) for value in figures[kind])
        except ValueError:
            check(f"{kind}/{corner}", False, f"unreadable {kind} figures {figures[kind]} in {log}")
            continue
        own = [path for path in paths if path[0] == kind]
        if len(own) != counts[kind]:
            check(f"{kind}/{corner}", False, f"{len(own)} paths listed for {counts[kind]} violations in {log}")
            continue
        check(f"{kind}/{corner}", counts[kind] == 0 and wns >= 0,
              f"WNS {wns:.1f} ps, TNS {tns:.1f} ps, {counts[kind]} violating endpoints")
        for _, slack, start, end, start_gate, end_gate in own[:SHOWN_PATHS]:
            print(f"  {kind} {float(slack):8.1f}  {start} -> {end}")
        if own:
            # Violations by launch and capture branch, where the branch is the last clock
            # gate or mux ahead of the register.
            branches = Counter((path[4], path[5]) for path in own)
            print(f"  {kind} violations by launch and capture branch:")
            for (launch, capture), number in branches.most_common(12):
                worst = min(float(path[1]) for path in own if (path[4], path[5]) == (launch, capture))
                print(f"    {number:6d}  worst {worst:7.1f}  {launch}  ->  {capture}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, help="final DEF")
    parser.add_argument("--spef", type=Path, help="folder of the sign-off's parasitics, one SPEF a corner")
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True, help="folder for the timer's sessions and logs")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--logs", action="store_true", help="judge the logs already in --work")
    parser.add_argument("--sessions", type=int, default=3, help="timer sessions at once")
    parser.add_argument("--timer", help="command line that runs a Tcl script in the timer, the script last")
    args = parser.parse_args()

    work = args.work.resolve()
    if args.logs:
        results = [(corner, work / f"capture_{corner}.log", None) for corner in args.corners]
    else:
        if not args.def_file or not args.spef or not args.timer:
            raise SystemExit("FAIL capture: --def, --spef and --timer are needed unless --logs is given")
        results = run_sessions(args.def_file.resolve(), args.spef.resolve(), args.sdc.resolve(), work,
                               args.corners, args.sessions, args.timer)
    for corner, log, returncode in results:
        judge(corner, log, returncode)
    if failures:
        print(f"FAIL capture: {len(failures)} checks failed")
        return 1
    print("PASS capture")
    return 0


if __name__ == "__main__":
    sys.exit(main())
