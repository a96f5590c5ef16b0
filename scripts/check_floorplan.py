#!/usr/bin/env python3
"""Holds a placed level (its DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

TARGETS = {
    "mkl_tile": {
        "utilization": 62.0,
        "utilization_growth": 8.0,
        "aspect": 2.0,
        "pin_edge": "west",
        "pin_layers": {"M4", "M6"},
        "signal_top": "M6",
        "supply_top": "M6",
        "supply_pin_layer": "M6",
        "chains": {b: "clk" for b in range(8)},
    },
    "mkl_top": {
        "signal_top": "M7",
        "supply_top": "M9",
        "stream_edge": "south",
        "tile_rows": 6,
        "channel_max": 10.0,
        "spine": 92.0,
        "spine_tolerance": 8.0,
        "chains": {**{b: "clk" for b in range(96, 143)}, 143: "fclk"},
        "tile_chains": 8,
    },
}
CHAIN_MAX = 300
SCAN_ENABLE_FANOUT = 32
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failures += 1


def tcl_settings(path):
    """Values of the `set NAME VALUE` lines; a braced value is kept as its text."""
    text = Path(path).read_text()
    values = {}
    position = 0
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        if match.start() < position:
            continue
        start = match.end()
        if text[start] == "{":
            depth, end = 0, start
            while True:
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            values[match.group(1)] = text[start + 1:end]
            position = end
        else:
            values[match.group(1)] = text[start:text.index("\n", start)].strip()
    return values


def tcl_list(text):
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_lef(paths):
    macros = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": [], "net_layers": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / units for v in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in row.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for entry in section("COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        component = {"master": master, "status": None}
        if place:
            component.update(status=place.group(1), x=int(place.group(2)) / units,
                             y=int(place.group(3)) / units, orient=ORIENT[place.group(4)])
        design["components"][name.replace("\\", "")] = component
    for entry in section("PINS").split(";"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        pin = {"net": net, "layers": re.findall(r"\+ LAYER (\S+)", rest),
               "use": (re.search(r"\+ USE (\S+)", rest) or [None, "SIGNAL"])[1],
               "direction": (re.search(r"\+ DIRECTION (\S+)", rest) or [None, ""])[1]}
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        if place:
            pin["x"], pin["y"] = int(place.group(1)) / units, int(place.group(2)) / units
        design["pins"][name] = pin
    for entry in section("NETS").split(";\n"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest)]
        design["nets"][name] = connections
        design["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d)", rest))
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)", section("SPECIALNETS")))
    return design


def layer_index(name):
    return LAYER_ORDER.index(name)


def area_of(component, macros):
    width, height = macros[component["master"]]["size"]
    return width * height


def check_utilization(report, design, macros, settings, targets):
    if "utilization" not in targets:
        return
    target = targets["utilization"]
    report.check(float(settings.get("target_utilization", 0)) == target, "utilization:settings",
                 f"target {settings.get('target_utilization')}%, specified {target}%")
    x0, y0, x1, y1 = design["die"]
    margin = float(settings["core_margin"])
    core = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    used = sum(area_of(c, macros) for c in design["components"].values())
    utilization = 100.0 * used / core
    high = target + targets["utilization_growth"]
    report.check(target - 1.0 <= utilization <= high, "utilization",
                 f"{utilization:.1f}% of the core, {target - 1.0:.0f}% to {high:.0f}% allowed")
    aspect = (y1 - y0) / (x1 - x0)
    report.check(abs(aspect - targets["aspect"]) < 0.01, "outline",
                 f"{x1 - x0:.2f} x {y1 - y0:.2f} um, height over width {aspect:.3f}")


def pin_edge(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def check_tile_pins(report, design, targets):
    die = design["die"]
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    expected = ["clk", "ctl_keep", "ctl_binv", "scan_en"] + [f"bcast_in[{b}]" for b in range(768)]
    for port, width in (("sbox_out", 64), ("absorb_in", 64), ("digest_out", 64), ("scan_in", 8), ("scan_out", 8)):
        expected += [f"{port}[{b}]" for b in range(width)]
    missing = [name for name in expected if name not in signals or "x" not in signals[name]]
    report.check(not missing, "pins:placed", f"{len(expected) - len(missing)} of {len(expected)} ports placed"
                 + (f", missing {missing[:4]}" if missing else ""))
    wrong_edge = [name for name, pin in signals.items() if "x" in pin and pin_edge(pin, die) != targets["pin_edge"]]
    report.check(not wrong_edge, "pins:edge", f"{len(signals) - len(wrong_edge)} ports on the {targets['pin_edge']} edge"
                 + (f", off it {wrong_edge[:4]}" if wrong_edge else ""))
    wrong_layer = [name for name, pin in signals.items() if not set(pin["layers"]) <= targets["pin_layers"]]
    report.check(not wrong_layer, "pins:layers", f"ports on {sorted(targets['pin_layers'])}"
                 + (f", others {wrong_layer[:4]}" if wrong_layer else ""))

    # spine order inside each slot, and the own pair at mid-edge
    disorder = []
    for slot in range(12):
        ys = [signals[f"bcast_in[{64 * slot + b}]"]["y"] for b in range(64) if f"bcast_in[{64 * slot + b}]" in signals]
        if ys != sorted(ys):
            disorder.append(slot)
    report.check(not disorder, "pins:order", "bcast_in slots in spine bit order"
                 + (f", out of order: slots {disorder}" if disorder else ""))
    own = [signals[name]["y"] for name in signals if re.match(r"(bcast_in\[([0-9]|[1-5][0-9]|6[0-3])\]|sbox_out)", name)]
    if own:
        middle = (die[1] + die[3]) / 2
        centre = (min(own) + max(own)) / 2
        report.check(abs(centre - middle) <= 0.05 * (die[3] - die[1]), "pins:own_pair",
                     f"own pair centred at {centre:.1f} um, edge middle {middle:.1f} um")
    supply = {pin["layers"][0] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") and pin["layers"]}
    report.check(supply == {targets["supply_pin_layer"]}, "pins:supply", f"supply pins on {sorted(supply)}")


def check_top_pins(report, design, settings, targets):
    die = design["die"]
    order = []
    for line in (ROOT / settings["pin_file"]).read_text().splitlines():
        if line and not line.startswith("#"):
            order.append(line.split()[0])
    pins = design["pins"]
    placed = [name for name in order if name in pins and "x" in pins[name]]
    report.check(len(placed) == len(order), "pins:placed", f"{len(placed)} of {len(order)} stream ports placed")
    wrong = [name for name in placed if pin_edge(pins[name], die) != targets["stream_edge"]]
    report.check(not wrong, "pins:edge", f"stream ports on the {targets['stream_edge']} edge"
                 + (f", off it {wrong[:4]}" if wrong else ""))
    xs = [pins[name]["x"] for name in placed]
    report.check(xs == sorted(xs), "pins:order", "stream ports in the commit unit's order, west to east")
    streams = [name for name in pins if re.match(r"(col|dig)_", name)]
    report.check(set(streams) == set(order), "pins:streams", f"{len(streams)} col_ and dig_ ports, {len(order)} in the order file")


def check_macros(report, design, macros, settings, targets):
    die = design["die"]
    tiles = sorted(((int(re.search(r"(\d+)\D*$", name).group(1)), name, c) for name, c in design["components"].items()
                    if c["master"] == "mkl_tile"))
    report.check(len(tiles) == 2 * targets["tile_rows"], "macros:tiles", f"{len(tiles)} tiles")
    if not tiles:
        return
    width, height = macros["mkl_tile"]["size"]
    middle = (die[0] + die[2]) / 2
    faults = []
    rows = defaultdict(list)
    for index, name, tile in tiles:
        west = tile["x"] + width / 2 < middle
        expected = "MY" if west else "R0"
        if tile["orient"] != expected:
            faults.append(f"{name} {tile['orient']}")
        if west != (index % 2 == 0):
            faults.append(f"{name} in the wrong column")
        rows[index // 2].append(tile)
    report.check(not faults, "macros:tile_orientation", "west column MY, east column R0, even tiles west"
                 + (f", faults {faults[:4]}" if faults else ""))
    heights = [min(t["y"] for t in rows[row]) for row in sorted(rows)]
    stacked = all(heights[k] < heights[k + 1] for k in range(len(heights) - 1))
    report.check(stacked, "macros:tile_rows", "tiles 0 and 1 lowest, rows rising with the index")
    channels = [heights[k + 1] - heights[k] - height for k in range(len(heights) - 1)]
    west_x = [t["x"] for _, _, t in tiles if t["x"] + width / 2 < middle]
    east_x = [t["x"] for _, _, t in tiles if t["x"] + width / 2 >= middle]
    edges = [min(west_x) - die[0], die[2] - (max(east_x) + width), die[3] - (heights[-1] + height)]
    worst = max(channels + edges)
    report.check(worst <= targets["channel_max"], "keepouts:channels",
                 f"channels of {min(channels + edges):.1f} to {worst:.1f} um, {targets['channel_max']} um at most")
    spine = min(east_x) - (max(west_x) + width)
    report.check(abs(spine - targets["spine"]) <= targets["spine_tolerance"], "keepouts:spine",
                 f"spine {spine:.1f} um wide, about {targets['spine']} um")

    # No standard cell in the tile columns, none over a macro.
    south_band = float(settings["south_band"])
    blocks = [(c["x"], c["y"], c["x"] + macros[c["master"]]["size"][0], c["y"] + macros[c["master"]]["size"][1])
              for c in design["components"].values() if macros[c["master"]]["class"] == "BLOCK"]
    inside = 0
    for name, c in design["components"].items():
        if macros[c["master"]]["class"] == "BLOCK" or "x" not in c:
            continue
        cx, cy = c["x"], c["y"]
        in_column = cy >= south_band and (cx < max(west_x) + width or cx > min(east_x))
        over = any(b[0] <= cx < b[2] and b[1] <= cy < b[3] for b in blocks)
        inside += in_column or over
    report.check(inside == 0, "keepouts:cells", f"{inside} cells in the tile columns or over macros")

    # SRAMs: in the south band, in facing pairs with the pins towards each other
    rams = [c for c in design["components"].values() if c["master"].startswith("fakeram_")]
    faults = []
    for ram in rams:
        w, h = macros[ram["master"]]["size"]
        if ram["y"] + h > south_band:
            faults.append(f"{ram['master']} above the south band")
        partner_x = ram["x"] + w + float(settings["ram_channel"]) if ram["orient"] == "MY" else ram["x"] - float(settings["ram_channel"]) - w
        facing = [r for r in rams if r is not ram and abs(r["x"] - partner_x) < 0.5 and abs(r["y"] - ram["y"]) < 0.5
                  and r["orient"] != ram["orient"]]
        if ram["orient"] not in ("R0", "MY") or not facing:
            faults.append(f"{ram['master']} at {ram['x']:.1f} {ram['y']:.1f} {ram['orient']} has no facing partner")
    report.check(len(rams) == 12 and not faults, "macros:srams", f"{len(rams)} SRAMs in facing pairs"
                 + (f", faults {faults[:3]}" if faults else ""))


def build_graph(design, macros):
    """Drivers and loads of every net, by instance pin and port."""
    driver, loads = {}, defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port = design["pins"].get(pin, {})
                if port.get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = design["components"][inst]["master"]
            direction = macros[master]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    return driver, loads, pin_net


def clock_port(flop, design, driver, pin_net):
    net = pin_net.get((flop, "CLK"))
    for _ in range(64):
        if net is None or net not in driver:
            return None
        inst, pin = driver[net]
        if inst == "PIN":
            return pin
        master = design["components"][inst]["master"]
        net = pin_net.get((inst, "CLK" if master.startswith("ICG") else "A"))
    return None


def next_stage(net, design, loads, pin_net):
    """The scan input, port or tile pin that a net reaches through buffers and inverters."""
    frontier, seen, ends = [net], set(), []
    for _ in range(256):
        following = []
        for current in frontier:
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    ends.append((inst, pin))
                    continue
                master = design["components"][inst]["master"]
                if pin == "SI" or master == "mkl_tile":
                    ends.append((inst, pin))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                    following.append(pin_net.get((inst, "Y")))
        frontier = following
    scan_inputs = [end for end in ends if end[1] == "SI"]
    scan_ports = [end for end in ends if end[0] == "PIN" and end[1].startswith("scan_out")]
    return (scan_inputs or scan_ports or ends or [None])[0]


def trace_chain(start_net, design, driver, loads, pin_net):
    """Flops from a scan_in net to the port or macro pin where the chain ends."""
    flops, net = [], start_net
    for _ in range(4 * CHAIN_MAX):
        end = next_stage(net, design, loads, pin_net)
        if end is None or end[1] != "SI":
            return flops, end
        flops.append(end[0])
        net = pin_net.get((end[0], "QN"))
    return flops, None


def check_chains(report, design, macros, settings, targets, level):
    driver, loads, pin_net = build_graph(design, macros)
    first_stage = settings.get("synchronizer_first_stage", "")
    scan_flops = {name for name, c in design["components"].items() if re.match(r"SDF[HL]", c["master"])}
    chained = set()
    for bit, domain in targets["chains"].items():
        net = design["pins"].get(f"scan_in[{bit}]", {}).get("net")
        flops, end = trace_chain(net, design, driver, loads, pin_net) if net else ([], None)
        chained.update(flops)
        domains = {clock_port(f, design, driver, pin_net) for f in flops}
        faults = []
        if end != ("PIN", f"scan_out[{bit}]"):
            faults.append(f"ends at {end}")
        if not 0 < len(flops) <= CHAIN_MAX:
            faults.append(f"{len(flops)} flops against 1 to {CHAIN_MAX}")
        if domains != {domain}:
            faults.append(f"clocks {sorted(str(d) for d in domains)}")
        if flops and first_stage and re.search(first_stage, flops[-1]):
            faults.append(f"ends on the synchronizer stage {flops[-1]}")
        report.check(not faults, f"chains:{bit}", f"{len(flops)} flops on {domain}"
                     + (f", {'; '.join(faults)}" if faults else ""))
    left = scan_flops - chained
    report.check(not left, "chains:all", f"{len(scan_flops)} scan flops, {len(left)} in no chain"
                 + (f", such as {sorted(left)[:3]}" if left else ""))

    if level == "mkl_top":
        faults = []
        tiles = {int(re.search(r"(\d+)\D*$", n).group(1)): n for n, c in design["components"].items()
                 if c["master"] == "mkl_tile"}
        for tile, name in tiles.items():
            for chain in range(targets["tile_chains"]):
                bit = 8 * tile + chain
                net = design["pins"].get(f"scan_in[{bit}]", {}).get("net")
                flops, end = trace_chain(net, design, driver, loads, pin_net) if net else ([], None)
                if flops or end != (name, f"scan_in[{chain}]"):
                    faults.append(f"scan_in[{bit}] reaches {end} after {len(flops)} flops")
        report.check(not faults, "chains:tiles", f"tile chains reach their tile's own pins straight"
                     + (f", faults {faults[:3]}" if faults else ""))

    net = design["pins"].get("scan_en", {}).get("net")
    fanout = len([1 for i, p in loads.get(net, []) if p == "SE"])
    report.check(fanout <= SCAN_ENABLE_FANOUT, "chains:scan_en", f"{fanout} scan flops straight on scan_en, "
                 f"{SCAN_ENABLE_FANOUT} at most")


def check_layers(report, design, settings, targets):
    signal = settings["signal_layers"].split("-")
    clock = settings["clock_layers"].split("-")
    top = layer_index(targets["signal_top"])
    report.check(layer_index(signal[1]) == top and layer_index(clock[1]) <= top, "layers:settings",
                 f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, {targets['signal_top']} at most")
    report.check(settings["top_supply_layer"] == targets["supply_top"], "layers:supply_settings",
                 f"supply up to {settings['top_supply_layer']}")
    high = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"
            and any(layer_index(layer) > top for layer in pin["layers"])]
    wires = sorted(layer for layer in design["net_layers"] if layer_index(layer) > top)
    report.check(not high and not wires, "layers:signals", f"signal pins and wires up to {targets['signal_top']}"
                 + (f", above it {high[:4] + wires}" if high or wires else ""))
    supply = sorted(design["special_layers"], key=layer_index)
    report.check(bool(supply) and layer_index(supply[-1]) <= layer_index(targets["supply_top"]), "layers:supply",
                 f"supply wires on {' '.join(supply)}, {targets['supply_top']} at most")


def check_slices(report, design, macros, settings):
    """Slice registers against their line: the pin's y in the tile, the trunk's x in the spine."""
    tolerance = float(settings.get("slice_tolerance", 2.0))
    axis = settings.get("slice_axis", "y")
    worst, count = 0.0, 0
    for spec in tcl_list(settings.get("slice_registers", "")):
        pattern, port = tcl_list(spec)
        found = []
        for name, c in design["components"].items():
            match = re.search(pattern, name)
            if match and "x" in c:
                found.append((int(match.group(1)), c))
        for bit, c in found:
            width, height = macros[c["master"]]["size"]
            if axis == "y":
                pin = design["pins"].get(f"{port}[{bit}]")
                distance = abs(c["y"] + height / 2 - pin["y"]) if pin and "y" in pin else float("inf")
            else:
                middle = (design["die"][0] + design["die"][2]) / 2
                trunk = middle + (bit - (len(found) - 1) / 2) * float(settings["trunk_pitch"])
                distance = abs(c["x"] + width / 2 - trunk)
            worst = max(worst, distance)
            count += 1
    line = "pin's line" if axis == "y" else "trunk"
    report.check(count > 0 and worst <= tolerance, "slices",
                 f"{count} slice registers, farthest {worst:.2f} um from its {line}, {tolerance} um at most")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", help="the flow's settings of the level, default flow/LEVEL.tcl")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    args = parser.parse_args()

    targets = TARGETS[args.level]
    settings = tcl_settings(args.settings or ROOT / "flow" / f"{args.level}.tcl")
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + args.lef
    if args.level == "mkl_top":
        lefs += [platform / "fakeram_256x128.lef", platform / "fakeram_256x64.lef",
                 ROOT / "build" / "mkl_tile" / "views" / "mkl_tile.lef"]
    macros = read_lef(lefs)
    design = read_def(args.def_file)
    unknown = {c["master"] for c in design["components"].values()} - set(macros)
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {sorted(unknown)}")

    report = Report()
    unplaced = [name for name, c in design["components"].items() if c["status"] is None]
    report.check(not unplaced, "placed", f"{len(design['components'])} instances, {len(unplaced)} unplaced")
    check_utilization(report, design, macros, settings, targets)
    if args.level == "mkl_tile":
        check_tile_pins(report, design, targets)
    else:
        check_top_pins(report, design, settings, targets)
        check_macros(report, design, macros, settings, targets)
    check_slices(report, design, macros, settings)
    check_chains(report, design, macros, settings, targets, args.level)
    check_layers(report, design, settings, targets)
    print(f"check_floorplan {args.level}: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
