# Layout picture of a placed database

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "u_input": 0x1f77b4,
    "u_sample_buffer": 0x17becf,
    "u_minmax": 0x2ca02c,
    "u_span_table": 0xbcbd22,
    "u_coarse": 0x98df8a,
    "u_refetch": 0xd62728,
    "u_counter_bank": 0xff7f0e,
    "u_result": 0x9467bd,
    "u_registers": 0x8c564b,
    "u_ring_node": 0xe377c2,
    "top": 0x7f7f7f,
}

tsv_path = sys.argv[1]
png_path = sys.argv[2]

# Read the boxes
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mte")
layers = {}
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
with open(tsv_path) as handle:
    for line in handle:
        kind, unit, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
        box = db.Box(int(x0), int(y0), int(x1), int(y1))
        if kind in ("die", "core"):
            top.shapes(outline_layer).insert(db.Path([box.p1, db.Point(box.left, box.top), box.p2,
                                                       db.Point(box.right, box.bottom), box.p1], 1000))
            continue
        if kind == "macro":
            top.shapes(macro_layer).insert(box)
            continue
        if unit not in layers:
            layers[unit] = layout.layer(10 + len(layers), 0)
        top.shapes(layers[unit]).insert(box)

# Draw the layers
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()


def add_layer(layer_index, colour, dither):
    info = layout.get_info(layer_index)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)


add_layer(outline_layer, 0x000000, 1)
add_layer(macro_layer, 0xb0b0b0, 0)
for unit, layer_index in layers.items():
    add_layer(layer_index, COLOURS.get(unit, 0x7f7f7f), 0)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 900, 620)
print("layout_picture: wrote", png_path, "with units", ", ".join(sorted(layers)))
