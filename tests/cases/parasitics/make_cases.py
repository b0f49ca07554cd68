#!/usr/bin/env python3
"""Writes the cases of the parasitics guard (signoff/parasitics_match.py) for layout.def
beside this script, into the folder given: one folder a case, each with a parasitics/
folder of one SPEF and, but for no_report, a sign-off report listing the DEF.

good          the nets that join two pins or more (a, n1, y): passes
missing_net   n1 left out of the SPEF
extra_net     a net that the DEF does not have
wrong_layout  the report lists the DEF with another SHA-256
unlisted      the report lists another DEF
no_report     no report beside the parasitics
not_spef      a SPEF that is not one
"""
import hashlib
import json
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
LAYOUT = HERE / "layout.def"
CASES = {
    "good": ["a", "n1", "y"],
    "missing_net": ["a", "y"],
    "extra_net": ["a", "n1", "y", "stale_net"],
    "wrong_layout": ["a", "n1", "y"],
    "unlisted": ["a", "n1", "y"],
    "no_report": ["a", "n1", "y"],
    "not_spef": None,
}


def spef(nets):
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "tiny"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
             "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*NAME_MAP"]
    lines += [f"*{number} {net}" for number, net in enumerate(nets, 1)] + [""]
    for number in range(1, len(nets) + 1):
        lines += [f"*D_NET *{number} 0.001", "*CONN", "*END", ""]
    return "\n".join(lines) + "\n"


def main():
    out = Path(sys.argv[1])
    root = Path.cwd()
    layout = str(LAYOUT.relative_to(root))
    digest = hashlib.sha256(LAYOUT.read_bytes()).hexdigest()
    for case, nets in CASES.items():
        folder = out / case / "parasitics"
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "SS.spef").write_text("not a parasitics file\n" if nets is None else spef(nets))
        inputs = {layout: digest}
        if case == "wrong_layout":
            inputs = {layout: "0" * 64}
        elif case == "unlisted":
            inputs = {layout.replace("layout.def", "other.def"): digest}
        if case != "no_report":
            (out / case / "report.json").write_text(json.dumps({"inputs": inputs}) + "\n")


if __name__ == "__main__":
    main()
