import os

import pya

colours = {
    "die": 0x000000,
    "macro": 0x9a9a9a,
    "u_ingest0": 0x1f77b4,
    "u_ingest1": 0x1f77b4,
    "u_hit_store": 0x17becf,
    "u_binner": 0x2ca02c,
    "u_gather": 0xd62728,
    "u_dense": 0xff7f0e,
    "u_output": 0x9467bd,
    "u_regs": 0x8c564b,
    "u_clocks": 0xe377c2,
    "other": 0x7f7f7f,
    "port": 0x000000,
    "clk0": 0x000000,
}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("rich_pid")
layers = {}
with open(os.environ["SHAPES"]) as shapes:
    for line in shapes:
        kind, group, *corners = line.split()
        key = group if kind in ("cell", "pin") else kind
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0, key)
        top.shapes(layers[key]).insert(pya.DBox(*map(float, corners)))

shapes_file = os.environ["OUTPUT"] + ".gds"
layout.write(shapes_file)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(shapes_file, True)
view.clear_layers()
for key, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    colour = colours.get(key, 0x7f7f7f)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if key in ("die", "macro") else 0
    if key in ("die", "port", "clk0"):
        properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = view.box()
width = 900
view.save_image(os.environ["OUTPUT"], width, int(width * box.height() / box.width()))
os.remove(shapes_file)
