# Picture of a placed or routed design, from its DEF and the kit's LEF views

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE (201/0)"
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_lef_pins = False
config.produce_labels = False
config.produce_lef_labels = False
config.macro_resolution_mode = 1
options.lefdef_config = config
source = pya.Layout()
source.read(design, options)
source_top = source.top_cell()

# A flat copy with a box for each instance, sorted by kind
picture = pya.Layout()
picture.dbu = source.dbu
top = picture.create_cell("placement")
styles = [
    ("cells", 0x9db4d8, 0x9db4d8, 1),
    ("flops", 0x2f5d9e, 0x2f5d9e, 0),
    ("macros", 0x505050, 0xffffff, 0),
    ("blockages", 0xe0a030, 0xe0a030, 2),
    ("pins", 0xd02020, 0xd02020, 0),
]
layers = {}
for number, (name, fill, frame, pattern) in enumerate(styles):
    layers[name] = picture.layer(pya.LayerInfo(number + 1, 0, name))

for instance in source_top.each_inst():
    name = instance.cell.name
    if name.startswith("fake"):
        kind = "macros"
    elif name.startswith("SDF") or name.startswith("DFF"):
        kind = "flops"
    elif name.startswith(("VIA", "via", "FILLER", "DECAP", "TAPCELL")):
        continue
    else:
        kind = "cells"
    top.shapes(layers[kind]).insert(instance.bbox())

for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name == "BLOCKAGE":
        top.shapes(layers["blockages"]).insert(source_top.shapes(index))
    elif info.name in ("M4.PIN", "M5.PIN"):
        for shape in source_top.shapes(index).each():
            top.shapes(layers["pins"]).insert(shape.bbox().enlarged(300, 300))

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for name, fill, frame, pattern in styles:
    node = pya.LayerPropertiesNode()
    node.source_layer_index = layers[name]
    node.fill_color = fill
    node.frame_color = frame
    node.width = 2 if name == "macros" else 1
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, 1200, 960)
