#!/usr/bin/env python3
"""Skew, insertion delay and clock slew of the routed layout, at every corner and mode."""
import argparse
import concurrent.futures
import csv
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

import parasitics_match

# TARGETS
MOST_SKEW_PS = 80.0
MOST_INSERTION_PS = {"clk": 350.0, "clk_axi": 420.0}
TYPICAL_SLEW_PS = 60.0

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
MODES = ("func", "shift")
MACROS = ("fakeram7_2048x39", "fakeram_256x64", "fakeram7_64x256")
HERE = Path(__file__).resolve().parent

failures = []


def check(name, passed, detail):
    print(("PASS " if passed else "FAIL ") + f"{name}: {detail}")
    if not passed:
        failures.append(name)


def libraries(corner, folder):
    """The corner's Liberty files. An ICG whose enable is tied high passes no rising edge
    in OpenSTA, because its falling arc carries a condition; the copies drop that condition
    so that the registers behind the always-enabled gate keep their clock."""
    found = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            found.append(PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib.gz")
        sequential = PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"
        text = sequential.read_text()
        text = re.sub(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
        copy = folder / sequential.name
        copy.write_text(text)
        found.append(copy)
    found += [PLATFORM / "lib" / "NLDM" / f"{macro}.lib" for macro in MACROS]
    return found


def measure(def_file, spef_dir, sdc, folder, sessions, timer):
    """One openroad session for each corner and mode; each writes a table of pins."""
    parasitics_match.require(def_file, spef_dir, list(CORNERS), "clock_tree")
    folder.mkdir(parents=True, exist_ok=True)
    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [PLATFORM / "lef" / f"{macro}.lef" for macro in MACROS]
    jobs = {}
    for corner in CORNERS:
        corner_folder = folder / corner
        corner_folder.mkdir(exist_ok=True)
        libs = libraries(corner, corner_folder)
        spef = spef_dir / f"{corner}.spef"
        if not spef.exists():
            raise SystemExit(f"FAIL clock_tree: no parasitics {spef}; run the sign-off first")
        for mode in MODES:
            table = folder / f"{mode}_{corner}.csv"
            environment = dict(os.environ, CLOCK_LEFS=" ".join(map(str, lefs)), CLOCK_LIBS=" ".join(map(str, libs)),
                               CLOCK_DEF=str(def_file), CLOCK_SPEF=str(spef), CLOCK_SDC=str(sdc), CLOCK_MODE=mode,
                               CLOCK_OUT=str(table), FLOW_DIR=str(Path(sdc).resolve().parent))
            jobs[(mode, corner)] = (table, environment, folder / f"{mode}_{corner}.log")

    def run(key):
        table, environment, log = jobs[key]
        with open(log, "w") as out:
            result = subprocess.run(timer.split() + [str(HERE / "clock_arrivals.tcl")],
                                    env=environment, stdout=out, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not table.exists():
            raise SystemExit(f"FAIL clock_tree: the timer stopped at {key[0]} {key[1]}; see {log}")
        return key, table

    with concurrent.futures.ThreadPoolExecutor(max_workers=sessions) as pool:
        return dict(pool.map(run, jobs))


def read_table(path):
    rows = list(csv.DictReader(open(path)))
    if not rows or set(rows[0]) != {"kind", "clock", "pin", "early", "late", "slew"}:
        raise SystemExit(f"FAIL clock_tree: {path} is no table of clock pins")
    for row in rows:
        for key in ("early", "late", "slew"):
            row[key] = float(row[key])
    return rows


def slew_limit(sdc):
    """The SDC's limit on clock-path slew, or None."""
    for line in open(sdc):
        match = re.match(r"\s*set_max_transition\s+(.*)$", line)
        if match and "-clock_path" in match.group(1):
            numbers = re.findall(r"(?<![\w.-])(\d+(?:\.\d+)?)(?![\w.])", match.group(1))
            return float(numbers[0])
    return None


def judge(tables, sdc, table_out):
    limit = slew_limit(sdc)
    macro_rows = {}
    rows_of = {key: read_table(path) for key, path in tables.items()}

    # The divider is found as the source of clk_axi in the functional mode alone, and
    # it stays the clock's generator, no sink of the tree, in every mode.
    generators = {row["pin"] for rows in rows_of.values() for row in rows if row["kind"] == "generator"}
    for (mode, corner), rows in sorted(rows_of.items()):
        # Arrivals are taken midway between early and late, as for the port budgets. A
        # register that the timer lists under clk and under clk_axi, which comes from it,
        # counts for clk_axi alone, the clock with fewer registers.
        sinks = [row for row in rows if row["kind"] in ("flop", "sram") and row["pin"] not in generators]
        sizes = {}
        for row in sinks:
            sizes[row["clock"]] = sizes.get(row["clock"], 0) + 1
        owner = {}
        for row in sinks:
            if row["pin"] not in owner or sizes[row["clock"]] < sizes[owner[row["pin"]]]:
                owner[row["pin"]] = row["clock"]
        sinks = [row for row in sinks if owner[row["pin"]] == row["clock"]]
        for clock in sorted({row["clock"] for row in sinks}):
            arrivals = [(row["early"] + row["late"]) / 2 for row in sinks if row["clock"] == clock]
            pins = [row["pin"] for row in sinks if row["clock"] == clock]
            latest, earliest = max(arrivals), min(arrivals)
            check(f"skew/{mode}/{corner}/{clock}", latest - earliest <= MOST_SKEW_PS,
                  f"{latest - earliest:.1f} ps across {len(arrivals)} pins (earliest {pins[arrivals.index(earliest)]} "
                  f"{earliest:.1f}, latest {pins[arrivals.index(latest)]} {latest:.1f}), limit {MOST_SKEW_PS:.0f}")
            most = MOST_INSERTION_PS.get(clock, MOST_INSERTION_PS["clk"])
            check(f"insertion/{mode}/{corner}/{clock}", latest <= most, f"{latest:.1f} ps, limit {most:.0f}")
        for row in sinks:
            if row["kind"] == "sram":
                flops = [(other["early"] + other["late"]) / 2 for other in sinks
                         if other["kind"] == "flop" and other["clock"] == row["clock"]]
                macro_rows.setdefault(row["pin"], {})[(mode, corner)] = ((row["early"] + row["late"]) / 2,
                                                                          sum(flops) / len(flops))

        tree = [row for row in rows if row["kind"] in ("tree", "flop", "sram")]
        worst = max(tree, key=lambda row: row["slew"])
        if limit is None:
            check(f"slew/{mode}/{corner}", False, f"the SDC sets no clock-path slew limit; worst clock pin "
                  f"{worst['pin']} {worst['slew']:.1f} ps over {len(tree)} pins")
        else:
            over = [row for row in tree if row["slew"] > limit]
            check(f"slew/{mode}/{corner}", not over,
                  f"{len(over)} of {len(tree)} clock pins over {limit:.0f} ps, worst {worst['pin']} {worst['slew']:.1f}")
        if corner == "TT":
            pins = [row for row in rows if row["kind"] in ("flop", "sram")]
            latest = max(pins, key=lambda row: row["slew"])
            over = [row for row in pins if row["slew"] > TYPICAL_SLEW_PS]
            check(f"register_slew/{mode}/{corner}", not over,
                  f"{len(over)} of {len(pins)} register and SRAM clock pins over {TYPICAL_SLEW_PS:.0f} ps, "
                  f"worst {latest['pin']} {latest['slew']:.1f}")

    # MACRO INSERTION TABLE
    if table_out and macro_rows:
        table_out.parent.mkdir(parents=True, exist_ok=True)
        with open(table_out, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["pin", "mode", "corner", "insertion_ps", "mean_flop_insertion_ps", "early_ps"])
            for pin in sorted(macro_rows):
                for (mode, corner), (arrival, mean) in sorted(macro_rows[pin].items()):
                    writer.writerow([pin, mode, corner, f"{arrival:.1f}", f"{mean:.1f}", f"{mean - arrival:.1f}"])
        print(f"wrote {table_out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, help="final DEF")
    parser.add_argument("--spef", type=Path, help="folder of the sign-off's parasitics, one SPEF a corner")
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--work", type=Path, help="folder for the timer's sessions and tables")
    parser.add_argument("--tables", type=Path, nargs="*", help="tables MODE_CORNER.csv measured before")
    parser.add_argument("--macro-table", type=Path, help="CSV of the SRAMs' clock insertion, for the hand-off")
    parser.add_argument("--sessions", type=int, default=6, help="timer sessions at once")
    parser.add_argument("--timer", help="command line that runs a Tcl script in the timer, the script last")
    args = parser.parse_args()

    if args.tables:
        tables = {}
        for path in args.tables:
            mode, corner = path.stem.split("_")[-2:]
            tables[(mode, corner)] = path
    else:
        if not args.timer:
            raise SystemExit("FAIL clock_tree: no --timer command to measure with")
        tables = measure(args.def_file.resolve(), args.spef.resolve(), args.sdc.resolve(), args.work.resolve(),
                         args.sessions, args.timer)
    expected = {(mode, corner) for mode in MODES for corner in CORNERS}
    if not args.tables and set(tables) != expected:
        raise SystemExit("FAIL clock_tree: a corner or mode was not measured")
    judge(tables, args.sdc, args.macro_table)
    if failures:
        print(f"FAIL clock_tree: {len(failures)} checks failed")
        return 1
    print("PASS clock_tree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
