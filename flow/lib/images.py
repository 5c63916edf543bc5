# klayout -b -r flow/lib/images.py -rd def_file=DEF -rd lefs=LEF,LEF -rd out=PNG
# Draws a placed DEF: macros, standard cells coloured by the unit that holds them, and pins.
import re
import pya

PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
           0xbcbd22, 0x7f7f7f, 0x393b79, 0xad494a, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173,
           0x3182bd, 0xe6550d, 0x31a354, 0x756bb1, 0x636363, 0xfd8d3c, 0x74c476, 0x9e9ac8]

sizes = {}
for lef in lefs.split(","):
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}


def layer_for(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0, key)
    return layers[key]


top.shapes(layer_for("die")).insert(pya.DBox(*die))
for name, master, x, y, orientation in re.findall(
        r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components, re.M):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = int(x) / units, int(y) / units
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        key = "taps"
    elif "ASAP7" not in master:
        key = "macros"
    else:
        parts = name.replace("\\/", "\x01").split("/")
        key = "unit " + (parts[0].replace("\x01", "/") if len(parts) > 1 else "top")
    top.shapes(layer_for(key)).insert(pya.DBox(left, bottom, left + width, bottom + height))
for x, y in re.findall(r"PLACED \( (-?\d+) (-?\d+) \)", pins):
    size = max(die[2] - die[0], die[3] - die[1]) / 500
    centre_x, centre_y = int(x) / units, int(y) / units
    top.shapes(layer_for("pins")).insert(pya.DBox(centre_x - size, centre_y - size, centre_x + size, centre_y + size))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "placement"
colour = 0
for key, layer in sorted(layers.items(), key=lambda item: item[0] == "macros"):
    props = pya.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer).layer}/0"
    props.name = key
    if key == "die":
        props.fill_color = 0xffffff
        props.frame_color = 0x000000
        props.dither_pattern = 1
    elif key == "macros":
        props.fill_color = 0x505050
        props.frame_color = 0x000000
        props.dither_pattern = 0
    elif key == "taps":
        props.fill_color = 0xc8c8c8
        props.frame_color = 0xc8c8c8
        props.dither_pattern = 0
    elif key == "pins":
        props.fill_color = 0xd00000
        props.frame_color = 0xd00000
        props.dither_pattern = 0
    else:
        props.fill_color = PALETTE[colour % len(PALETTE)]
        props.frame_color = PALETTE[colour % len(PALETTE)]
        props.dither_pattern = 0
        colour += 1
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
width = 1000
height = int(width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
view.save_image(out, width, height)

# colour key beside the picture
with open(out.rsplit(".", 1)[0] + ".txt", "w") as legend:
    for key, layer in sorted(layers.items(), key=lambda item: item[0] == "macros"):
        node = [node for node in view.each_layer() if node.name == key][0]
        legend.write(f"#{node.fill_color & 0xffffff:06x}  {key}\n")
