# Per-layer comparison of two GDS files

import sys

import pya


def fail(message):
    # Exit with a number, because KLayout ends a script that exits with a message as a success.
    print(f"gds_layers: error: {message}")
    sys.exit(1)


# Read the arguments given with -rd
before_file = globals().get("before")
after_file = globals().get("after")
if not before_file or not after_file:
    fail("give -rd before=FILE -rd after=FILE")


# Describe each layer by the top cell's own shapes and its vias, and the placed cells by name and place
# The router's vias are instances of VIA_ cells, so each one counts on every layer that its cell draws (the
# cut and both landing pads). Every other instance is a placed cell, which a metal-only change leaves alone.
def describe(path):
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        fail(f"{path} has no top cell")
    keys = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    layers = {}
    for index, key in keys.items():
        shapes = [str(shape) for shape in top.shapes(index).each()]
        if shapes:
            layers[key] = shapes
    via_layers = {}
    instances = []
    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith("VIA_"):
            instances.append(f"{name} {instance.trans}")
            continue
        if name not in via_layers:
            via_layers[name] = [key for index, key in keys.items() if not instance.cell.shapes(index).is_empty()]
        for key in via_layers[name]:
            layers.setdefault(key, []).append(f"{name} {instance.trans}")
    for key in layers:
        layers[key].sort()
    return layers, sorted(instances)


before_layers, before_instances = describe(before_file)
after_layers, after_instances = describe(after_file)
print(f"gds_layers: reading {before_file} and {after_file}")
same_instances = before_instances == after_instances
print(f"gds_layers: placed cells {'equal' if same_instances else 'DIFFER'}, {len(after_instances)} instances")
for key in sorted(set(before_layers) | set(after_layers)):
    old = before_layers.get(key, [])
    new = after_layers.get(key, [])
    if old == new:
        print(f"gds_layers: layer {key[0]}/{key[1]}: equal, {len(old)} shapes")
    else:
        removed = len(set(old) - set(new))
        added = len(set(new) - set(old))
        print(f"gds_layers: layer {key[0]}/{key[1]}: differs, {len(old)} -> {len(new)} shapes, {removed} gone, {added} new")
