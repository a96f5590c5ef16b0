#!/usr/bin/env python3
"""Reset copies that cross between the clock domains of a flat gate-level netlist, and the flops they reach."""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

from layout_files import PHYSICAL_ONLY, PLATFORM, ROOT, port_bits, read_netlist

NAME = "check_reset_copies"
LIB_DIR = PLATFORM / "lib" / "NLDM"
CELL_LIBERTY = [f"asap7sc7p5t_*_{flavour}_SS_nldm_2*.lib*" for flavour in ("RVT", "LVT", "SLVT")]
MACRO_LIBERTY = [LIB_DIR / "fakeram_256x128.lib", LIB_DIR / "fakeram_256x64.lib"]
TILE_VIEW = ROOT / "build" / "mkl_tile" / "views" / "mkl_tile_ss.lib"
SHOWN = 4


class CheckError(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def few(names, shown=SHOWN):
    names = sorted(names, key=natural)
    text = ", ".join(names[:shown])
    if len(names) > shown:
        text += f" and {len(names) - shown} more"
    return text


# Liberty

GROUP = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")
DESCENDED = {
    None: {"library"},
    "library": {"cell"},
    "cell": {"pin", "bus", "bundle", "ff", "latch", "ff_bank", "latch_bank", "memory"},
    "bus": {"pin"},
    "bundle": {"pin"},
}
STORAGE = {"ff", "latch", "ff_bank", "latch_bank"}
VARIABLE = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*")


class Cell:
    def __init__(self, name, source, macro):
        self.name = name
        self.source = source
        self.macro = macro
        self.attributes = {}
        self.pins = defaultdict(dict)
        self.storage = []
        self.kind = None
        self.clock_pins = set()
        self.async_pins = set()
        self.data_pins = set()
        self.inputs = set()
        self.outputs = set()

    def classify(self):
        for pin, attributes in self.pins.items():
            direction = attributes.get("direction")
            if direction in ("input", "inout"):
                self.inputs.add(pin)
            if direction in ("output", "inout"):
                self.outputs.add(pin)
        if self.macro or self.attributes.get("is_macro_cell") == "true" or "memory" in self.attributes:
            self.kind = "macro"
        elif "clock_gating_integrated_cell" in self.attributes:
            self.kind = "gate"
            self.clock_pins = {p for p, a in self.pins.items() if a.get("clock_gate_clock_pin") == "true"}
            self.outputs = {p for p, a in self.pins.items() if a.get("clock_gate_out_pin") == "true"}
        elif self.storage:
            self.kind = "flop"
            for kind, attributes in self.storage:
                clocks = ("clocked_on", "clocked_on_also") if kind.startswith("ff") else ("enable", "enable_also")
                for key in clocks:
                    self.clock_pins |= set(VARIABLE.findall(attributes.get(key, "")))
                for key in ("clear", "preset"):
                    self.async_pins |= set(VARIABLE.findall(attributes.get(key, "")))
        elif self.outputs and all("function" in self.pins[p] for p in self.outputs):
            self.kind = "logic"
        self.clock_pins &= self.inputs
        self.async_pins &= self.inputs
        self.data_pins = self.inputs - self.clock_pins - self.async_pins


def read_liberty(path, cells, macro=False):
    opener = gzip.open if path.suffix == ".gz" else open
    stack = []
    cell = None
    pin_names = []
    skipped = 0
    in_comment = False
    with opener(path, "rt") as stream:
        for line in stream:
            if in_comment:
                if "*/" not in line:
                    continue
                line = line.split("*/", 1)[1]
                in_comment = False
            if "/*" in line:
                line = re.sub(r"/\*.*?\*/", " ", line)
                if "/*" in line:
                    line = line.split("/*", 1)[0]
                    in_comment = True
            if skipped:
                skipped += line.count("{") - line.count("}")
                continue
            opens, closes = line.count("{"), line.count("}")
            group = GROUP.match(line) if opens else None
            if group:
                kind = group.group(1)
                names = [n.strip().strip('"') for n in group.group(2).split(",")]
                parent = stack[-1] if stack else None
                if kind not in DESCENDED.get(parent, ()):
                    skipped = opens - closes
                    continue
                stack.append(kind)
                if kind == "cell":
                    cell = Cell(names[0], path, macro)
                    cells[cell.name] = cell
                elif kind in ("pin", "bus", "bundle"):
                    if parent == "cell":
                        pin_names = names
                elif kind in STORAGE:
                    cell.storage.append((kind, {}))
                elif kind == "memory":
                    cell.attributes["memory"] = "true"
                if opens == closes:
                    stack.pop()
                continue
            for _ in range(closes - opens):
                if stack.pop() == "cell":
                    cell = None
            attribute = ATTRIBUTE.match(line)
            if attribute is None or not stack:
                continue
            key, value = attribute.groups()
            where = stack[-1]
            if where == "cell":
                cell.attributes[key] = value
            elif where in ("pin", "bus", "bundle"):
                # the bits of a bus take their direction from the bus
                for name in pin_names:
                    cell.pins[name].setdefault(key, value)
            elif where in STORAGE:
                cell.storage[-1][1][key] = value
    if stack or skipped:
        raise CheckError(f"{path}: unbalanced braces at the end")


def default_liberty():
    files = []
    for pattern in CELL_LIBERTY:
        found = sorted(LIB_DIR.glob(pattern))
        if not found:
            raise CheckError(f"no Liberty file matches {LIB_DIR / pattern}")
        files += found
    return files


def default_macros():
    return MACRO_LIBERTY + ([TILE_VIEW] if TILE_VIEW.is_file() else [])


# Netlist

class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}
        self.domain = None


