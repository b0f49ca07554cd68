#!/usr/bin/env python3
"""Copy of a layout netlist with three broken chains, for the scan shift check."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "signoff"))
import scan_shift  # noqa: E402

TIE_NET = "scan_fault_low"

# FAULTS
# Chains 5 and 9 trade the scan inputs of their 200th flops, so each ends at the other's
# scan_out. The 300th flop of chain 12 takes its scan input from a tie cell, which cuts
# off the rest of the chain. The 500th flop of chain 3 has its scan enable tied low, which
# the trace cannot see, so only the simulation can catch it.
SWAPPED = ((5, 200), (9, 200))
SCAN_INPUT_TIED = (12, 300)
SCAN_ENABLE_TIED = (3, 500)


def text_name(name):
    return name + " " if name.startswith("\\") else name


def connect(text, instance, pin, net):
    """The netlist with one pin of one instance moved to another net."""
    start = re.search(r"\s" + re.escape(text_name(instance)) + r"\s*\(", text)
    if not start:
        raise SystemExit(f"no instance {instance}")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\." + pin + r"\((\\\S+\s|[^\s()]+)\s*\)", f".{pin}({text_name(net)})", statement, count=1)
    if count != 1:
        raise SystemExit(f"{instance} has no {pin} connection")
    return text[:start.start()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    design = scan_shift.Design(scan_shift.read_netlist(args.netlist, "tunja_sc"))
    owner = {}
    chains = [scan_shift.trace_chain(design, chain, owner) for chain in range(16)]

    def flop(chain, position):
        traced = chains[chain]
        if traced["error"] or len(traced["flops"]) < position:
            raise SystemExit(f"chain {chain} of {args.netlist} has no flop {position}: {traced['error']}")
        return traced["flops"][position - 1]

    text = Path(args.netlist).read_text()
    first, second = (flop(chain, position) for chain, position in SWAPPED)
    first_input = design.pin_net(first, "SI")
    second_input = design.pin_net(second, "SI")
    text = connect(text, first, "SI", second_input)
    text = connect(text, second, "SI", first_input)
    text = connect(text, flop(*SCAN_INPUT_TIED), "SI", TIE_NET)
    text = connect(text, flop(*SCAN_ENABLE_TIED), "SE", TIE_NET)

    wires = text.index("\n wire ")
    text = text[:wires] + f"\n wire {TIE_NET};" + text[wires:]
    end = text.rindex("endmodule")
    text = text[:end] + f" TIELOx1_ASAP7_75t_R scan_fault_tie (.L({TIE_NET}));\n" + text[end:]
    Path(args.out).write_text(text)
    print(f"planted: SI of {first} and {second} swapped, SI of {flop(*SCAN_INPUT_TIED)} "
          f"and SE of {flop(*SCAN_ENABLE_TIED)} tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
