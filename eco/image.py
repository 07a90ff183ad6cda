# Layout picture of an ECO database: the release's picture (flow/image.py,
# run unchanged in this namespace) with each new cell marked by a red frame
# 4 um wide, and a legend entry. The new cells are those named eco1_*, or for
# a later ECO those listed under "cells added" in a changes report. Run as
#   klayout -zz -rd def_file=build/eco1/final.def -rd png_file=OUT.png -r eco/image.py
#   klayout -zz -rd def_file=build/eco2/final.def -rd png_file=OUT.png \
#     -rd changes=build/eco2/reports/eco_cells.txt -rd eco_name="ECO 2" -r eco/image.py
import re

exec(compile(open("flow/image.py").read(), "flow/image.py", "exec"))

MARK = 2.0  # half width of a marker frame, um
listed = None
if globals().get("changes"):
    listed, reading = set(), False
    for line in open(changes):
        if line.startswith("cells added "):
            reading = True
        elif reading and line.startswith("  "):
            listed.add(line.split()[0])
        elif reading:
            break
    if not listed:
        raise SystemExit(f"eco image: no cells added in {changes}")
eco_label = globals().get("eco_name") or "ECO 1"
mark_layer = layout.layer(104, 0)
marked = 0
for statement in section("COMPONENTS"):
    words = statement.split()
    name = words[1].replace("\\", "")
    if (name not in listed) if listed is not None else not name.startswith("eco1_"):
        continue
    place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", statement)
    if not place:
        raise SystemExit(f"eco image: {name} is not placed")
    x = float(place.group(1)) / units
    y = float(place.group(2)) / units
    frame = db.DPolygon(box(x - MARK, y - MARK, x + MARK, y + MARK))
    inner = db.DPolygon(box(x - MARK + 0.6, y - MARK + 0.6, x + MARK - 0.6, y + MARK - 0.6))
    region = db.Region(frame.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu))
    top.shapes(mark_layer).insert(region)
    marked += 1
if marked == 0:
    raise SystemExit("eco image: no new cell in the DEF")
if listed is not None and marked != len(listed):
    raise SystemExit(f"eco image: {len(listed) - marked} of the {len(listed)} listed cells are not in the DEF")

y = die[3] - 8.0 * (len(GROUPS) + 2)
top.shapes(mark_layer).insert(box(die[2] + 6.0, y, die[2] + 12.0, y + 6.0))
top.shapes(text_layer).insert(db.DText("%s cell (%d)" % (eco_label, marked), db.DTrans(db.DVector(die[2] + 14.0, y + 3.0))))

style(mark_layer, "#ff0000")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1800, 1000)
print(f"eco image: {marked} ECO cells marked in {png_file}")