def top_module(modules, path, name):
    if not modules:
        raise CheckError(f"{path}: no module")
    if name is None:
        return max(modules.values(), key=lambda module: len(module.instances))
    if name not in modules:
        raise CheckError(f"{path}: no module {name}")
    return modules[name]


class Design:
    def __init__(self, path, modules, top, cells):
        self.top = top
        self.cells = dict(cells)
        for module in modules.values():
            if module is top:
                continue
            if module.instances:
                raise CheckError(f"{path}: module {module.name} holds {len(module.instances)} instances; "
                                 "the check reads a flat netlist")
            self.cells[module.name] = black_box(module, path)

        self.parent = {}
        for left, right in top.aliases:
            left, right = self.expand(left), self.expand(right)
            if len(left) != len(right):
                raise CheckError(f"{path}: an assign of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                self.join(a, b)

        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for port, (direction, _) in top.ports.items():
            for bit in port_bits(top, port):
                net = self.find(bit)
                self.ports[bit] = direction
                if direction in ("input", "inout"):
                    self.drive(net, ("port", bit))
                if direction in ("output", "inout"):
                    self.loads[net].append(("port", bit))

        self.instances = []
        unknown = defaultdict(list)
        for master, name, connections in top.instances:
            cell = self.cells.get(master)
            if cell is None:
                if PHYSICAL_ONLY.match(master) and not connections:
                    continue
                unknown[master].append(name)
                continue
            if cell.kind is None:
                raise CheckError(f"cell {master} ({cell.source}) is neither logic, flop, clock gate nor macro")
            instance = Instance(name, cell)
            for pin, bits in connections.items():
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise CheckError(f"{name}: {master} has no signal pin {pin}")
                bits = self.expand(bits)
                if cell.kind != "macro" and len(bits) != 1:
                    raise CheckError(f"{name}: {len(bits)} bits on pin {pin} of {master}")
                nets = [self.find(bit) for bit in bits]
                instance.pins[pin] = nets
                for net in nets:
                    if pin in cell.outputs:
                        self.drive(net, (instance, pin))
                    else:
                        self.loads[net].append((instance, pin))
            if not instance.pins:
                raise CheckError(f"{name}: {master} has no named connection")
            if cell.kind != "macro":
                open_inputs = sorted(pin for pin in cell.inputs if not instance.pins.get(pin))
                if open_inputs:
                    raise CheckError(f"{name}: input {', '.join(open_inputs)} of {master} is not connected")
            self.instances.append(instance)
        if unknown:
            raise CheckError("cells in no Liberty file: " + "; ".join(
                f"{master} ({len(names)}: {few(names, 2)})" for master, names in sorted(unknown.items())))

    def expand(self, bits):
        expanded = []
        for bit in bits:
            width = None
            if bit in self.top.ports:
                width = self.top.ports[bit][1]
            elif bit in self.top.wires:
                width = self.top.wires[bit]
            if width is None:
                expanded.append(bit)
            else:
                msb, lsb = width
                step = -1 if msb >= lsb else 1
                expanded += [f"{bit}[{b}]" for b in range(msb, lsb + step, step)]
        return expanded

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # a port's name stands for the whole net
            if b in self.top.ports or b.split("[")[0] in self.top.ports:
                a, b = b, a
            self.parent[b] = a

    def drive(self, net, driver):
        if net.startswith("1'b"):
            raise CheckError(f"{describe(driver)} drives a constant")
        if net in self.driver:
            raise CheckError(f"net {net} has two drivers: {describe(self.driver[net])} and {describe(driver)}")
        self.driver[net] = driver


def black_box(module, path):
    cell = Cell(module.name, path, macro=True)
    for port, (direction, _) in module.ports.items():
        cell.pins[port]["direction"] = direction
    cell.classify()
    return cell


def describe(end):
    owner, pin = end
    if owner == "port":
        return f"port {pin}"
    return f"{owner.name}/{pin}"


# Domains and copies

class Copy:
    def __init__(self, name, domain, source_domain, via, nets):
        self.name = name
        self.domain = domain
        self.source_domain = source_domain
        self.via = via
        self.nets = nets
        self.d_side = set()
        self.async_sinks = set()
        self.clock_sinks = set()
        self.ports = set()
        self.macro_pins = set()


class Analysis:
    def __init__(self, design, clocks, resets):
        self.design = design
        self.clocks = clocks
        self.resets = resets
        for port in list(clocks) + list(resets):
            if port not in design.ports:
                raise CheckError(f"no port {port} in {design.top.name}")
        self.sequential = [i for i in design.instances if i.cell.kind in ("flop", "gate")]
        self.clock_memo = {}
        self.assign_domains()
        self.copies = self.find_copies()
        for copy in self.copies:
            self.trace_forward(copy)

    def backward(self, nets, clock_only):
        """Drivers at the edge of the logic cone behind the nets: ports, flops, clock gates and macros."""
        leaves = set()
        seen = set(nets)
        stack = list(nets)
        while stack:
            driver = self.design.driver.get(stack.pop())
            if driver is None:
                continue
            owner, pin = driver
            through = []
            if owner != "port":
                kind = owner.cell.kind
                if kind == "logic":
                    through = [pin for pin in owner.cell.inputs if pin in owner.pins]
                elif kind == "gate" and clock_only:
                    through = [pin for pin in owner.cell.clock_pins if pin in owner.pins]
            if not through:
                leaves.add((owner, pin))
                continue
            for pin in through:
                for net in owner.pins[pin]:
                    if net not in seen:
                        seen.add(net)
                        stack.append(net)
        return leaves

    def assign_domains(self):
        untraced = []
        for instance in self.sequential:
            nets = [net for pin in instance.cell.clock_pins for net in instance.pins.get(pin, [])]
            if not nets:
                untraced.append(f"{instance.name} (no clock)")
                continue
            key = tuple(nets)
            if key not in self.clock_memo:
                self.clock_memo[key] = {pin for owner, pin in self.backward(nets, clock_only=True)
                                        if owner == "port" and pin in self.clocks}
            roots = self.clock_memo[key]
            if len(roots) == 1:
                instance.domain = next(iter(roots))
            else:
                untraced.append(f"{instance.name} ({' and '.join(sorted(roots)) or 'no clock port'})")
        if untraced:
            raise CheckError(f"{len(untraced)} flops or clock gates whose clock does not trace to one of "
                             f"{', '.join(self.clocks)}: {few(untraced)}")

    def find_copies(self):
        cleared = {}
        for instance in self.sequential:
            nets = [net for pin in instance.cell.async_pins for net in instance.pins.get(pin, [])]
            if nets:
                cleared[instance] = self.backward(nets, clock_only=False)

        # A flop cleared by a copy of its own domain asserts with the other domain's reset too, so
        # the copies are followed until no more are found.
        found = {}
        changed = True
        while changed:
            changed = False
            for instance, leaves in cleared.items():
                if instance in found:
                    continue
                for owner, pin in sorted(leaves, key=lambda end: describe(end)):
                    source = None
                    if owner == "port":
                        if pin in self.resets and self.resets[pin] != instance.domain:
                            source = self.resets[pin]
                    elif owner.domain is not None and owner.domain != instance.domain:
                        source = owner.domain
                    elif owner in found and found[owner][0] != instance.domain:
                        source = found[owner][0]
                    if source is not None:
                        found[instance] = (source, describe((owner, pin)))
                        changed = True
                        break

        copies = []
        for port, domain in self.resets.items():
            for other in self.clocks:
                if other != domain:
                    copies.append(Copy(f"port {port}", other, domain, None, [self.design.find(port)]))
        for instance, (source, via) in found.items():
            nets = [net for pin in instance.cell.outputs for net in instance.pins.get(pin, [])]
            copies.append(Copy(instance.name, instance.domain, source, via, nets))
        return copies

    def trace_forward(self, copy):
        seen = set(copy.nets)
        stack = list(copy.nets)
        while stack:
            for owner, pin in self.design.loads.get(stack.pop(), ()):
                if owner == "port":
                    copy.ports.add(pin)
                    continue
                kind = owner.cell.kind
                if kind == "logic":
                    for output in owner.cell.outputs:
                        for net in owner.pins.get(output, ()):
                            if net not in seen:
                                seen.add(net)
                                stack.append(net)
                elif kind == "macro":
                    copy.macro_pins.add(f"{owner.name}/{pin}")
                elif pin in owner.cell.async_pins:
                    copy.async_sinks.add(owner.name)
                elif pin in owner.cell.clock_pins:
                    copy.clock_sinks.add(owner.name)
                elif pin in owner.cell.data_pins and owner.domain == copy.domain:
                    copy.d_side.add(owner.name)


# Report

def summary(copy, limit):
    flops = len(copy.d_side)
    line = f"{copy.name}, {copy.domain} copy of the {copy.source_domain} reset"
    if copy.via is not None:
        line += f" (from {copy.via})"
    line += f": D side of {flops} {copy.domain} flop{'s' if flops != 1 else ''}"
    if copy.d_side:
        line += f" ({few(copy.d_side)})"
    extras = []
    if copy.async_sinks:
        extras.append(f"clears {len(copy.async_sinks)} ({few(copy.async_sinks, 2)})")
    if copy.ports:
        extras.append(f"ports {few(copy.ports)}")
    if copy.macro_pins:
        extras.append(f"{len(copy.macro_pins)} macro pins ({few(copy.macro_pins, 2)})")
    if copy.clock_sinks:
        extras.append(f"clock pins of {len(copy.clock_sinks)} ({few(copy.clock_sinks, 2)})")
    if extras:
        line += "; " + "; ".join(extras)
    if flops > limit:
        line += f"; over the limit of {limit}"
    return line


def parse_resets(values):
    resets = {}
    for value in values:
        port, _, domain = value.partition("=")
        if not domain:
            raise CheckError(f"--reset {value}: give PORT=CLOCK")
        resets[port] = domain
    return resets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="flat gate-level Verilog")
    parser.add_argument("--top", help="top module (default: the module with the most instances)")
    parser.add_argument("--liberty", nargs="+", type=Path,
                        help="standard cell Liberty files (default: the slow corner that synthesis reads)")
    parser.add_argument("--macro-liberty", nargs="*", type=Path,
                        help="Liberty files of the macros (default: the SRAMs and the tile's slow view, if built)")
    parser.add_argument("--clock", nargs="+", default=["clk", "fclk"])
    parser.add_argument("--reset", nargs="+", default=["rst_n=clk", "frst_n=fclk"], help="PORT=CLOCK")
    parser.add_argument("--limit", type=int, default=1,
                        help="flops of its domain that a copy may reach on the D side")
    args = parser.parse_args()
    level = args.top or args.netlist.name

    try:
        resets = parse_resets(args.reset)
        for port, domain in resets.items():
            if domain not in args.clock:
                raise CheckError(f"reset {port} names {domain}, which is no clock")
        liberty = args.liberty if args.liberty is not None else default_liberty()
        macros = args.macro_liberty if args.macro_liberty is not None else default_macros()
        for path in [args.netlist] + liberty + macros:
            if not path.is_file():
                raise CheckError(f"{path} is missing")

        cells = {}
        for path in liberty:
            read_liberty(path, cells)
        for path in macros:
            read_liberty(path, cells, macro=True)
        for cell in cells.values():
            cell.classify()

        modules = read_netlist(args.netlist)
        top = top_module(modules, args.netlist, args.top)
        level = top.name
        design = Design(args.netlist, modules, top, cells)
        analysis = Analysis(design, args.clock, resets)
    except CheckError as error:
        print(f"FAIL {NAME} {level}: {error}")
        return 1
    except (OSError, EOFError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {NAME} {level}: cannot read the netlist or Liberty files ({type(error).__name__}: {error})")
        return 1

    counts = defaultdict(int)
    for instance in analysis.sequential:
        counts[instance.domain] += 1
    macros = sum(1 for instance in design.instances if instance.cell.kind == "macro")
    print(f"{args.netlist}: {len(design.instances)} cells, flops and clock gates by clock "
          + ", ".join(f"{clock} {counts[clock]}" for clock in args.clock) + f", {macros} macros")

    over = []
    for copy in sorted(analysis.copies, key=lambda copy: (copy.domain, natural(copy.name))):
        print(summary(copy, args.limit))
        if len(copy.d_side) > args.limit:
            over.append(copy)

    total = len(analysis.copies)
    if over:
        print(f"FAIL {NAME} {level}: {len(over)} of {total} reset copies reach the D side of more than "
              f"{args.limit} flop of their domain: " + ", ".join(copy.name for copy in over))
        return 1
    print(f"PASS {NAME} {level}: {total} reset copies, none reaches the D side of more than "
          f"{args.limit} flop of its domain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
