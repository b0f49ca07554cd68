#!/usr/bin/env python3
"""Whether a folder of parasitics belongs to a routed DEF.

The own checks that time a layout read the sign-off's extraction from its folder. A
folder left by an earlier sign-off of another layout reads without an error and gives
wrong figures, so before any timing:
- the sign-off report beside the folder (report.json in its parent) must list the DEF
  among its inputs, by the same path from the project's root, with the DEF's SHA-256;
- every SPEF of the folder must hold exactly the DEF's nets that join two pins or more,
  by name.
A missing report, a DEF that the report does not list, a SPEF that cannot be read and
each difference fail.
"""
import argparse
import hashlib
import json
import sys
from pathlib import Path

SHOWN = 5


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def def_nets(path):
    """Names of the nets in the NETS section that join two pins or more. A net on one
    pin alone (an unused output) has no wire, and the extraction leaves it out."""
    connected, inside, reading, name, found = set(), False, False, None, 0
    with open(path) as text:
        for line in text:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                if reading and found > 1:
                    connected.add(name)
                return connected
            stripped = line.lstrip()
            if stripped.startswith("- "):
                if reading and found > 1:
                    connected.add(name)
                tokens = stripped.split()
                name, found, reading = tokens[1], 0, True
                tokens = tokens[2:]
            elif reading:
                tokens = stripped.split()
            else:
                continue
            for token in tokens:
                if token in ("+", ";"):
                    if found > 1:
                        connected.add(name)
                    reading = False
                    break
                if token == "(":
                    found += 1
    raise ValueError(f"{path}: no complete NETS section")


def spef_nets(path):
    """Names of the SPEF's D_NETs, with the name map applied."""
    names, nets = {}, set()
    with open(path) as text:
        if not text.readline().startswith("*SPEF"):
            raise ValueError(f"{path}: not a SPEF file")
        for line in text:
            if line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) < 3:
                    raise ValueError(f"{path}: cannot parse {line.strip()}")
                nets.add(names.get(parts[1], parts[1]))
            elif line[:1] == "*" and line[1:2].isdigit():
                parts = line.split(None, 1)
                if len(parts) != 2:
                    raise ValueError(f"{path}: cannot parse {line.strip()}")
                names[parts[0]] = parts[1].strip()
    return nets


def differences(def_file, spef_dir, corners):
    """A list of failures, empty when the folder belongs to the DEF."""
    failures = []
    def_file, spef_dir = Path(def_file), Path(spef_dir)
    report = spef_dir.parent / "report.json"
    if not report.exists():
        return [f"no sign-off report {report} beside the parasitics"]
    try:
        inputs = json.loads(report.read_text())["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        return [f"cannot read the inputs of {report}: {error}"]
    listed = {(Path.cwd() / path).resolve(): digest for path, digest in inputs.items()}
    digest = listed.get(def_file.resolve())
    if digest is None:
        failures.append(f"{report} does not list {def_file} among its inputs")
    elif digest != sha256(def_file):
        failures.append(f"{def_file} differs from the DEF that {report} was run on")
    try:
        wanted = def_nets(def_file)
    except (OSError, ValueError) as error:
        return failures + [str(error)]
    for corner in corners:
        spef = spef_dir / f"{corner}.spef"
        try:
            found = spef_nets(spef)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        missing, extra = sorted(wanted - found), sorted(found - wanted)
        if missing:
            failures.append(f"{spef}: {len(missing)} nets of the DEF are missing, "
                            f"such as {' '.join(missing[:SHOWN])}")
        if extra:
            failures.append(f"{spef}: {len(extra)} nets are not in the DEF, such as {' '.join(extra[:SHOWN])}")
    return failures


def require(def_file, spef_dir, corners, check_name):
    """Stop with FAIL lines unless the parasitics belong to the DEF."""
    failures = differences(def_file, spef_dir, corners)
    prefix = "" if check_name == "parasitics" else "parasitics: "
    for failure in failures:
        print(f"FAIL {check_name}: {prefix}{failure}")
    if failures:
        raise SystemExit(f"FAIL {check_name}: the parasitics in {spef_dir} do not belong to {def_file}")
    print(f"PASS parasitics: {spef_dir} belongs to {def_file} ({', '.join(corners)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True, help="folder of one SPEF a corner")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()
    require(args.def_file, args.spef, args.corners, "parasitics")
    return 0


if __name__ == "__main__":
    sys.exit(main())
