# ===========================================================================
# scan_swap.py : swap plain flops for scan flops
# ===========================================================================
# OpenROAD's scan_replace crashes on ASAP7, so every DFFHQN flop is rebuilt
# here as the SDFH of the same drive and threshold. The scan enable goes to
# scan_en, and the scan input stays open until the chains are stitched.

import re
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
library = {master.getName(): master for lib in block.getDb().getLibs() for master in lib.getMasters()}
scan_enable = block.findNet("scan_en")

swapped = 0
for inst in list(block.getInsts()):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", inst.getMaster().getName())
    if not match:
        continue
    scan_master = library[f"SDFHx{match[1]}_ASAP7_75t_{match[2]}"]

    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    name = inst.getName()
    odb.dbInst_destroy(inst)
    flop = odb.dbInst_create(block, scan_master, name)
    for pin in ("D", "CLK", "QN"):
        if nets.get(pin):
            flop.findITerm(pin).connect(nets[pin])
    flop.findITerm("SE").connect(scan_enable)
    swapped += 1

print(f"swapped {swapped} flops to scan flops")
design.writeDb(target)
