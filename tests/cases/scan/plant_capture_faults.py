#!/usr/bin/env python3
"""Copy of a layout netlist with faults that only a capture can see, for the scan capture check."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from plant_faults import connect  # noqa: E402

TIE_NET = "capture_fault_low"

# FAULTS
# One write data register takes its D from a tie cell, two registers trade their D nets,
# the swap tracker's unit clock gate has its functional enable tied low, and one register
# takes its D from an SRAM's read data, which is unknown after the shift in the layout and
# held unknown in the reference: no proof may accept that unknown. The chains are
# untouched, so the shift check still passes on this netlist.
D_TIED = "\\u_dram.wr_or_data_q[5]$_DFFE_PP_"
D_SWAPPED = ("\\u_dram.wr_sk_strb_q[37]$_DFFE_PP_", "\\u_dram.wr_or_data_q[54]$_DFFE_PP_")
GATE_TIED = "\\u_clocks.u_gate_swap.u_cell"
D_FROM_SRAM = ("\\u_dram.wr_or_data_q[7]$_DFFE_PP_", "\\u_live.u_util0.u_macro")


def pin_net(text, instance, pin):
    start = re.search(r"\s" + re.escape(instance + " ") + r"\s*\(", text)
    if not start:
        raise SystemExit(f"no instance {instance}")
    statement = text[start.start():text.index(";", start.end())]
    match = re.search(r"\." + pin + r"\((\\\S+\s|[^\s()]+)\s*\)", statement)
    if not match:
        raise SystemExit(f"{instance} has no {pin} connection")
    return match.group(1).strip()


def first_read_net(text, instance):
    """The first net of an SRAM's rd_out concatenation."""
    start = re.search(r"\s" + re.escape(instance + " ") + r"\s*\(", text)
    if not start:
        raise SystemExit(f"no instance {instance}")
    match = re.compile(r"\.rd_out\(\{\s*(\\\S+\s|[^\s,{}()]+)").search(text, start.end())
    if not match or match.start() > text.index(";", start.end()):
        raise SystemExit(f"{instance} has no rd_out concatenation")
    return match.group(1).strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    first, second = D_SWAPPED
    first_input = pin_net(text, first, "D")
    second_input = pin_net(text, second, "D")
    text = connect(text, first, "D", second_input)
    text = connect(text, second, "D", first_input)
    text = connect(text, D_TIED, "D", TIE_NET)
    text = connect(text, GATE_TIED, "ENA", TIE_NET)
    sram_flop, sram = D_FROM_SRAM
    text = connect(text, sram_flop, "D", first_read_net(text, sram))

    wires = text.index("\n wire ")
    text = text[:wires] + f"\n wire {TIE_NET};" + text[wires:]
    end = text.rindex("endmodule")
    text = text[:end] + f" TIELOx1_ASAP7_75t_R capture_fault_tie (.L({TIE_NET}));\n" + text[end:]
    Path(args.out).write_text(text)
    print(f"planted: D of {D_TIED} and ENA of {GATE_TIED} tied low, D of {first} and {second} swapped, "
          f"D of {sram_flop} from {sram}'s read data")
    return 0


if __name__ == "__main__":
    sys.exit(main())
