import argparse
import collections
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("properties", help="the kit's KLayout layer properties, for the layer names")
arguments = parser.parse_args()

# layer names from the .lyp: "19 / 0 M1 drawing" and the like
names = {}
with open(arguments.properties) as handle:
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]+?)\s*</name>", handle.read()):
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3)


# the top cell's own shapes by layer, and its via instances (the router's VIA_ cells) by cell and placement
def wiring(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {path} has {len(tops)} top cells")
    top = tops[0]
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes[(info.layer, info.datatype)] = db.Region(top.shapes(index))
    vias = collections.Counter()
    instances = 0
    via_layers = {}
    for instance in top.each_inst():
        instances += 1
        cell = instance.cell
        if not cell.name.startswith("VIA_"):
            continue
        vias[(cell.name, str(instance.trans))] += 1
        if cell.name not in via_layers:
            via_layers[cell.name] = {(layout.get_info(index).layer, layout.get_info(index).datatype)
                                     for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()}
    return top.name, shapes, vias, via_layers, instances


base_top, base_shapes, base_vias, base_via_layers, base_instances = wiring(arguments.base)
changed_top, changed_shapes, changed_vias, changed_via_layers, changed_instances = wiring(arguments.changed)
if base_top != changed_top:
    sys.exit(f"FAIL the top cells differ: {base_top} and {changed_top}")

differing = collections.defaultdict(lambda: [0, 0])
for key in sorted(set(base_shapes) | set(changed_shapes)):
    before = base_shapes.get(key, db.Region())
    after = changed_shapes.get(key, db.Region())
    if (before ^ after).is_empty():
        continue
    differing[key][0] = (after - before).count() + (before - after).count()
via_changes = (base_vias - changed_vias) + (changed_vias - base_vias)
via_layers = {**base_via_layers, **changed_via_layers}
for (cell_name, trans), count in via_changes.items():
    for key in via_layers[cell_name]:
        differing[key][1] += count

print(f"top cell {base_top}: {base_instances} instances in the base, {changed_instances} in the change")
print(f"via instances: {sum((base_vias - changed_vias).values())} only in the base, "
      f"{sum((changed_vias - base_vias).values())} only in the change")
print(f"{'layer':<8} {'name':<18} {'wire shapes':>12} {'via instances':>14}")
for key in sorted(differing, key=lambda key: (key[0], key[1])):
    wires, vias = differing[key]
    print(f"{key[0]}/{key[1]:<5} {names.get(key, 'unnamed'):<18} {wires:>12} {vias:>14}")
masks = sorted({names.get(key, f"{key[0]}/{key[1]}").split()[0] for key in differing
                if names.get(key, "drawing").endswith("drawing")})
if not differing:
    print("FAIL no layer differs between the base and the change")
    sys.exit(1)
print(f"mask layers that differ: {', '.join(masks) if masks else 'none'}")
