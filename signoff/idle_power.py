#!/usr/bin/env python3
import argparse
import json
import pathlib
import subprocess
import sys

LIMIT_PCT = 15.0
CONFIG = "signoff/tunja_sc.toml"
# Windows by the FIGURE names that the workload run prints
WINDOWS = {
    "idle": ("idle_start_ns", "idle_end_ns"),
    "busy": ("busy_start_ns", "busy_end_ns"),
}


def run_power(name, out, layout, config):
    start, end = WINDOWS[name]
    command = ["signoff", "run", config, "--only", "power", "-D", f"layout={layout}",
               "-D", f"power_from={start}", "-D", f"power_to={end}", "--out", str(out)]
    print(" ".join(command), flush=True)
    subprocess.run(command, check=False)
    return out / "report.json"


# Standard-cell power is the run's power less the macros' and the pads'.
def cell_power(report_path):
    report = json.loads(pathlib.Path(report_path).read_text())
    figures = report.get("figures", {})
    missing = [key for key in ("power_mw", "macro_power_mw") if key not in figures]
    if missing:
        raise SystemExit(f"FAIL {report_path}: no figure {', '.join(missing)}")
    total = float(figures["power_mw"])
    macros = float(figures["macro_power_mw"])
    pads = float(figures.get("pad_power_mw", 0.0))
    cells = total - macros - pads
    if cells <= 0.0:
        raise SystemExit(f"FAIL {report_path}: standard-cell power {cells:.4f} mW is not positive")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", nargs=2, metavar=("IDLE", "BUSY"),
                        help="judge two existing report.json files instead of running")
    parser.add_argument("--config", default=CONFIG, help="sign-off configuration of the layout")
    parser.add_argument("--out", default="build/power_windows")
    parser.add_argument("--layout", default="build/flow", help="folder of the final DEF and GDS")
    args = parser.parse_args()

    if args.reports:
        idle_report, busy_report = args.reports
    else:
        out = pathlib.Path(args.out)
        idle_report = run_power("idle", out / "idle", args.layout, args.config)
        busy_report = run_power("busy", out / "busy", args.layout, args.config)

    idle = cell_power(idle_report)
    busy = cell_power(busy_report)
    ratio = 100.0 * idle / busy
    print(f"standard-cell power: idle {idle:.3f} mW, busy {busy:.3f} mW, ratio {ratio:.1f}%")
    if ratio > LIMIT_PCT:
        print(f"FAIL idle power is {ratio:.1f}% of full load, over {LIMIT_PCT:.0f}%")
        return 1
    print(f"PASS idle power within {LIMIT_PCT:.0f}% of full load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
