import os
import re
import klayout.db as db
import klayout.lay as lay

# UNIT COLOURS
GROUPS = [
    ("u_packet_buffer.u_banks", "#1f77b4", "reorder bank ports"),
    ("u_packet_buffer.u_page_pool", "#aec7e8", "page pool"),
    ("u_packet_buffer.u_writer", "#17becf", "buffer writer"),
    ("u_packet_buffer.u_reader", "#9edae5", "buffer reader"),
    ("u_packet_buffer", "#6baed6", "packet buffer, other"),
    ("u_packet_control.u_merge", "#d62728", "merge"),
    ("u_packet_control.u_playout_scheduler", "#ff9896", "playout scheduler"),
    ("u_packet_control", "#e377c2", "packet control, other"),
    ("u_conceal", "#2ca02c", "concealment"),
    ("u_rx_parser", "#ff7f0e", "MAC parsers"),
    ("u_ingress_fifo", "#ffbb78", "ingress FIFOs"),
    ("u_counters", "#bcbd22", "event counters"),
    ("u_apb_regs", "#9467bd", "APB registers"),
    ("clk", "#000000", "clock tree"),
    ("", "#8c8c8c", "other"),
]

# Macro labels by function, from the instance name
MACRO_LABELS = [
    (r"u_banks\.g_bank\[(\d)\]", "bank {}"),
    (r"u_conceal\.g_bank\[(\d)\]", "row store {}"),
    (r"u_descs\.g_macro\[(\d)\]", "desc {}"),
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
for index, (prefix, colour, _) in enumerate(GROUPS):
    layers[prefix] = layout.layer(index + 1, 0)
macro_layer = layout.layer(100, 0)
pin_layer = layout.layer(101, 0)
die_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)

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
        for pattern, label in MACRO_LABELS:
            found = re.search(pattern, name)
            if found:
                top.shapes(text_layer).insert(db.DText(label.format(found.group(1)), db.DTrans(db.DVector(x + 1.0, y + height / 2))))
    else:
        layer = next(layers[p] for p, _, _ in GROUPS if name.startswith(p))
    top.shapes(layer).insert(box(x, y, x + width, y + height))

# LEGEND
# A column of swatches to the right of the die
for index, (prefix, colour, label) in enumerate(GROUPS):
    y = die[3] - 8.0 * (index + 1)
    top.shapes(layers[prefix]).insert(box(die[2] + 6.0, y, die[2] + 12.0, y + 6.0))
    top.shapes(text_layer).insert(db.DText(label, db.DTrans(db.DVector(die[2] + 14.0, y + 3.0))))
top.shapes(macro_layer).insert(box(die[2] + 6.0, die[3] - 8.0 * (len(GROUPS) + 1), die[2] + 12.0, die[3] - 8.0 * len(GROUPS) - 2.0))
top.shapes(text_layer).insert(db.DText("SRAM macro", db.DTrans(db.DVector(die[2] + 14.0, die[3] - 8.0 * (len(GROUPS) + 1) + 3.0))))

for statement in section("PINS"):
    place = re.search(r"\+ PLACED \( (\S+) (\S+) \)", statement)
    if place:
        x = float(place.group(1)) / units
        y = float(place.group(2)) / units
        top.shapes(pin_layer).insert(box(x - 0.5, y - 0.5, x + 0.5, y + 0.5))

# Room for the legend's text in the picture
top.shapes(die_layer).insert(box(die[2] + 70.0, die[1], die[2] + 70.0, die[1]))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "5")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)

def style(layer, colour, stipple=0, frame=None, width=0):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int((frame or colour)[1:], 16)
    properties.dither_pattern = stipple
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.clear_layers()
style(die_layer, "#000000", 1)
for prefix, colour, _ in GROUPS:
    style(layers[prefix], colour)
style(macro_layer, MACRO_COLOUR, 2, "#000000", 2)
style(pin_layer, PIN_COLOUR)
style(text_layer, "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1800, 1000)
