#!/usr/bin/env python3
"""The ten worst setup paths at SS and hold paths at FF of a routed layout, by class."""
import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

import parasitics_match
from check_clock_tree import MACROS, PLATFORM, libraries

HERE = Path(__file__).resolve().parent
KEEP = 10

# SESSIONS
# Setup is read at the slow corner and hold at the fast one, in both modes.
TABLES = {
    "setup_func_SS": ("func", "SS", "max"),
    "setup_shift_SS": ("shift", "SS", "max"),
    "hold_func_FF": ("func", "FF", "min"),
    "hold_shift_FF": ("shift", "FF", "min"),
}
CORNERS = ("SS", "FF")


class ReportError(Exception):
    pass


def run_sessions(def_file, spef_dir, sdc, folder, sessions, timer):
    """One timer session for each table; each writes the report TABLE.rpt."""
    folder.mkdir(parents=True, exist_ok=True)
    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [PLATFORM / "lef" / f"{macro}.lef" for macro in MACROS]
    for corner in CORNERS:
        if not (spef_dir / f"{corner}.spef").exists():
            raise SystemExit(f"FAIL worst_paths: no parasitics {spef_dir / corner}.spef; run the sign-off first")
    for path in [def_file, sdc] + lefs:
        if not path.exists():
            raise SystemExit(f"FAIL worst_paths: no file {path}")
    parasitics_match.require(def_file, spef_dir, list(CORNERS), "worst_paths")
    jobs = {}
    for table, (mode, corner, side) in TABLES.items():
        corner_folder = folder / corner
        corner_folder.mkdir(exist_ok=True)
        spef = spef_dir / f"{corner}.spef"
        report = folder / f"{table}.rpt"
        report.unlink(missing_ok=True)
        environment = dict(os.environ, WORST_LEFS=" ".join(map(str, lefs)),
                           WORST_LIBS=" ".join(map(str, libraries(corner, corner_folder))),
                           WORST_DEF=str(def_file), WORST_SPEF=str(spef), WORST_SDC=str(sdc), WORST_MODE=mode,
                           WORST_SIDE=side, WORST_COUNT=str(KEEP), WORST_REPORT=str(report),
                           FLOW_DIR=str(sdc.parent))
        jobs[table] = (report, environment, folder / f"{table}.log")

    def run(table):
        report, environment, log = jobs[table]
        with open(log, "w") as out:
            result = subprocess.run(timer.split() + [str(HERE / "worst_paths.tcl")],
                                    env=environment, stdout=out, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not report.exists():
            raise SystemExit(f"FAIL worst_paths: the timer stopped at {table}; see {log}")
        return table, report

    with concurrent.futures.ThreadPoolExecutor(max_workers=sessions) as pool:
        return dict(pool.map(run, jobs))


# REPORT PARSING
# Reports in the timer's full_clock format, times in ps.
PIN_LINE = re.compile(r"^\s*(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
TERMS = ("clock source latency", "clock uncertainty", "clock reconvergence pessimism", "library setup time",
         "library hold time", "input external delay", "output external delay", "clock gating setup time",
         "clock gating hold time", "recovery time", "removal time")
TERM_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(" + "|".join(TERMS) + r")$")
EDGE_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+) \((rise|fall) edge\)$")
TOTAL_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
POINT_LINE = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
DESCRIPTION_LINE = re.compile(r"^\s+\((.*)\)$")
HEADER_LINE = re.compile(r"^(Fanout\s+)?(Cap\s+)?(Slew\s+)?Delay\s+Time\s+Description$")
WORST_LINE = re.compile(r"^worst slack (?:max |min )?(-?\d+\.\d+)$")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def parse_path(lines, report):
    """One path: its points, clocks, the pins and terms of each side, totals and slack."""
    where = f"{report}:{lines[0][0]}"
    path = {"pins": []}
    section = None
    pending = None
    for number, line in lines:
        place = f"{report}:{number}"
        if not line.strip() or re.fullmatch(r"-+", line.strip()) or HEADER_LINE.match(line.strip()):
            continue
        match = POINT_LINE.match(line)
        if match:
            key = match.group(1).lower()
            path[key] = match.group(2)
            path[key + "_description"] = match.group(3)
            pending = None if match.group(3) else key
            continue
        match = DESCRIPTION_LINE.match(line)
        if match and pending:
            path[pending + "_description"] = match.group(1)
            pending = None
            continue
        match = re.match(r"^Path (Group|Type): (\S+)$", line)
        if match:
            path[match.group(1).lower()] = match.group(2)
            continue
        match = EDGE_LINE.match(line)
        if match:
            if section not in (None, "after arrival"):
                raise ReportError(f"{place}: clock edge inside a path")
            section = "launch" if section is None else "capture"
            path[section + "_clock"] = match.group(3)
            path[section + "_edge"] = float(match.group(2))
            continue
        if section is None:
            raise ReportError(f"{place}: cannot parse '{line.strip()}'")
        match = PIN_LINE.match(line)
        if match:
            delay, time, _, pin, master = match.groups()
            path["pins"].append((section, pin, master, float(delay or 0), float(time)))
            continue
        match = TERM_LINE.match(line)
        if match:
            delay, time, term = match.groups()
            path["pins"].append((section, term, None, float(delay), float(time)))
            continue
        match = TOTAL_LINE.match(line)
        if match:
            if match.group(2) == "data arrival time" and section == "launch":
                path["arrival"] = float(match.group(1))
                section = "after arrival"
            elif match.group(2) == "data required time" and "required" not in path:
                path["required"] = float(match.group(1))
            continue
        match = SLACK_LINE.match(line)
        if match:
            path["slack"] = float(match.group(1))
            continue
        raise ReportError(f"{place}: cannot parse '{line.strip()}'")

    for key in ("startpoint", "endpoint", "startpoint_description", "endpoint_description", "type",
                "launch_clock", "capture_clock", "arrival", "required", "slack"):
        if path.get(key) is None:
            raise ReportError(f"{where}: path without {key.replace('_', ' ')}")
    return describe(path, where)


def describe(path, where):
    launch = [entry for entry in path["pins"] if entry[0] == "launch"]
    capture = [entry for entry in path["pins"] if entry[0] == "capture"]
    start, end = path["startpoint"], path["endpoint"]
    start_port = "input port" in path["startpoint_description"]
    end_port = "output port" in path["endpoint_description"]

    # Launch latency is the clock's arrival at the start register, or at the register
    # that an input port's budget counts from.
    data_from = None
    start_master = None
    for index, (_, name, master, delay, time) in enumerate(launch):
        if start_port and name == "input external delay" and master is None:
            launch_latency = time - delay - path["launch_edge"]
            data_from = index + 1
            break
        if not start_port and master and instance_of(name) == start:
            launch_latency = time - path["launch_edge"]
            start_master = master
            data_from = index + 1
            break
    if data_from is None:
        raise ReportError(f"{where}: no clock arrival at startpoint {start}")
    data = [entry for entry in launch[data_from:] if entry[2]]
    if not data:
        raise ReportError(f"{where}: no data path from {start}")

    # Each data pin must follow the one before by its own delay, so no cell is missing.
    previous = launch[data_from - 1][4]
    for _, name, _, delay, time in data:
        if abs(previous + delay - time) > 0.02:
            raise ReportError(f"{where}: {name} at {time} does not follow {previous} by {delay}")
        previous = time

    end_pin, end_master = data[-1][1], data[-1][2]
    if end_port and end_pin != end or not end_port and instance_of(end_pin) != end:
        raise ReportError(f"{where}: data path ends at {end_pin}, not at {end}")
    cells = {instance_of(name) for _, name, master, _, _ in data if master not in ("in", "out")} - {start, end, None}

    # Capture latency likewise, at the end register or at an output's reference register.
    capture_latency = None
    for _, name, master, delay, time in capture:
        if end_port and name == "output external delay" and master is None:
            capture_latency = time - delay - path["capture_edge"]
        elif not end_port and master and instance_of(name) == end:
            capture_latency = time - path["capture_edge"]
    if capture_latency is None:
        raise ReportError(f"{where}: no clock arrival at endpoint {end}")
    pessimism = sum(delay for _, name, master, delay, _ in capture
                    if name == "clock reconvergence pessimism" and master is None)

    sign = 1 if path["type"] == "max" else -1
    if abs(sign * (path["required"] - path["arrival"]) - path["slack"]) > 0.011:
        raise ReportError(f"{where}: slack {path['slack']} is not {path['required']} against {path['arrival']}")

    if end_port:
        end_kind = "port"
    elif end_master.startswith("fakeram"):
        end_kind = "sram"
    elif end_master.startswith("ICG"):
        end_kind = "gate"
    else:
        end_kind = "cell"
    return {
        "start": start, "end": end, "end_full_pin": end_pin, "end_pin": end_pin.rsplit("/", 1)[-1],
        "start_kind": "port" if start_port else ("sram" if start_master.startswith("fakeram") else "cell"),
        "end_kind": end_kind, "launch_clock": path["launch_clock"], "capture_clock": path["capture_clock"],
        "depth": len(cells), "launch_latency": launch_latency, "capture_latency": capture_latency,
        "pessimism": pessimism, "slack": path["slack"], "side": path["type"],
    }


def read_report(report, side):
    """Every path of one report; the report must be whole and agree with its worst slack."""
    text = Path(report).read_text().splitlines()
    if not text or text[-1] != "end of report":
        raise ReportError(f"{report}: report is empty or cut short")
    worst = None
    blocks, current = [], None
    for number, line in enumerate(text[:-1], 1):
        match = WORST_LINE.match(line.strip())
        if match:
            worst = float(match.group(1))
            continue
        if line.startswith("Startpoint:"):
            current = []
            blocks.append(current)
        if current is None:
            if line.strip():
                raise ReportError(f"{report}:{number}: cannot parse '{line.strip()}'")
            continue
        current.append((number, line))
    if not blocks:
        raise ReportError(f"{report}: no paths")
    if worst is None:
        raise ReportError(f"{report}: no worst slack line")
    paths = [parse_path(block, report) for block in blocks]
    for path in paths:
        if path["side"] != side:
            raise ReportError(f"{report}: a {path['side']} path in the {side} report")
    paths.sort(key=lambda path: path["slack"])
    if abs(paths[0]["slack"] - worst) > 0.011:
        raise ReportError(f"{report}: worst path {paths[0]['slack']} but worst slack {worst}")
    return paths


# CLASSES
def classify(path):
    start, end = path["start_kind"], path["end_kind"]
    if start == "sram" and end == "sram":
        return "SRAM to SRAM"
    if start == "sram":
        return "SRAM to flop"
    if end == "sram":
        return "flop to SRAM"
    if start == "port":
        return "input port"
    if end == "port":
        return "output port"
    if path["launch_clock"] != path["capture_clock"]:
        return f"{path['launch_clock']} to {path['capture_clock']}"
    if end == "gate":
        return "clock gate enable"
    # A hop into a scan input is a chain path in either mode, because scan_en is a timed
    # port in the functional mode and no constant.
    if path["end_pin"] == "SI":
        return "scan"
    return "flop to flop"


def note(path, kind):
    """What would move the path, from its class and whichever term of it stands out."""
    # Skew as the check sees it: capture less launch, with the pessimism given back on the
    # shared part of the tree, so that an SRAM read into its own write shows none.
    skew = path["capture_latency"] + path["pessimism"] - path["launch_latency"]
    depth = path["depth"]
    if path["side"] == "max":
        if path["slack"] > 1000:
            return f"met by {path['slack'] / 1000:.1f} ns; not limiting"
        if kind in ("clk_axi to clk", "clk to clk_axi"):
            return (f"launch {-skew:.0f} ps after capture across the divider: an earlier clk_axi branch "
                    f"or a shorter sum ({depth} cells)")
        if kind == "SRAM to SRAM":
            return f"read into the same macro's write in one cycle through {depth} cells: faster merge logic"
        if kind == "SRAM to flop":
            return f"SRAM access time ahead of {depth} cells: register the read data next to the macro"
        if kind == "flop to SRAM":
            return f"{depth} cells into the SRAM's setup: shorten the wire to its pins or take its clock later"
        if kind in ("input port", "output port"):
            return f"port budget and {depth} cells: a port register nearer the pin"
        if skew < -15:
            return f"capture {-skew:.0f} ps ahead of launch: delay the capture branch"
        return f"{depth} cells between the registers: upsize or move them closer"
    if kind == "scan":
        hop = "direct scan hop" if depth == 0 else f"scan hop through {depth} cell{'s' if depth > 1 else ''}"
        return f"{hop}, capture {skew:.0f} ps after launch: a hold buffer on SI or a closer clock leaf"
    if kind in ("SRAM to flop", "flop to SRAM"):
        return f"hold at the macro with skew {skew:.0f} ps: a hold buffer beside the pin"
    if kind in ("input port", "output port"):
        return "minimum port budget of 0 ps: a hold buffer beside the pin"
    return f"{depth} cells, capture {skew:.0f} ps after launch: a hold buffer at the endpoint"


# COMPARISON
def signoff_slacks(report):
    """Slacks in ps by endpoint pin, from a sign-off timing report written in ns."""
    slacks = {}
    last_pin = None
    ended = False
    for line in Path(report).read_text().splitlines():
        if line.startswith("Startpoint:"):
            last_pin, ended = None, False
        match = re.search(r"\s([\^v])\s+(\S+) \((\S+)\)$", line)
        if match and not ended:
            last_pin = match.group(2)
        if line.strip().endswith("data arrival time"):
            ended = True
        match = SLACK_LINE.match(line)
        if match and last_pin:
            slacks.setdefault(last_pin, float(match.group(1)) * 1000)
    if not slacks:
        raise ReportError(f"{report}: no slack in the sign-off's report")
    return slacks


# TABLES
COLUMNS = ["table", "rank", "start", "end", "class", "depth", "launch_latency_ps", "capture_latency_ps",
           "pessimism_ps", "slack_ps", "estimate", "signoff_slack_ps", "note"]


def rows_of(reports, compare):
    rows = []
    for table, (mode, corner, side) in TABLES.items():
        if table not in reports:
            raise ReportError(f"no report for {table}")
        paths = read_report(reports[table], side)[:KEEP]
        if len(paths) < KEEP:
            raise ReportError(f"{reports[table]}: {len(paths)} paths, {KEEP} wanted")
        theirs = {}
        if compare:
            theirs = signoff_slacks(compare / mode / corner / ("setup.rpt" if side == "max" else "hold.rpt"))
        for rank, path in enumerate(paths, 1):
            kind = classify(path)
            rows.append({
                "table": table, "rank": rank, "start": path["start"], "end": path["end"], "class": kind,
                "depth": path["depth"], "launch_latency_ps": f"{path['launch_latency']:.1f}",
                "capture_latency_ps": f"{path['capture_latency']:.1f}", "pessimism_ps": f"{path['pessimism']:.1f}",
                "slack_ps": f"{path['slack']:.1f}",
                "estimate": "yes" if "SRAM" in kind else "",
                "signoff_slack_ps": f"{theirs[path['end_full_pin']]:.1f}" if path["end_full_pin"] in theirs else "",
                "note": note(path, kind),
            })
    return rows


def write_csv(rows, path):
    with open(path, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)


def write_excerpt(rows, path):
    """The tables as reStructuredText list tables, for the run record. Hold is one table
    over both modes, because their lists differ in few paths."""
    def of(table):
        return [dict(row, modes=table.split("_")[1]) for row in rows if row["table"] == table]

    merged = {}
    for row in of("hold_func_FF") + of("hold_shift_FF"):
        key = (row["start"], row["end"])
        if key in merged and merged[key]["slack_ps"] == row["slack_ps"]:
            merged[key]["modes"] += ", " + row["modes"]
        elif key not in merged or float(row["slack_ps"]) < float(merged[key]["slack_ps"]):
            merged[key] = row
    hold = sorted(merged.values(), key=lambda row: float(row["slack_ps"]))[:KEEP]
    tables = [("Setup, functional mode, SS", of("setup_func_SS"), False),
              ("Setup, scan shift, SS", of("setup_shift_SS"), False),
              ("Hold, FF", hold, True)]

    lines = []
    for title, table_rows, with_modes in tables:
        header = ["rank", "start", "end", "class", "depth", "launch (ps)", "capture (ps)", "slack (ps)"]
        header += ["modes"] if with_modes else []
        header += ["what would move it"]
        lines += [f".. list-table:: {title}", "   :header-rows: 1", ""]
        lines.append("   * - " + header[0])
        lines += ["     - " + cell for cell in header[1:]]
        for rank, row in enumerate(table_rows, 1):
            slack = row["slack_ps"] + (" (est.)" if row["estimate"] else "")
            cells = [str(rank), f"``{row['start']}``", f"``{row['end']}``", row["class"], str(row["depth"]),
                     row["launch_latency_ps"], row["capture_latency_ps"], slack]
            cells += [row["modes"]] if with_modes else []
            cells.append(row["note"])
            lines.append("   * - " + cells[0])
            lines += ["     - " + cell for cell in cells[1:]]
        lines.append("")
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, help="final DEF")
    parser.add_argument("--spef", type=Path, help="folder of the sign-off's parasitics, one SPEF a corner")
    parser.add_argument("--sdc", type=Path, default=Path("flow/tunja_sc.sdc"))
    parser.add_argument("--work", type=Path, required=True, help="folder for the sessions, the CSV and the excerpt")
    parser.add_argument("--reports", type=Path, nargs="*", help="reports TABLE.rpt written before, in place of sessions")
    parser.add_argument("--compare", type=Path, help="sign-off timing folder, MODE/CORNER/{setup,hold}.rpt")
    parser.add_argument("--sessions", type=int, default=4, help="timer sessions at once")
    parser.add_argument("--timer", help="command line that runs a Tcl script in the timer, the script last")
    args = parser.parse_args()

    try:
        if args.reports:
            reports = {path.stem: path for path in args.reports}
        else:
            if not args.def_file or not args.spef or not args.timer:
                raise SystemExit("FAIL worst_paths: --def, --spef and --timer are needed without --reports")
            reports = run_sessions(args.def_file.resolve(), args.spef.resolve(), args.sdc.resolve(),
                                   args.work.resolve(), args.sessions, args.timer)
        rows = rows_of(reports, args.compare)
    except ReportError as error:
        print(f"FAIL worst_paths: {error}")
        return 1

    args.work.mkdir(parents=True, exist_ok=True)
    write_csv(rows, args.work / "worst_paths.csv")
    write_excerpt(rows, args.work / "worst_paths.rst")
    for table in TABLES:
        worst = next(row for row in rows if row["table"] == table)
        print(f"PASS {table}: worst {worst['slack_ps']} ps, {worst['start']} to {worst['end']} ({worst['class']})")
    print(f"wrote {args.work / 'worst_paths.csv'} and {args.work / 'worst_paths.rst'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
