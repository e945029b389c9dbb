# ----------------------------------------------------------------------
# layout_image.py  Placement picture with cells coloured by port
# ----------------------------------------------------------------------

# klayout -zz -r layout_image.py -rd def=DEF -rd png=PNG
import os
import re
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lef_files = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef"]

# Master sizes
sizes = {}
for name in lef_files:
    master = None
    for line in open(platform + name):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
            master = None

text = open(globals()["def"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
if not components:
    sys.exit("no COMPONENTS section in " + globals()["def"])

# Layers by group
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("placement")
palette = [0xd62728, 0x1f77b4, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf]
groups = {"outline": 0x000000, "cells": 0xb4c8dc, "shared": 0x404040, "macros": 0x606060,
          "keepout": 0xe04040, "soft": 0xffa500}
for port, colour in enumerate(palette):
    groups["port%d" % port] = colour
layers = {name: layout.layer(index, 0, name) for index, name in enumerate(groups)}

top.shapes(layers["outline"]).insert(pya.Box(*die))

placed = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
count = 0
for entry in components.group(1).split(";"):
    match = placed.search(entry)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    port = re.match(r"u_port(\d)\.", name)
    if master == "fakeregfile_128x64":
        group = "macros"
    elif port and "DFF" in master or port and master.startswith("SDF"):
        group = "port" + port.group(1)
    elif re.match(r"u_(reg_bank|ring_node|ptr_return|epoch_timer)\.", name):
        group = "shared"
    else:
        group = "cells"
    top.shapes(layers[group]).insert(box)
    count += 1
if count == 0:
    sys.exit("no placed components in " + globals()["def"])

for entry in (blockages.group(1).split(";") if blockages else []):
    rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    if not rect:
        continue
    box = pya.Box(*[int(value) for value in rect.groups()])
    if "LAYER M1 " in entry:
        top.shapes(layers["keepout"]).insert(box)
    elif "SOFT" in entry:
        top.shapes(layers["soft"]).insert(box)

# Picture
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for key, value in (("text-visible", "false"), ("grid-visible", "false"), ("background-color", "#ffffff")):
    view.set_config(key, value)
for name, index in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % index
    properties.fill_color = properties.frame_color = groups[name]
    properties.fill_brightness = properties.frame_brightness = 0
    properties.transparent = False
    properties.marked = False
    properties.dither_pattern = {"outline": 1, "keepout": 2, "soft": 1}.get(name, 0)
    properties.width = 2 if name in ("outline", "macros", "keepout", "soft") else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(globals()["png"], 600, 900)
print("layout_image: %d components drawn" % count)
