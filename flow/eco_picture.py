import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("image")
parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), required=True)
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

# drawing layers of the routing, by GDS layer and datatype
LAYERS = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0),
          "M4": (40, 0), "V4": (45, 0), "M5": (50, 0)}


# the top cell's wires and the router's via cells inside the window, flat, by layer
def wiring(path, window):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {path} has {len(tops)} top cells")
    top = tops[0]
    box = db.Box(db.DBox(*window).to_itype(layout.dbu))
    found = {}
    for name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        region = db.Region()
        if index is not None:
            region += db.Region(top.shapes(index)) & db.Region(box)
            shapes = top.begin_shapes_rec_touching(index, box)
            shapes.unselect_all_cells()
            shapes.select_cells("VIA_*")
            region += db.Region(shapes) & db.Region(box)
        found[name] = region.merged()
    return layout.dbu, found


dbu, base = wiring(arguments.base, arguments.window)
_, changed = wiring(arguments.changed, arguments.window)

# unchanged wiring in grey, new wiring in red, wiring taken out in blue
picture = db.Layout()
picture.dbu = dbu
cell = picture.create_cell("change")
styles = []
added_total = 0
for name in LAYERS:
    same = changed[name] & base[name]
    added = changed[name] - base[name]
    removed = base[name] - changed[name]
    added_total += added.count()
    for kind, region, colour in (("same", same, 0xdedede if name.startswith("M") else 0xb0b0b0),
                                 ("removed", removed, 0x3060ff), ("added", added, 0xe02020)):
        if region.is_empty():
            continue
        number = len(styles) + 1
        cell.shapes(picture.layer(db.LayerInfo(number, 0, f"{name} {kind}"))).insert(region)
        styles.append((number, colour, kind))
if not added_total:
    sys.exit("FAIL the change adds no wiring inside the window")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, colour, kind in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if kind != "same" else 1
    properties.width = 1 if kind == "same" else 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(*arguments.window))
height = round(arguments.width * (arguments.window[3] - arguments.window[1]) / (arguments.window[2] - arguments.window[0]))
view.save_image(arguments.image, arguments.width, height)
print(f"picture: {arguments.image}, {arguments.width} x {height} px, window {arguments.window} um, "
      f"{added_total} new wiring shapes")
