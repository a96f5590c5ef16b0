"""GDS of a routed level: its DEF through the platform's layer map, with the cells' and blocks' own GDS merged in."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and blocks")
parser.add_argument("--gds", nargs="+", required=True, help="cell libraries, then hardened blocks")
parser.add_argument("--allow-empty", nargs="*", default=[],
                    help="cells without GDS, as patterns: written as empty cells, since their layout replaces them later")
parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks, as patterns, placed again from the DEF")
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
# LEF paths are given whole, so that the vias don't depend on the folder the DEF lies in.
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

sources = []
for path in args.gds:
    source = db.Layout()
    source.read(path)
    sources.append(source)


def find_source(name):
    for source in sources:
        if source.has_cell(name):
            return source, source.cell(name)
    return None, None


def fill(cell, source, source_cell):
    """Gives the cell the source cell's shapes and instances, its children taken by name."""
    cell.clear()
    for layer in source.layer_indexes():
        info = source.get_info(layer)
        cell.shapes(layout.layer(info)).insert(source_cell.shapes(layer))
    for instance in source_cell.each_inst():
        child = child_cell(source.cell(instance.cell_index).name, source)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        cell.insert(array)


def child_cell(name, source):
    if layout.has_cell(name):
        return layout.cell(name)
    cell = layout.create_cell(name)
    fill(cell, source, source.cell(name))
    return cell


# Masters of the LEFs: the other cells that the reader made are vias.
masters = set()
for path in args.lef:
    with open(path) as lef:
        masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))

missing = []
replaced = 0
emptied = 0
names = [cell.name for cell in layout.each_cell() if cell.name in masters]
for name in names:
    source, source_cell = find_source(name)
    if source is None:
        if any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty):
            # A macro with an abstract only (the kit's SRAMs) must not carry its LEF shapes as drawn metal:
            # the reader made them from the LEF, and the memory's own layout takes the empty cell's place.
            layout.cell(name).clear()
            emptied += 1
        else:
            missing.append(name)
        continue
    fill(layout.cell(name), source, source_cell)
    replaced += 1

if missing:
    sys.exit(f"stream: no GDS for {len(missing)} cells, such as {', '.join(missing[:5])}")

# Blocks placed again from the DEF: the DEF reader offsets a mirrored block by its pins' extent rather than
# by its LEF size, which left the left column of tiles one tile width off.
sizes = {}
for path in args.lef:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
blocks = {name for name in names if name in sizes and any(fnmatch.fnmatch(name, pattern) for pattern in args.blocks)}
# DEF orientation: rotation, mirror at the x axis first, and the shift that keeps the block's corner at its place
orientations = {"N": (0, False, 0, 0), "S": (2, False, 1, 1), "W": (1, False, 2, 0), "E": (3, False, 0, 3),
                "FN": (2, True, 1, 0), "FS": (0, True, 0, 2), "FW": (1, True, 0, 0), "FE": (3, True, 2, 3)}
placements = []
with open(args.def_file) as text:
    content = text.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
components = content[content.index("COMPONENTS"):content.index("END COMPONENTS")]
for master, x, y, orient in re.findall(r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components):
    if master in blocks:
        placements.append((master, int(x) / units, int(y) / units, orient))
for master in blocks:
    cell = layout.cell(master)
    for instance in list(top.each_inst()):
        if instance.cell_index == cell.cell_index():
            instance.delete()
    width, height = sizes[master]
    for _, x, y, orient in (placement for placement in placements if placement[0] == master):
        rotation, mirror, shift_x, shift_y = orientations[orient]
        # shifts: 0 none, 1 the width, 2 the height, 3 the width in y
        shift_x = (0.0, width, height)[shift_x]
        shift_y = (0.0, height, height, width)[shift_y]
        place = db.DTrans(rotation, mirror, x + shift_x, y + shift_y)
        top.insert(db.DCellInstArray(cell.cell_index(), place))
print(f"stream: {len(placements)} blocks placed from the DEF")
# No time stamps, so that the same layout streams to the same bytes and sign-off knows it again.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"stream: {replaced} cells from GDS, {emptied} left empty, {layout.cells()} cells in {args.out}")
