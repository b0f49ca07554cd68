#!/usr/bin/env python3
"""Describe the scan chains of a layout netlist for the tester: each chain's ports, length
and flops in shift order, and the values of scan_mode and scan_en in each test mode."""
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "signoff"))
from scan_shift import BUFFER, INVERTER, SCAN_FLOP, Design, NetlistError, read_netlist, trace_chain  # noqa: E402


def plain(name):
    return name[1:] if name.startswith("\\") else name


def enable_polarity(design, port):
    """{scan flop: inverted} for every scan enable pin that the port reaches through buffers
    and inverters."""
    found = {}
    stack = [(design.root(port), False)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            master = design.instances[instance][0]
            if SCAN_FLOP.match(master) and pin == "SE":
                found[instance] = inverted
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = design.pin_net(instance, "Y")
                if output is not None:
                    stack.append((output, inverted ^ bool(INVERTER.match(master))))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="tunja_sc")
    parser.add_argument("--chains", type=int, default=16)
    options = parser.parse_args()

    try:
        design = Design(read_netlist(options.netlist, options.top))
    except NetlistError as error:
        raise SystemExit(f"FAIL scan description: {error}")
    scan_flops = {name for name, (master, _) in design.instances.items() if SCAN_FLOP.match(master)}

    # CHAINS
    owner = {}
    chains = []
    for chain in range(options.chains):
        traced = trace_chain(design, chain, owner)
        if traced["error"]:
            raise SystemExit(f"FAIL scan description: chain {chain} {traced['error']}")
        chains.append({
            "chain": chain,
            "scan_in": f"scan_in[{chain}]",
            "scan_out": f"scan_out[{chain}]",
            "length": len(traced["flops"]),
            "inverting": traced["inverted"],
            "flops": [plain(name) for name in traced["flops"]],
        })
    outside = scan_flops - set(owner)
    if outside:
        raise SystemExit(f"FAIL scan description: {len(outside)} scan flops in no chain, "
                         f"such as {plain(sorted(outside)[0])}")

    # TEST MODES
    # A scan flop shifts while its SE pin is high, so the polarity of scan_en at every SE
    # pin gives the port's shift value.
    polarity = enable_polarity(design, "scan_en")
    if set(polarity) != scan_flops:
        raise SystemExit(f"FAIL scan description: scan_en reaches {len(polarity)} of {len(scan_flops)} scan enables")
    if len(set(polarity.values())) != 1:
        raise SystemExit("FAIL scan description: scan_en reaches the scan enables with both polarities")
    shift_enable = 0 if next(iter(polarity.values())) else 1

    # scan_mode gives the clk_axi branch clk and stays high for the whole test.
    description = {
        "design": options.top,
        "netlist": Path(options.netlist).name,
        "shift_clock": {"port": "clk", "edge": "rising"},
        "order": "flops from scan_in to scan_out; inverting chains give the complement at scan_out",
        "modes": {
            "shift": {"scan_mode": 1, "scan_en": shift_enable},
            "capture": {"scan_mode": 1, "scan_en": 1 - shift_enable},
            "functional": {"scan_mode": 0, "scan_en": 1 - shift_enable},
        },
        "scan_flops": len(scan_flops),
        "chains": chains,
    }
    with open(options.out, "w") as out:
        json.dump(description, out, indent=1)
        out.write("\n")
    lengths = [chain["length"] for chain in chains]
    print(f"scan description: {len(chains)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
