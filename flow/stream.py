"""GDS of a routed level: its DEF through the platform's layer map, with the cells' and blocks' own GDS merged in."""

import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and blocks")
parser.add_argument("--gds", nargs="+", required=True, help="cell libraries, then hardened blocks")
parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may stay without GDS, as patterns")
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
names = [cell.name for cell in layout.each_cell() if cell.name in masters]
for name in names:
    source, source_cell = find_source(name)
    if source is None:
        if not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty):
            missing.append(name)
        continue
    fill(layout.cell(name), source, source_cell)
    replaced += 1

if missing:
    sys.exit(f"stream: no GDS for {len(missing)} cells, such as {', '.join(missing[:5])}")
layout.write(args.out)
print(f"stream: {replaced} cells from GDS, {layout.cells()} cells in {args.out}")
