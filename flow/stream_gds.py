import os
import shutil
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN_TOP"]
out = os.environ["FLOW_OUT"]

# RUN-TIME TECHNOLOGY
# The platform's layer files are copied next to the outputs. LEF paths are
# given in full, because the .lyt counts its own from the DEF's folder and a
# DEF streamed from elsewhere would lose its vias with only a warning.
tech_dir = os.path.join(out, "klayout")
os.makedirs(tech_dir, exist_ok=True)
for name in ["asap7.lyt", "asap7.lyp"]:
    shutil.copy(os.path.join(platform, "KLayout", name), tech_dir)
technology = db.Technology()
technology.load(os.path.join(tech_dir, "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
lefs = ["asap7_tech_1x_201209.lef"]
lefs += ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ["R", "L", "SL"]]
lefs += ["fakeram_256x128.lef", "fakeram_256x64.lef", "fakeram7_64x28.lef"]
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in lefs]
options.lefdef_config.read_lef_with_def = False

# DEF
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit("top cell %s is missing from %s" % (design, def_file))

# CELL LAYOUTS
# Cells from the LEF are emptied and filled from the library GDS. Vias made
# from the technology LEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ["R", "L", "SL"]:
    layout.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt))

# The kit ships no layout for the fakeram macros, so they stay empty boxes.
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)
output_top.copy_tree(top)
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and cell.cell_index() != output_top.cell_index():
        if cell.name.startswith("fakeram"):
            print("macro %s has no layout in the kit" % cell.name)
        else:
            print("ERROR: cell %s has no layout" % cell.name)
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print("ERROR: orphan cell %s" % cell.name)
        errors += 1
if errors:
    sys.exit("%d cells without layout" % errors)

output.write(gds_file)
print("wrote %s with %d cells" % (gds_file, output.cells()))
