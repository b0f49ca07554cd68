#!/usr/bin/env python3
"""Hold the flow's settings, its floorplan and its placed design to the floorplan and scan targets."""
import argparse
import collections
import fnmatch
import glob
import os
import re
import sys

# TARGETS
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MOST_ASPECT = 1.2
EDGE_CLEARANCE = 14.0
FLUSH = 0.5
CHAINS = 16
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_PIN_LAYER = "M9"
MACROS = {"fakeram7_2048x39": 4, "fakeram_256x64": 10, "fakeram7_64x256": 4}
PIN_FACING = {"N": "west", "FN": "east"}  # R0 and MY in DEF's words
LEAST_CHANNEL = 14.0
SCAN_EN_FANOUT = 64

failures = []


def check(name, passed, detail=""):
    print(("PASS " if passed else "FAIL ") + name + ("" if passed else f": {detail}"))
    if not passed:
        failures.append(name)


def settings_of(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            text = match.group(2)
            values[match.group(1)] = text[1:-1].split() if text.startswith("{") else text
    return values


def lef_sizes():
    sizes = {}
    for path in glob.glob(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    """DEF statements of a section, each as one string without its ';'."""
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).strip()[:-1]
            text = []


class Design:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.rows = []
        self.blockages = []
        self.special_layers = collections.defaultdict(set)
        sections = collections.defaultdict(list)
        section = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.unit = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                self.die = numbers
            elif words[0] == "ROW":
                self.rows.append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                sections[section].append(line)
        unit = self.unit
        self.die = [value / unit for value in self.die]
        for text in statements(sections["COMPONENTS"]):
            words = text.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            self.components[words[1]] = (words[2], place and (float(place[2]) / unit, float(place[3]) / unit, place[4]))
        for text in statements(sections["PINS"]):
            name = text.split()[1]
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            self.pins[name] = (layer and layer[1], place and (float(place[1]) / unit, float(place[2]) / unit))
        for text in statements(sections["NETS"]):
            name = text.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", text)
        for text in statements(sections["SPECIALNETS"]):
            name = text.split()[1]
            self.special_layers[name] |= set(re.findall(r"(?:ROUTED|NEW|LAYER) (M\d+)", text))
        for text in statements(sections["BLOCKAGES"]):
            box = [float(value) / unit for value in re.findall(r"-?\d+", text.split("RECT")[1])] if "RECT" in text else None
            density = re.search(r"PARTIAL ([\d.]+)", text)
            self.blockages.append((box, density and float(density[1])))
        core = [(float(row[3]) / unit, float(row[4]) / unit, int(row[7]) * float(row[11]) / unit) for row in self.rows]
        self.row_boxes = core

    def boxes(self, sizes):
        """Placed boxes of the components, by name."""
        found = {}
        for name, (master, place) in self.components.items():
            if place and master in sizes:
                width, height = sizes[master]
                if place[2] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                found[name] = (place[0], place[1], place[0] + width, place[1] + height)
        return found


def core_of(design, sizes):
    """The core box: the rows' extent, which macros and halos have cut but not shrunk."""
    site_h = sizes.get("asap7sc7p5t", (0.054, 0.27))[1]
    xs = [x for x, _, _ in design.row_boxes] + [x + width for x, _, width in design.row_boxes]
    ys = [y for _, y, _ in design.row_boxes] + [y + site_h for _, y, _ in design.row_boxes]
    macro_boxes = [box for name, box in design.boxes(sizes).items() if design.components[name][0] in MACROS]
    xs += [box[0] for box in macro_boxes] + [box[2] for box in macro_boxes]
    ys += [box[1] for box in macro_boxes] + [box[3] for box in macro_boxes]
    return min(xs), min(ys), max(xs), max(ys)


def check_settings(settings):
    check("settings/utilization", float(settings.get("core_utilization", 0)) == UTILIZATION,
          f"core_utilization {settings.get('core_utilization')}, the target is {UTILIZATION}")
    width = int(settings.get("core_sites", 0)) * SITE_WIDTH
    height = int(settings.get("core_rows", 0)) * ROW_HEIGHT
    check("settings/aspect", min(width, height) > 0 and max(width, height) / min(width, height) <= MOST_ASPECT,
          f"core {width:.3f} x {height:.3f} um")
    check("settings/edge_clearance", float(settings.get("edge_clearance", 0)) >= EDGE_CLEARANCE,
          f"edge_clearance {settings.get('edge_clearance')}")
    check("settings/halo", float(settings.get("macro_halo", 0)) > 0, "no halo round the macros")
    check("settings/mouths", 0 < float(settings.get("mouth_density", 100)) < 100, "channel mouths are not held back")
    check("settings/scan_chains", int(settings.get("scan_chains", 0)) == CHAINS, f"{settings.get('scan_chains')} chains")
    layers = re.findall(r"M(\d+)", settings.get("signal_layers", ""))
    check("settings/signal_layers", len(layers) == 2 and int(layers[1]) <= TOP_SIGNAL_LAYER,
          f"signals on {settings.get('signal_layers')}")
    pins = [settings.get(key) for key in ("south_pin_layer", "north_pin_layer", "clock_pin_layer")]
    pins += settings.get("west_pin_layers", []) + settings.get("east_pin_layers", [])
    check("settings/pin_layers", all(layer and int(layer[1:]) <= TOP_SIGNAL_LAYER for layer in pins), f"pins on {pins}")


def check_floorplan(design, sizes, settings):
    core = core_of(design, sizes)
    width, height = core[2] - core[0], core[3] - core[1]
    check("floorplan/aspect", max(width, height) / min(width, height) <= MOST_ASPECT, f"core {width:.1f} x {height:.1f} um")
    area = sum(sizes[master][0] * sizes[master][1] for master, _ in design.components.values()
               if master in sizes and not master.startswith("TAPCELL"))
    utilization = area / (width * height)
    check("floorplan/utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{utilization:.1%} of the core at the floorplan")
    print(f"floorplan: core {width:.1f} x {height:.1f} um, starting utilization {utilization:.1%}")
    # The mouths guide global placement and are gone from the placed design.
    mouths = [box for box, density in design.blockages if box and density == float(settings["mouth_density"])]
    check("floorplan/mouths", len(mouths) == 6, f"{len(mouths)} channel mouths held back, not 6")


def check_macros(design, sizes, settings):
    core = core_of(design, sizes)
    boxes = design.boxes(sizes)
    macros = {name: boxes[name] for name, (master, _) in design.components.items() if master in MACROS}
    counts = collections.Counter(design.components[name][0] for name in macros)
    check("macros/count", counts == collections.Counter(MACROS), f"{dict(counts)}")
    for name, box in sorted(macros.items()):
        orientation = design.components[name][1][2]
        if orientation not in PIN_FACING:
            check(f"macros/orientation/{name}", False, f"turned {orientation}; pins must face west (N) or east (FN)")
            continue
        gaps = [box[0] - core[0], core[2] - box[2], box[1] - core[1], core[3] - box[3]]
        check(f"macros/edges/{name}", all(gap >= -0.001 for gap in gaps) and all(gap <= FLUSH or gap >= EDGE_CLEARANCE for gap in gaps),
              "gaps to the core edges " + ", ".join(f"{gap:.2f}" for gap in gaps) + f" um (flush or at least {EDGE_CLEARANCE})")
        # The channel in front of the pins: the nearest macro or edge on that side.
        facing = PIN_FACING[orientation]
        front = []
        for other, them in macros.items():
            if other != name and them[1] < box[3] and box[1] < them[3]:
                front.append(box[0] - them[2] if facing == "west" and them[2] <= box[0] + 0.001 else
                             them[0] - box[2] if facing == "east" and them[0] >= box[2] - 0.001 else None)
        front = [gap for gap in front if gap is not None]
        front.append(box[0] - core[0] if facing == "west" else core[2] - box[2])
        check(f"macros/pins/{name}", min(front) >= LEAST_CHANNEL, f"{min(front):.2f} um in front of its {facing} pins")
    for first, one in macros.items():
        for second, two in macros.items():
            if first < second and one[0] < two[2] - 0.001 and two[0] < one[2] - 0.001 and one[1] < two[3] - 0.001 and two[1] < one[3] - 0.001:
                check(f"macros/overlap/{first}", False, f"overlaps {second}")
    return macros


def check_keepouts(design, sizes, settings, macros):
    halo = float(settings["macro_halo"])
    grown = [(box[0] - halo + 0.001, box[1] - halo + 0.001, box[2] + halo - 0.001, box[3] + halo - 0.001) for box in macros.values()]
    site_h = 0.27
    inside = [row for row in design.row_boxes if any(
        row[0] < box[2] and box[0] < row[0] + row[2] and row[1] < box[3] and box[1] < row[1] + site_h for box in grown)]
    check("keepouts/rows", not inside, f"{len(inside)} rows inside a macro's halo of {halo} um")
    boxes = design.boxes(sizes)
    crowding = [name for name, box in boxes.items() if name not in macros and any(
        box[0] < halo_box[2] and halo_box[0] < box[2] and box[1] < halo_box[3] and halo_box[1] < box[3] for halo_box in grown)]
    check("keepouts/cells", not crowding, f"{len(crowding)} cells inside a macro's halo, such as {crowding[:3]}")


def check_pins(design, sizes, macros):
    x0, y0, x1, y1 = design.die
    banks = sorted(box for name, box in macros.items() if design.components[name][0] == "fakeram7_2048x39")
    strips_east = max(box[2] for box in banks)

    def edge(place):
        x, y = place
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(distances, key=distances.get)

    rules = [(r"dram_(rd_rsp|wr_req)_data\[", "south", {"M5"}, None),
             (r"dram_", "south", {"M5"}, None),
             (r"(cas|ntc)_", "west", {"M4", "M6"}, None),
             (r"(s_axil_|irq$|clk_axi_phase$|rst_n$)", "north", None, lambda x: x > strips_east),
             (r"clk$", "north", None, lambda x: banks[0][2] < x < banks[1][0]),
             (r"scan_", "east", None, None)]
    wrong = collections.defaultdict(list)
    for name, (layer, place) in sorted(design.pins.items()):
        if name in ("VDD", "VSS"):
            continue
        if not place or not layer:
            wrong["unplaced"].append(name)
            continue
        if int(layer[1:]) > TOP_SIGNAL_LAYER:
            wrong["layer"].append(name)
        for pattern, side, layers, span in rules:
            if re.match(pattern, name):
                if edge(place) != side or (layers and layer not in layers) or (span and not span(place[0])):
                    wrong[side].append(name)
                break
        else:
            wrong["unknown"].append(name)
    for kind in ("unplaced", "layer", "south", "west", "north", "east", "unknown"):
        check(f"pins/{kind}", not wrong[kind], f"{len(wrong[kind])} ports such as {wrong[kind][:4]}")


def check_chains(design, unscanned):
    pins_of = collections.defaultdict(dict)
    nets_of_port = {}
    loads = collections.defaultdict(list)
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                nets_of_port[pin] = net
            else:
                pins_of[instance][pin] = net
                loads[net].append((instance, pin))
    masters = {name: master for name, (master, _) in design.components.items()}
    flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    plain = [name for name, master in masters.items() if re.match(r"(DFF|DHL|DLL)", master)
             and not any(fnmatch.fnmatchcase(name, pattern) for pattern in unscanned)]
    check("chains/no_plain_flops", not plain, f"{len(plain)} flops without a scan twin, such as {plain[:3]}")

    def reach(net, want):
        """Pins of kind want behind a net, through buffers and inverters that repair put in."""
        found, waiting, seen = [], [net], set()
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                master = masters.get(instance, "")
                if (instance, pin) in want:
                    found.append(instance)
                elif re.match(r"(BUF|INV|HB|CKINV)", master) and pin == "A":
                    waiting.append(pins_of[instance].get("Y"))
        return found

    si_pins = {(name, "SI") for name in flops}
    buffers = {name for name, master in masters.items() if re.match(r"BUF", master)}
    lengths, visited = [], set()
    for chain in range(CHAINS):
        start = nets_of_port.get(f"scan_in[{chain}]")
        out_net = nets_of_port.get(f"scan_out[{chain}]")
        ends = {(name, "A") for name in buffers if pins_of[name].get("Y") == out_net}
        net, length, problem = start, 0, None
        while net is not None:
            nexts = reach(net, si_pins)
            if len(nexts) > 1:
                problem = f"forks after {length} flops"
                break
            if not nexts:
                if not reach(net, ends) and net != out_net:
                    problem = f"ends after {length} flops without reaching scan_out[{chain}]"
                break
            flop = nexts[0]
            if flop in visited:
                problem = f"meets {flop} twice"
                break
            visited.add(flop)
            length += 1
            net = pins_of[flop].get("QN")
        check(f"chains/{chain}", problem is None and length > 0, problem or "empty")
        lengths.append(length)
    check("chains/cover", visited == flops, f"{len(flops - visited)} scan flops in no chain")
    check("chains/balance", max(lengths) - min(lengths) <= 1, f"chains of {min(lengths)} to {max(lengths)} flops")
    print(f"chains: {len(flops)} scan flops, {min(lengths)} to {max(lengths)} a chain")
    scan_en = nets_of_port.get("scan_en")
    check("chains/scan_en_tree", len(loads[scan_en]) <= SCAN_EN_FANOUT, f"scan_en drives {len(loads[scan_en])} pins unbuffered")


def check_layers(design):
    for net in ("VDD", "VSS"):
        layers = design.special_layers[net]
        check(f"layers/{net}", SUPPLY_LAYERS <= layers, f"{net} on {sorted(layers)}, without {sorted(SUPPLY_LAYERS - layers)}")
        check(f"layers/{net}_pins", design.pins.get(net, (None,))[0] == SUPPLY_PIN_LAYER or
              SUPPLY_PIN_LAYER in layers, f"{net} has no pins on {SUPPLY_PIN_LAYER}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, with the synthesized netlist")
    parser.add_argument("--placed", required=True, help="DEF of the legalized design with its scan chains")
    args = parser.parse_args()
    settings = settings_of(args.settings)
    sizes = lef_sizes()
    check_settings(settings)
    check_floorplan(Design(args.floorplan), sizes, settings)
    placed = Design(args.placed)
    macros = check_macros(placed, sizes, settings)
    check_keepouts(placed, sizes, settings, macros)
    check_pins(placed, sizes, macros)
    check_chains(placed, settings.get("unscanned_flops", []))
    check_layers(placed)
    print(f"{len(failures)} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
