# Layout picture

import os
import re
import sys

import pya

MACRO_PREFIXES = ("fakeram", "fakeregfile")


def fail(message):
    # Exit with a number, because KLayout ends a script that exits with a message as a success.
    print(f"layout_picture: error: {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Read the DEF units and the placed components, with names unescaped
def read_components(path):
    units = None
    components = {}
    inside = False
    statement = ""
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                inside = words[:1] == ["COMPONENTS"]
                if inside and units is None:
                    fail(f"{path} has no UNITS DISTANCE MICRONS line ahead of its components")
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line
            if ";" not in line:
                continue
            words = statement.split()
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\w+)", statement)
            statement = ""
            if words[0] != "-":
                continue
            if place:
                x, y, orient = place.groups()
                components[unescape(words[1])] = (words[2], float(x) / units, float(y) / units, orient)
            else:
                components[unescape(words[1])] = None
    if not components:
        fail(f"{path} has no components")
    return units, components


# Size a master from its GDS cell, or from the platform's LEF
# The macros stay black boxes in the merged GDS, so their outlines can only come from their LEF.
def master_size(layout, master):
    cell = layout.cell(master)
    if cell is not None and not cell.bbox().empty():
        return cell.dbbox().width(), cell.dbbox().height()
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    lef_file = os.path.join(platform, "lef", f"{master}.lef")
    if os.path.isfile(lef_file):
        with open(lef_file) as lef:
            pattern = rf"MACRO\s+{re.escape(master)}\s.*?\sSIZE\s+(\S+)\s+BY\s+(\S+)"
            size = re.search(pattern, lef.read(), re.S)
        if size:
            return float(size.group(1)), float(size.group(2))
    fail(f"no size for {master}, which has no layout in the GDS and no {lef_file}")


def placed_box(size, x, y, orient):
    size_x, size_y = size if orient in ("N", "S", "FN", "FS") else reversed(size)
    return pya.DBox(x, y, x + size_x, y + size_y)


# Read the arguments given with -rd
gds_file = globals()["gds"]
out_file = globals()["out"]
width = int(globals().get("width", "800"))
def_file = globals().get("def")
highlight_file = globals().get("highlight")
other_file = globals().get("highlight_other")
if (highlight_file or other_file) and not def_file:
    fail("a highlight list needs the DEF as well (-rd def=FILE)")
for path in (def_file, highlight_file, other_file):
    if path and not os.path.isfile(path):
        fail(f"{path} does not exist")

# Colour M2, M3 and M4
colours = {20: 0x2f6fd6, 30: 0xd63c2f, 40: 0x2fa84f}

# Load the layout
view = pya.LayoutView()
view.load_layout(gds_file, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
layout = view.active_cellview().layout()
top = view.active_cellview().cell
box = top.dbbox()
height = max(1, round(width * box.height() / box.width()))
print(f"layout_picture: {gds_file}, {box.width():.1f} x {box.height():.1f} um, {width} x {height} px")

# Show the lower metals alone
# The cells' base layers and the straps from M5 up would cover the routing at this scale, while the
# lower metals leave the macros clear.
for properties in view.each_layer():
    colour = colours.get(properties.source_layer) if properties.source_datatype == 0 else None
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0

# Read the placements
components = {}
if def_file:
    units, components = read_components(def_file)
    print(f"layout_picture: {def_file}, {len(components)} components, {units:g} DBU per um")

# Outline the macros, from the DEF if given
macros = pya.Region()
if def_file:
    for master, x, y, orient in filter(None, components.values()):
        if master.startswith(MACRO_PREFIXES):
            macros.insert(placed_box(master_size(layout, master), x, y, orient).to_itype(layout.dbu))
else:
    for instance in top.each_inst():
        master = instance.cell.name
        if master.startswith(MACRO_PREFIXES):
            outline = pya.DBox(0, 0, *master_size(layout, master))
            macros.insert((instance.dcplx_trans * outline).to_itype(layout.dbu))
print(f"layout_picture: shading {macros.count()} macros")

# Look up the cells to highlight
# A second list, if given, is drawn in a colour of its own (for example the spare cells that a change left).
def read_highlight(highlight_file):
    highlight = pya.Region()
    with open(highlight_file) as lines:
        names = [line.strip() for line in lines if line.strip()]
    if not names:
        fail(f"{highlight_file} lists no instances")
    missing = [name for name in names if unescape(name) not in components]
    unplaced = [name for name in names if unescape(name) in components and not components[unescape(name)]]
    for name in missing:
        print(f"layout_picture: {name} is not in {def_file}")
    for name in unplaced:
        print(f"layout_picture: {name} is not placed in {def_file}")
    if missing or unplaced:
        count = len(missing) + len(unplaced)
        fail(f"{count} of {len(names)} listed instances are missing or unplaced in {def_file}")

    # Grow each cell to at least six pixels, about its centre
    # Markers that touch are merged, so a cluster of cells shows as one patch with one outline.
    marker = 6 * box.width() / width
    for name in names:
        master, x, y, orient = components[unescape(name)]
        cell_box = placed_box(master_size(layout, master), x, y, orient)
        grow_x = max(0, marker - cell_box.width()) / 2
        grow_y = max(0, marker - cell_box.height()) / 2
        highlight.insert(cell_box.enlarged(grow_x, grow_y).to_itype(layout.dbu))
    highlight.merge()
    print(f"layout_picture: highlighting {len(names)} cells from {highlight_file}")
    return highlight


highlight = read_highlight(highlight_file) if highlight_file else None
other = read_highlight(other_file) if other_file else None


# Draw an overlay on a layer of its own
def overlay(number, name, region, fill, frame, pattern, frame_width):
    layer = layout.layer(pya.LayerInfo(number, 0, name))
    top.shapes(layer).insert(region)
    properties = pya.LayerProperties()
    properties.source = f"{number}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = frame_width
    return properties


# Put the macros under the routing and the highlight over it
# KLayout paints the layer list from the top down, so the last entry ends up in front.
view.insert_layer(view.begin_layers(), overlay(1000, "macros", macros, 0xe8b64c, 0xa87408, 4, 2))
if other:
    view.insert_layer(view.end_layers(), overlay(1002, "other", other, 0x00c8c8, 0x000000, 0, 1))
if highlight:
    view.insert_layer(view.end_layers(), overlay(1001, "highlight", highlight, 0xff00ff, 0x000000, 0, 1))

# Draw the die at its own aspect
view.save_image_with_options(out_file, width, height, 0, 2, 0, box, False)
print(f"layout_picture: wrote {out_file}")
