# klayout -b -r flow/lib/route_image.py -rd gds=GDS -rd out=PNG
# Draws a routed layout: the wires on M2 to M6 inside the die's outline.
import pya

COLOURS = {20: 0x1f77b4, 30: 0x2ca02c, 40: 0xd62728, 50: 0x9467bd, 60: 0xff7f0e}

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
layout = view.active_cellview().layout()
for info in layout.layer_infos():
    if info.datatype == 0 and info.layer in COLOURS:
        node = pya.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = COLOURS[info.layer]
        node.frame_color = COLOURS[info.layer]
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
die = pya.LayerPropertiesNode()
die.source = "235/0@1"
die.frame_color = 0x000000
die.dither_pattern = 1
view.insert_layer(view.end_layers(), die)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(out, 900, 1080)
