# ===========================================================================
# unit_guides.py : start every unit on its stretch of the strip
# ===========================================================================
# Each datapath unit is spread evenly over its region, and global placement
# starts from there instead of from its own quadratic placement. Hard
# regions were tried first: the placer treats them as blockages for every
# other cell, and the cells that must stay free (the transmit port
# registers along the north edge, the reset tree) had no room left.

import random
import sys

from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()


def tcl(command):
    """Result of a Tcl command, stopping the script on an error."""
    if design.evalTclString(f"catch {{{command}}} result") != "0":
        sys.exit(f"{command}: {design.evalTclString('set result')}")
    return design.evalTclString("set result")


tcl("source flow/config.tcl")
halo = block.getDbUnitsPerMicron() * float(tcl("set macro_halo"))
row_height = block.getRows()[0].getSite().getHeight()

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
# The regions are those of the floorplan settings. The transmit capture
# keeps to the north band along the whole strip.

core = block.getCoreArea()
scale = core.dx() / float(tcl("set plan_width"))
region_bounds = {name: tuple(map(float, tcl(f"dict get $regions {name}").split()))
                 for name in tcl("dict keys $regions").split()}
unit_regions = dict(zip(*[iter(tcl("set unit_regions").split())] * 2))

# ---------------------------------------------------------------------------
# Spread
# ---------------------------------------------------------------------------

insts = list(block.getInsts())
blocked = [inst.getBBox() for inst in insts if inst.getMaster().isBlock()]
spread = random.Random(1)


def free(x, y):
    return not any(box.xMin() - halo <= x <= box.xMax() + halo and box.yMin() - halo <= y <= box.yMax() + halo for box in blocked)


for unit, region in unit_regions.items():
    west = core.xMin() + region_bounds[region[0]][0] * scale
    east = core.xMin() + region_bounds[region[-1]][1] * scale
    south = core.yMax() - 4 * row_height if unit == "u_tx" else core.yMin()
    members = [inst for inst in insts if inst.getName().startswith(unit + "/") and not inst.getMaster().isBlock()]
    for inst in members:
        x, y = spread.uniform(west, east), spread.uniform(south, core.yMax() - row_height)
        while not free(x, y):
            x, y = spread.uniform(west, east), spread.uniform(south, core.yMax() - row_height)
        inst.setLocation(int(x), int(y))
        inst.setPlacementStatus("PLACED")
    print(f"region {region}: {unit}, {len(members)} cells")

design.writeDb(target)
