import os
import re
import klayout.db as db
import klayout.lay as lay

# UNIT COLOURS
GROUPS = [
    ("u_packet_buffer.u_banks", "#1f77b4"),
    ("u_packet_buffer.u_page_pool", "#aec7e8"),
    ("u_packet_buffer.u_writer", "#17becf"),
    ("u_packet_buffer.u_reader", "#9edae5"),
    ("u_packet_buffer", "#6baed6"),
    ("u_packet_control.u_merge", "#d62728"),
    ("u_packet_control.u_playout_scheduler", "#ff9896"),
    ("u_packet_control", "#e377c2"),
    ("u_conceal", "#2ca02c"),
    ("u_rx_parser", "#ff7f0e"),
    ("u_ingress_fifo", "#ffbb78"),
    ("u_counters", "#bcbd22"),
    ("u_apb_regs", "#9467bd"),
    ("", "#8c8c8c"),
]
MACRO_COLOUR = "#303030"
PIN_COLOUR = "#000000"

# CELL SIZES
sizes = {}
lef_dir = os.environ["PLATFORM_DIR"] + "/lef/"
for name in ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef",
             "fakeram_256x64.lef", "fakeram7_64x28.lef"]:
    macro = None
    for line in open(lef_dir + name):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# PLACEMENT FROM THE DEF
# Statements are joined up to each semicolon.
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

def section(name):
    body = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M).group(1)
    return [s.strip() for s in body.split(";") if s.strip().startswith("-")]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
for index, (prefix, colour) in enumerate(GROUPS):
    layers[prefix] = layout.layer(index + 1, 0)
macro_layer = layout.layer(100, 0)
pin_layer = layout.layer(101, 0)
die_layer = layout.layer(102, 0)

def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)

top.shapes(die_layer).insert(box(*die))
for statement in section("COMPONENTS"):
    words = statement.split()
    name = words[1].replace("\\", "")
    master = words[2]
    place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", statement)
    if not place or master not in sizes:
        continue
    x = float(place.group(1)) / units
    y = float(place.group(2)) / units
    width, height = sizes[master]
    if place.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("fake"):
        layer = macro_layer
    else:
        layer = next(layers[p] for p, _ in GROUPS if name.startswith(p))
    top.shapes(layer).insert(box(x, y, x + width, y + height))

for statement in section("PINS"):
    place = re.search(r"\+ PLACED \( (\S+) (\S+) \)", statement)
    if place:
        x = float(place.group(1)) / units
        y = float(place.group(2)) / units
        top.shapes(pin_layer).insert(box(x - 0.5, y - 0.5, x + 0.5, y + 0.5))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)

def style(layer, colour, stipple=0):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = stipple
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

view.clear_layers()
style(die_layer, "#000000", 1)
for prefix, colour in GROUPS:
    style(layers[prefix], colour)
style(macro_layer, MACRO_COLOUR, 2)
style(pin_layer, PIN_COLOUR)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1500, 1000)
