# ===========================================================================
# eco_clock.py : clock nets within the slew limit, routed block
# ===========================================================================

import os
import sys

import odb
from openroad import Design, Tech

start_odb = sys.argv[1]
build = os.environ.get("BUILD", "build/pimc")

# A net is repaired when a pin it drives reads over the target at SS on
# the start's extraction. The target leaves room for the new wires, which
# the flow's estimate reads a few ps off extraction.
LIMIT_PS  = 60.0
TARGET_PS = 52.0
GROUP_SPAN_UM = 24.0
CLOCK_BUFFERS = ("BUFx4_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx12_ASAP7_75t_L")
REPEATERS = ("BUF", "INV", "ICG", "HB")

tech = Tech()
design = Design(tech)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} result") != "0":
        fail(f"{command}: {design.evalTclString('set result')}")
    return design.evalTclString("set result")


def fail(message):
    sys.exit(f"eco_clock: {message}")


def um(value):
    return value / 1000.0


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}".replace("\\", "")


# ---------------------------------------------------------------------------
# Release 1.1 database
# ---------------------------------------------------------------------------

tcl("set ::clock_tree_built 1")
tcl("source flow/load.tcl")
tcl(f"load_stage {start_odb}")
block = design.getBlock()
db = block.getDataBase()
start_spef = start_odb.removesuffix(".odb") + ".spef"
tcl(f"dict for {{corner name}} $corners {{ read_spef -corner $corner {start_spef} }}")
tcl("""
proc pin_slew {name} {
    get_property [get_pins $name] slew_max
}
""")

start_cells = {inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient())
               for inst in block.getInsts()}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Traced from the clk port through buffers, inverters and gates. Each net
# gets its driver, its loads with their slews at the slow corner, and its
# routed length.

port = block.findBTerm("clk")
if port is None:
    fail(f"{start_odb} has no clk port")


def tree_nets():
    seen = set()
    pending = [port.getNet()]
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        yield net
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith(REPEATERS):
                for output in inst.getITerms():
                    if output.getIoType() == "OUTPUT" and output.getNet() is not None:
                        pending.append(output.getNet())


def describe(net):
    driver = net.getFirstOutput()
    loads = []
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        loads.append((float(tcl(f"pin_slew {{{pin_name(iterm)}}}")), iterm))
    wire = net.getWire()
    return {
        "net": net,
        "driver": driver,
        "loads": loads,
        "worst": max((slew for slew, _ in loads), default=0.0),
        "length": wire.getLength() if wire is not None else 0,
    }


nets = [describe(net) for net in tree_nets()]
pins = sum(len(entry["loads"]) for entry in nets)
print(f"clock tree: {len(nets)} nets, {pins} pins")


def report(entries, title, path):
    with open(path, "w") as out:
        out.write(f"{title}\n")
        out.write(f"{'net':<40} {'driver':<28} {'cell':<20} {'length um':>9} {'loads':>5} {'worst ps':>8}\n")
        for entry in entries:
            net, driver = entry["net"], entry["driver"]
            name = driver.getInst().getName() if driver is not None else "port clk"
            cell = driver.getInst().getMaster().getName() if driver is not None else "-"
            out.write(f"{net.getName():<40} {name:<28} {cell:<20} {um(entry['length']):9.1f} "
                      f"{len(entry['loads']):5d} {entry['worst']:8.1f}\n")
            for slew, iterm in sorted(entry["loads"], key=lambda load: -load[0]):
                if slew > LIMIT_PS:
                    x, y = centre(iterm.getInst())
                    out.write(f"    {slew:6.1f} ps  {pin_name(iterm):<48} {iterm.getInst().getMaster().getName():<20}"
                              f" at {um(x):7.2f} {um(y):6.2f}\n")


over = sorted((entry for entry in nets if entry["worst"] > LIMIT_PS), key=lambda entry: -entry["worst"])
chosen = sorted((entry for entry in nets if entry["worst"] > TARGET_PS), key=lambda entry: -entry["worst"])
os.makedirs(f"{build}/reports", exist_ok=True)
report(over, f"clock nets with a pin over {LIMIT_PS} ps at SS on {start_odb}", f"{build}/reports/8_clock_before.rpt")
print(f"nets over {LIMIT_PS} ps: {len(over)}, repaired (over {TARGET_PS} ps): {len(chosen)}")
for entry in chosen:
    if entry["driver"] is None:
        print(f"  {entry['net'].getName()}: {entry['worst']:.1f} ps, {um(entry['length']):.1f} um, "
              f"{len(entry['loads'])} loads, driven by the port")
        continue
    driver = entry["driver"].getInst()
    x, y = centre(driver)
    print(f"  {entry['net'].getName()}: {entry['worst']:.1f} ps, {um(entry['length']):.1f} um, "
          f"{len(entry['loads'])} loads, driver {driver.getName()} {driver.getMaster().getName()} at {um(x):.1f} {um(y):.1f}")

