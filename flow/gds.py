# ===========================================================================
# gds.py : stream the final DEF with the kit's cell layouts
# ===========================================================================

import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
design = "pimc"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ["L", "R", "SL"]
srams = ["fakeram7_256x32", "fakeram7_128x64"]

# ---------------------------------------------------------------------------
# Reader settings
# ---------------------------------------------------------------------------
# The layer map comes from the platform's technology file. Its LEF paths
# are relative to the DEF's folder, and a wrong one loses every via with
# only a warning, so the LEF files are given here with full paths.

lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in flavours]
lef_files += [f"{platform}/lef/{sram}.lef" for sram in srams]
gds_files = [f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in flavours]

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

# ---------------------------------------------------------------------------
# Routed design
# ---------------------------------------------------------------------------

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file} has no cell {design}")

# Cell abstracts from LEF give way to the kit's layouts. Vias and the
# top cell stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for file in gds_files:
    layout.read(file)

# ---------------------------------------------------------------------------
# Top cell and checks
# ---------------------------------------------------------------------------
# Copying the top cell's tree leaves out the kit cells that are not used.
# The SRAMs have no layout in the kit and stay empty black boxes.

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

errors = 0
empty_allowed = re.compile("|".join(srams))
for cell in stream.each_cell():
    if cell.is_empty() and not empty_allowed.fullmatch(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1

vias = sum(1 for cell in stream.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("error: the DEF gave no vias")
    errors += 1

instances = stream.cell(design).child_instances()
print(f"{design}: {instances} instances, {stream.cells()} cells, {vias} via cells")

if errors:
    sys.exit(f"{errors} errors, {gds_file} not written")
stream.write(gds_file)
