# ===========================================================================
# check_balance.py : spread of worst setup slack over canceller stages
# ===========================================================================
# The stages are found from the netlist. The history SRAMs start the
# pipeline, each stage is the set of registers first reached through logic
# from the stage before, and the output port register ends it. A stage's
# figure is the worst setup slack at the data pins of its registers. A
# database with a clock tree is timed with propagated clocks, as every
# other step after the tree times it, so each figure holds the skew
# between the stage's launching and capturing registers.

import re
import sys

import odb
from openroad import Design, Tech, Timing

LIMIT_PS        = 133.0
CANCELLER_UNITS = ("u_history", "u_kernel", "u_nco", "u_rotator", "u_filter", "u_output")
STAGE_NAMES     = ["history read", "square 1", "square 2", "cross product 1", "cross product 2",
                   "rotate 1", "rotate 2", "filter 1", "filter 2", "subtract"]

layout = sys.argv[1]
parasitics = sys.argv[2] if len(sys.argv) > 2 else None
tech = Tech()
design = Design(tech)


def tcl(command):
    """Result of a Tcl command, stopping the script on an error."""
    if design.evalTclString(f"catch {{{command}}} result") != "0":
        sys.exit(f"{command}: {design.evalTclString('set result')}")
    return design.evalTclString("set result")


def has_clock_tree(path):
    """Whether the clock port drives buffers alone, as it does after the tree."""
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    port = chip.getBlock().findBTerm("clk") if chip else None
    if port is None or port.getNet() is None:
        sys.exit(f"{path}: no clock port clk")
    loads = [iterm.getInst().getMaster().getName() for iterm in port.getNet().getITerms() if iterm.isInputSignal()]
    if not loads:
        sys.exit(f"{path}: the clock port drives nothing")
    tree = all(re.match(r"(BUF|INV)", name) for name in loads)
    database.destroy(database)
    return tree


clock_tree = has_clock_tree(layout)
if clock_tree:
    tcl("set ::clock_tree_built 1")
tcl(f"source flow/load.tcl; load_stage {layout}")
propagated = tcl("llength [get_clocks -filter is_propagated]") if clock_tree else "0"
if clock_tree and propagated == "0":
    sys.exit("the layout has a clock tree, but its clock is not propagated")
print(f"clock tree {'found, clocks propagated' if clock_tree else 'not found, clocks ideal'}")
if parasitics:
    tcl(f"read_spef {parasitics}")
else:
    tcl("estimate_parasitics -placement")
block = design.getBlock()
if block is None:
    sys.exit(f"{layout} could not be loaded")
timing = Timing(design)


def is_register(inst):
    return re.match(r"(DFF|SDF|fakeram)", inst.getMaster().getName()) is not None


def in_canceller(inst):
    return inst.getName().startswith(tuple(unit + "/" for unit in CANCELLER_UNITS))


def drives_output_port(inst):
    """Whether the register drives an out_ port, through buffers and inverters."""
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    while nets:
        net = nets.pop()
        if any(bterm.getName().startswith("out_") for bterm in net.getBTerms()):
            return True
        for iterm in net.getITerms():
            if iterm.isInputSignal() and re.match(r"(BUF|INV)", iterm.getInst().getMaster().getName()):
                nets += [term.getNet() for term in iterm.getInst().getITerms() if term.isOutputSignal() and term.getNet()]
    return False


def reached_registers(register):
    """Registers whose data inputs the register's outputs reach through logic alone."""
    found, seen = set(), set()
    nets = [iterm.getNet() for iterm in register.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    while nets:
        net = nets.pop()
        if net.getId() in seen or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_register(inst):
                if iterm.getMTerm().getName() == "D":
                    found.add(inst)
            elif not inst.getMaster().getName().startswith("ICG"):
                nets += [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]
    return found


# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

sources = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_256x32"]
if not sources:
    sys.exit("no history SRAM in the layout")
assigned = {inst.getName() for inst in sources}
stages, frontier = [], sources
while frontier and len(stages) < 20:
    following = set()
    for register in frontier:
        if stages and drives_output_port(register):
            continue
        following |= {inst for inst in reached_registers(register) if in_canceller(inst) and inst.getName() not in assigned}
    if not following:
        break
    assigned |= {inst.getName() for inst in following}
    stages.append(sorted(following, key=lambda inst: inst.getName()))
    frontier = stages[-1]
    if any(drives_output_port(inst) for inst in frontier):
        stages[-1] = [inst for inst in frontier if drives_output_port(inst)] or frontier
        break

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

rows = []
for index, registers in enumerate(stages):
    worst, where = None, None
    for register in registers:
        pin = register.findITerm("D")
        slack = min(timing.getPinSlack(pin, timing.Rise, timing.Max), timing.getPinSlack(pin, timing.Fall, timing.Max))
        if timing.isTimeInf(slack):
            continue
        if worst is None or slack < worst:
            worst, where = slack, register.getName()
    name = STAGE_NAMES[index] if len(stages) == len(STAGE_NAMES) else f"stage {index + 1}"
    rows.append((name, len(registers), worst, where))

timed = [row for row in rows if row[2] is not None]
if len(timed) < 2:
    sys.exit(f"only {len(timed)} canceller stages could be timed")
for name, count, worst, where in rows:
    figure = f"{worst * 1e12:8.1f}" if worst is not None else "   untimed"
    print(f"{name:18s} {count:6d} registers  worst setup slack {figure} ps  at {where}")
spread = (max(row[2] for row in timed) - min(row[2] for row in timed)) * 1e12
print(f"{len(rows)} stages, spread {spread:.1f} ps, limit {LIMIT_PS:.0f} ps")
if spread > LIMIT_PS or len(timed) < len(rows):
    print("BALANCE CHECK FAIL")
    sys.exit(1)
print("BALANCE CHECK PASS")
