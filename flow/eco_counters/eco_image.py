# klayout -b -r flow/eco_counters/eco_image.py -rd gds=GDS -rd changed=LIST -rd lefs="LEF ..." -rd out=PNG
# Draws the ECO's routed top as flow/lib/route_image.py draws a layout (M2 to M6 inside the die), with
# the cells that the ECO added in red and those it resized or moved in black, from the list that
# flow/eco_counters/compare_layouts.py writes (a line "units N", then kind, name, master, x, y in DEF
# units).
import re

import pya

COLOURS = {20: 0xc6dbef, 30: 0xc7e9c0, 40: 0xfcbba1, 50: 0xdadaeb, 60: 0xfdd0a2}
MARKS = {"added": (250, 0xe00000), "resized": (251, 0x000000), "moved": (251, 0x000000)}

sizes = {}
for path in lefs.split():
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
layout = view.active_cellview().layout()
top = view.active_cellview().cell
marks = {layer: layout.layer(layer, 0) for layer, _ in MARKS.values()}
counts = {}
missing = set()
units = None
for line in open(changed):
    if line.startswith("units "):
        units = float(line.split()[1])
        continue
    kind, name, master, x, y = line.split()
    if master not in sizes:
        missing.add(master)
        continue
    width, height = sizes[master]
    x0 = int(x) / units
    y0 = int(y) / units
    box = pya.DBox(x0, y0, x0 + width, y0 + height)
    top.shapes(marks[MARKS[kind][0]]).insert(box.to_itype(layout.dbu))
    counts[kind] = counts.get(kind, 0) + 1
if missing:
    raise RuntimeError(f"no LEF size for {sorted(missing)}")

for info in layout.layer_infos():
    if info.datatype == 0 and info.layer in COLOURS:
        node = pya.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = COLOURS[info.layer]
        node.frame_color = COLOURS[info.layer]
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
for layer, colour in sorted(set(MARKS.values())):
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
die = pya.LayerPropertiesNode()
die.source = "235/0@1"
die.frame_color = 0x000000
die.dither_pattern = 1
view.insert_layer(view.end_layers(), die)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(out, 900, 1080)
print("eco_image: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) + f" marked in {out}")
