# Layout picture

import pya

# Read the arguments given with -rd
gds_file = globals()["gds"]
out_file = globals()["out"]
width = int(globals().get("width", "800"))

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

# Draw the die at its own aspect
box = view.active_cellview().cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
print(f"layout_picture: {gds_file}, {box.width():.1f} x {box.height():.1f} um, {width} x {height} px")
view.save_image_with_options(out_file, width, height, 0, 2, 0, box, False)
print(f"layout_picture: wrote {out_file}")