# ---------------------------------------------------------------------------
# Repair by the layout of each net
# ---------------------------------------------------------------------------
# A driver that stands apart from its loads is moved to their centre, so
# the long wire moves to its input net, which carries one load. Where the
# driver stands among its loads, the loads are split at their widest gap
# until each group spans at most GROUP_SPAN_UM, and each group gets a
# clock buffer at its centre on the old net. The port's net is driven by
# the constraints' BUFx2 from outside, so it gets one buffer beside the
# pin that drives all its loads.


def points(loads):
    return [centre(iterm.getInst()) for iterm in loads]


def split(loads):
    xs, ys = zip(*points(loads))
    if len(loads) < 2 or max(max(xs) - min(xs), max(ys) - min(ys)) <= GROUP_SPAN_UM * 1000:
        return [loads]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(loads, key=lambda iterm: centre(iterm.getInst())[axis])
    gaps = [centre(ordered[index].getInst())[axis] - centre(ordered[index - 1].getInst())[axis]
            for index in range(1, len(ordered))]
    cut = gaps.index(max(gaps)) + 1
    return split(ordered[:cut]) + split(ordered[cut:])


def middle(loads):
    xs, ys = zip(*points(loads))
    return sum(xs) // len(xs), sum(ys) // len(ys)


def stands_apart(driver, loads):
    xs, ys = zip(*points(loads))
    x, y = centre(driver.getInst())
    gap = max(min(xs) - x, x - max(xs), 0) + max(min(ys) - y, y - max(ys), 0)
    return gap > max(max(xs) - min(xs), max(ys) - min(ys)) / 2


def buffer_for(loads):
    size = 0 if len(loads) <= 2 else 1 if len(loads) <= 6 else 2
    return db.findMaster(CLOCK_BUFFERS[size])


# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
# An incremental global route is open during the edits, so every touched
# net gets new guides.

tcl("global_route -start_incremental")

changed = set()
added = []
moved = []
for entry in chosen:
    net = entry["net"]
    driver = entry["driver"]
    loads = [iterm for _, iterm in entry["loads"]]
    changed.add(net.getName())

    if driver is not None and stands_apart(driver, loads):
        inst = driver.getInst()
        x, y = centre(inst)
        box = inst.getBBox()
        target_x, target_y = middle(loads)
        inst.setLocation(target_x - (box.xMax() - box.xMin()) // 2, target_y - (box.yMax() - box.yMin()) // 2)
        moved.append(inst)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and not iterm.getNet().isSpecial():
                changed.add(iterm.getNet().getName())
        print(f"  {inst.getName()}: moved from {um(x):.1f} {um(y):.1f} toward its {len(loads)} loads")
        continue

    if driver is None:
        groups = [loads]
        box = port.getBBox()
        places = [((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)]
        masters = [db.findMaster(CLOCK_BUFFERS[-1])]
    else:
        groups = split(loads)
        places = [middle(group) for group in groups]
        masters = [buffer_for(group) for group in groups]

    for index, (group, place, master) in enumerate(zip(groups, places, masters)):
        name = f"{net.getName()}_eco{index}"
        buffer = odb.dbInst_create(block, master, f"clkbuf_{name}")
        branch = odb.dbNet_create(block, f"clknet_{name}")
        if buffer is None or branch is None:
            fail(f"clkbuf_{name} or clknet_{name} exists")
        branch.setSigType("CLOCK")
        buffer.findITerm("A").connect(net)
        buffer.findITerm("Y").connect(branch)
        for iterm in group:
            iterm.disconnect()
            iterm.connect(branch)
        buffer.setLocation(*place)
        buffer.setPlacementStatus("PLACED")
        added.append(buffer)
        changed.add(branch.getName())
        print(f"  {buffer.getName()} {master.getName()}: {len(group)} of the {len(loads)} loads")

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------
# Fill is taken out and every start cell is locked, so the legalizer moves
# only the new buffers.

tcl("remove_fillers")
locked = []
movable = {inst.getName() for inst in moved}
for inst in block.getInsts():
    if inst.getName() in start_cells and inst.getName() not in movable and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
for inst in added + moved:
    x, y = inst.getLocation()
    print(f"placed {inst.getName()} at {um(x):.3f} {um(y):.3f}")

others = [name for name, key in start_cells.items()
          if name not in movable and not name.startswith("FILLER_")
          and (block.findInst(name) is None
               or (block.findInst(name).getMaster().getName(), *block.findInst(name).getLocation(),
                   block.findInst(name).getOrient()) != key)]
if others:
    fail(f"{len(others)} start cells moved, resized or removed, e.g. {others[:5]}")

with open(f"{build}/8_clock_changes.txt", "w") as out:
    for inst in added:
        out.write(f"added {inst.getName()} {inst.getMaster().getName()}\n")
    for inst in moved:
        out.write(f"moved {inst.getName()} {inst.getMaster().getName()}\n")
    for name in sorted(changed):
        out.write(f"net {name}\n")
print(f"clock buffers added: {len(added)}, drivers moved: {len(moved)}, nets changed: {len(changed)}")

tcl("source flow/eco_clock.tcl")
