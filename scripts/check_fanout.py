# ===========================================================================
# check_fanout.py : loads of the canceller pipeline registers
# ===========================================================================
# Loads are counted through buffers and inverters, because a QN flop gets
# its true polarity from an inverter that may then drive the whole net.
# Scan inputs are not counted, so the synthesized and the stitched netlist
# give the same figure. The shift path that they load runs at 100 MHz.

import re
import sys

from openroad import Design, Tech

LIMIT          = 24
PIPELINE_UNITS = ("u_history", "u_sequencer", "u_kernel", "u_nco", "u_rotator", "u_filter", "u_output")
REPEATER       = re.compile(r"(BUF|HB|INV)\w*_ASAP7")

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()


def loads(net, seen):
    count = sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
    for iterm in net.getITerms():
        if not iterm.isInputSignal() or iterm.getMTerm().getName() == "SI":
            continue
        inst = iterm.getInst()
        if REPEATER.match(inst.getMaster().getName()):
            if inst.getName() in seen:
                continue
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    count += loads(output.getNet(), seen)
        else:
            count += 1
    return count


registers = {}
for inst in block.getInsts():
    if not inst.getName().startswith(tuple(unit + "/" for unit in PIPELINE_UNITS)):
        continue
    if not re.match(r"(DFF|SDF)", inst.getMaster().getName()):
        continue
    total = 0
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            total += loads(iterm.getNet(), set())
    registers[inst.getName()] = total

if not registers:
    sys.exit(f"{sys.argv[1]} holds no register of the canceller pipeline")

over = sorted(((count, name) for name, count in registers.items() if count > LIMIT), reverse=True)
worst = max(registers.values())
for count, name in over[:40]:
    print(f"{count:6d}  {name}")
print(f"{len(registers)} pipeline registers, most loads {worst}, {len(over)} over {LIMIT}")
if over:
    print("FANOUT CHECK FAIL")
    sys.exit(1)
print("FANOUT CHECK PASS")
