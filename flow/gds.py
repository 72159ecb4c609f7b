# GDS merge

import re
import sys

import pya


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


# Read the arguments given with -rd
top_name = globals()["top"]
def_file = globals()["def_file"]
out_file = globals()["out_file"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds_files"].split()
allow_empty = re.compile(globals()["allow_empty"])

# Take the layer map from the platform's technology
# Name every LEF with its full path, because the technology's own path counts from the DEF's folder
# and a DEF read from elsewhere would lose its vias with only a warning.
technology = pya.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Read the routed design
print(f"gds: reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    print(f"gds: error: the DEF has no cell {top_name}")
    sys.exit(1)

# Empty the cells that LEF drew
masters = lef_macros(lef_files)
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()

# Bring in the cell layouts
for path in gds_files:
    print(f"gds: merging {path}")
    layout.read(path)

# Drop what the design does not place
for other in list(layout.top_cells()):
    if other.cell_index() != top.cell_index():
        layout.prune_cell(other.cell_index(), -1)

# Check that every placed cell has a layout
errors = 0
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if not child.is_empty():
        continue
    if allow_empty.fullmatch(child.name):
        print(f"gds: {child.name} has no layout and stays a black box")
    else:
        print(f"gds: error: {child.name} has no layout")
        errors += 1

# Exit with a number, because KLayout ends a script that exits with a message as a success.
if errors:
    print(f"gds: error: {errors} cells without a layout")
    sys.exit(1)

layout.write(out_file)
print(f"gds: wrote {out_file} with {top.child_instances()} instances")
