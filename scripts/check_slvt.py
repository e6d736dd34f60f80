# ===========================================================================
# check_slvt.py : SLVT share of the logic cells
# ===========================================================================

import sys

from openroad import Design, Tech

LIMIT_PERCENT = 32.0

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])

flavours = {}
for inst in design.getBlock().getInsts():
    master = inst.getMaster()
    if master.getType() != "CORE":
        continue
    flavour = master.getName().rsplit("_", 1)[-1]
    flavours[flavour] = flavours.get(flavour, 0) + 1

cells = sum(flavours.values())
if cells == 0:
    sys.exit(f"{sys.argv[1]} holds no logic cell")
share = 100.0 * flavours.get("SL", 0) / cells
for flavour, count in sorted(flavours.items()):
    print(f"{flavour:>4} {count:8d} {100.0 * count / cells:6.1f} %")
print(f"SLVT share {share:.1f} % of {cells} cells, limit {LIMIT_PERCENT:.0f} %")
if share > LIMIT_PERCENT:
    print("SLVT CHECK FAIL")
    sys.exit(1)
print("SLVT CHECK PASS")
