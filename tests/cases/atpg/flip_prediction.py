#!/usr/bin/env python3
import json
import shutil
import sys
from pathlib import Path

# Copy a fault pattern check folder with the first known prediction of the first pattern
# inverted, and print the flop whose value now differs.
source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
report = json.loads((source / "chosen.json").read_text())
pattern = report["chosen"][0]
position = {flop: index for index, flop in enumerate(report["flops"])}
for flop in report["order"]:
    index = position[flop]
    if pattern["captured"][index] in "01":
        flipped = "1" if pattern["captured"][index] == "0" else "0"
        pattern["captured"] = pattern["captured"][:index] + flipped + pattern["captured"][index + 1:]
        break
(target / "chosen.json").write_text(json.dumps(report))
print(flop)
