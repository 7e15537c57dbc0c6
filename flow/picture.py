import re
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# units by instance name, first match wins
units = [
    ("macros", r"^macro ", "#505050"),
    ("spare groups", r"^cell spare_g", "#00bcd4"),
    ("engines", r"u_analysis/g_engine", "#e07b39"),
    ("gatherer and recombiner", r"u_analysis/u_(gather|recombine|solve)", "#3a8fd9"),
    ("bank 0", r"u_analysis/u_(ingest0|row_map0|col_map0|faults0|uf0)", "#48a860"),
    ("bank 1", r"u_analysis/u_(ingest1|row_map1|col_map1|faults1|uf1)", "#8bc34a"),
    ("link and bist", r"u_analysis/u_(link|mbist)", "#9c27b0"),
    ("other analysis", r"u_analysis/", "#9e9e9e"),
    ("always-on", r"^cell (u_ring|u_registers|u_power|u_results|u_region|u_domain_gate|u_core_reset|u_ring_reset|u_pgood_sync|g_clamp|u_clamp)", "#d81b60"),
    ("port and repair buffers", r".", "#202020"),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rockwood")
layers = [layout.layer(index, 0) for index in range(len(units) + 2)]
outline = layers[-2]
frames = layers[-1]
groups = {}

for line in open(boxes_file):
    fields = line.split()
    if fields[0] == "die":
        x0, y0, x1, y1 = map(float, fields[1:5])
        top.shapes(outline).insert(db.DBox(x0, y0, x1, y1))
        continue
    kind, name = fields[0], fields[1]
    x0, y0, x1, y1 = map(float, fields[2:6])
    text = kind + " " + name
    group = re.match(r"spare_(g\d+)_", name)
    if group:
        box = groups.setdefault(group.group(1), [x0, y0, x1, y1])
        box[:] = [min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1)]
    for index, (label, pattern, color) in enumerate(units):
        if re.search(pattern, text):
            top.shapes(layers[index]).insert(db.DBox(x0, y0, x1, y1))
            break

# each spare group framed, since its cells are too small to see at this scale
for x0, y0, x1, y1 in groups.values():
    top.shapes(frames).insert(db.DPath([db.DPoint(x0 - 1.5, y0 - 1.5), db.DPoint(x1 + 1.5, y0 - 1.5), db.DPoint(x1 + 1.5, y1 + 1.5),
                                        db.DPoint(x0 - 1.5, y1 + 1.5), db.DPoint(x0 - 1.5, y0 - 1.5)], 0.6))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index_of_view = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "rockwood"
for index, (label, pattern, color) in enumerate(units):
    props = lay.LayerPropertiesNode()
    props.source = f"{index}/0"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 0
    props.name = label
    view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = f"{len(units)}/0"
props.frame_color = 0x000000
props.dither_pattern = 1
props.name = "die"
view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = f"{len(units) + 1}/0"
props.fill_color = 0x00bcd4
props.frame_color = 0x00bcd4
props.dither_pattern = 0
props.name = "spare group frames"
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
height = int(width * 0.24)
view.save_image(image_file, width, height)
