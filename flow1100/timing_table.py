#!/usr/bin/env python3
"""Failing setup endpoints of a stage's report, grouped by class, as a reStructuredText table."""
import argparse
import statistics
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "signoff"))
from worst_paths import ReportError, read_report  # noqa: E402

CONFIG_PREFIXES = ("u_regs.cfg_", "u_regs.u_cfg")


def unit_of(name, kind):
    if kind == "port":
        return "port"
    return name.split(".", 1)[0] if "." in name else "top"


def class_of(path):
    start_unit = unit_of(path["start"], path["start_kind"])
    end_unit = unit_of(path["end"], path["end_kind"])
    if path["start_kind"] == "sram" and path["end_kind"] == "sram":
        kind = "SRAM to SRAM"
    elif path["start_kind"] == "sram":
        kind = "from SRAM"
    elif path["end_kind"] == "sram":
        kind = "into SRAM"
    elif path["start"].startswith(CONFIG_PREFIXES):
        kind = "from configuration"
    elif path["end_kind"] == "gate":
        kind = "clock gate enable"
    else:
        kind = "logic"
    clocks = f"{path['launch_clock']} to {path['capture_clock']}"
    return start_unit, end_unit, clocks, kind


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    # The report names its corner above each path, which the parser of full reports does
    # not take; the lines go, and nothing else changes.
    text = Path(args.report).read_text().splitlines(keepends=True)
    plain = Path(args.out).with_suffix(".rpt")
    plain.write_text("".join(line for line in text if not line.startswith("Corner: ")))
    try:
        paths = read_report(plain, "max")
    except ReportError as error:
        raise SystemExit(f"FAIL timing table: {error}")
    groups = defaultdict(list)
    for path in paths:
        groups[class_of(path)].append(path)

    lines = [args.title, "", ".. list-table::", "   :header-rows: 1", "",
             "   * - start unit", "     - end unit", "     - clocks", "     - class", "     - endpoints",
             "     - worst (ps)", "     - TNS (ns)", "     - depth (median, max)", "     - skew (mean ps)"]
    order = sorted(groups.items(), key=lambda item: min(path["slack"] for path in item[1]))
    for (start_unit, end_unit, clocks, kind), members in order:
        slacks = [path["slack"] for path in members]
        depths = [path["depth"] for path in members]
        skews = [path["capture_latency"] - path["launch_latency"] for path in members]
        lines += [f"   * - {start_unit}", f"     - {end_unit}", f"     - {clocks}", f"     - {kind}",
                  f"     - {len(members)}", f"     - {min(slacks):.1f}", f"     - {sum(slacks) / 1000:.2f}",
                  f"     - {statistics.median(depths):.0f}, {max(depths)}", f"     - {statistics.mean(skews):+.1f}"]
    total = sum(path["slack"] for path in paths)
    lines += ["", f"{len(paths)} failing endpoints, worst {paths[0]['slack']:.1f} ps, TNS {total / 1000:.2f} ns.", ""]
    Path(args.out).write_text("\n".join(lines))
    print("\n".join(lines[-2:]))


if __name__ == "__main__":
    main()
