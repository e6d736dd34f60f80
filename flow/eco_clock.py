# ===========================================================================
# eco_clock.py : clock nets within the slew limit, routed block
# ===========================================================================
# Release 1.2 ECO on the release 1.1 database. Every net of the clock tree
# whose slowest pin reads over the target at SS is repaired where its
# layout shows the cause: the port's net gets a buffer beside the pin, a
# driver that stands apart from its loads moves to their centre, and loads
# too far apart for one driver are split between the driver and a clone of
# it. Moving a driver lengthens its input net, so the edits are chosen in
# rounds on the flow's placement estimate until no net of the tree reads
# over the target.
#
#   python3 flow/eco_clock.py START.odb
#
# reads the start's clock tree on its extraction (mode 'before'), runs each
# round in an OpenROAD session of its own (mode 'round'), which reads the
# last round's database afresh, and then replays every edit on
# the start database in one session (mode 'apply'), with an incremental
# global route open, so that eco_clock.tcl routes only the changed nets.
# The edits are kept in order in $BUILD/8_clock_edits.json.

import json
import os
import subprocess
import sys

build = os.environ.get("BUILD", "build/pimc")
threads = os.environ.get("THREADS", "8")
edits_file = f"{build}/8_clock_edits.json"

# A net is repaired when a pin it drives reads over the target at SS. The
# target leaves room between the estimate and extraction, which read the
# worst net of release 1.1 at 98.2 and 93.3 ps.
LIMIT_PS = 60.0
TARGET_PS = 54.0
ROUNDS = 8
# A driver moves when that shortens its reach to its furthest load by more
# than MOVE_GAIN_UM; otherwise its loads are split.
MOVE_GAIN_UM = 10.0
PORT_BUFFER = "BUFx12_ASAP7_75t_L"
REPEATERS = ("BUF", "INV", "ICG", "HB")


def fail(message):
    sys.exit(f"eco_clock: {message}")


def um(value):
    return value / 1000.0


# ---------------------------------------------------------------------------
# Driver: rounds, each in a fresh session, then the replay
# ---------------------------------------------------------------------------

if len(sys.argv) == 2:
    start_odb = sys.argv[1]
    session = ["openroad", "-python", "-no_init", "-exit", "-threads", threads, __file__]
    if subprocess.call(session + ["before", start_odb]) != 0:
        fail("the start's clock tree could not be read")
    current = start_odb
    for number in range(1, ROUNDS + 1):
        result = f"{build}/8_clock_round{number}.odb"
        code = subprocess.call(session + ["round", start_odb, current, result, str(number)])
        if code == 10:
            break
        if code != 0:
            fail(f"round {number} failed")
        current = result
    else:
        fail(f"nets still over {TARGET_PS} ps after {ROUNDS} rounds")
    if subprocess.call(session + ["apply", start_odb]) != 0:
        fail("replay on the start database failed")
    sys.exit(0)

mode = sys.argv[1]

import odb  # noqa: E402
from openroad import Design, Tech  # noqa: E402

tech = Tech()
design = Design(tech)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} result") != "0":
        fail(f"{command}: {design.evalTclString('set result')}")
    return design.evalTclString("set result")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}".replace("\\", "")


def load(odb_file):
    tcl("set ::clock_tree_built 1")
    tcl("source flow/load.tcl")
    tcl(f"load_stage {odb_file}")
    tcl("proc pin_slew {name} { get_property [get_pins $name] slew_max }")
    return design.getBlock()


# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Traced from the clk port through buffers, inverters and gates, from the
# root down, level by level. Each net gets its driver, its loads with their
# slews at the slow corner, and its routed length.


def tree_nets(block):
    seen = set()
    pending = [block.findBTerm("clk").getNet()]
    while pending:
        net = pending.pop(0)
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
    loads = [(float(tcl(f"pin_slew {{{pin_name(iterm)}}}")), iterm)
             for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
    wire = net.getWire()
    return {
        "net": net,
        "driver": net.getFirstOutput(),
        "loads": loads,
        "worst": max((slew for slew, _ in loads), default=0.0),
        "length": wire.getLength() if wire is not None else 0,
    }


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


def print_nets(entries):
    for entry in entries:
        loads = len(entry["loads"])
        if entry["driver"] is None:
            print(f"  {entry['net'].getName()}: {entry['worst']:.1f} ps, {loads} loads, driven by the port")
            continue
        driver = entry["driver"].getInst()
        x, y = centre(driver)
        print(f"  {entry['net'].getName()}: {entry['worst']:.1f} ps, {loads} loads, driver {driver.getName()} "
              f"{driver.getMaster().getName()} at {um(x):.1f} {um(y):.1f}")


# ---------------------------------------------------------------------------
# Geometry of a net's loads
# ---------------------------------------------------------------------------


def pin_point(iterm):
    found, x, y = iterm.getAvgXY()
    return (x, y) if found else centre(iterm.getInst())


def points(loads):
    return [pin_point(iterm) for iterm in loads]


def box_centre(loads):
    xs, ys = zip(*points(loads))
    return (min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2


def reach(point, loads):
    return max(abs(x - point[0]) + abs(y - point[1]) for x, y in points(loads))


def split(loads):
    """Two groups, cut at the widest gap along the longer side."""
    xs, ys = zip(*points(loads))
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(loads, key=lambda iterm: pin_point(iterm)[axis])
    gaps = [pin_point(ordered[index])[axis] - pin_point(ordered[index - 1])[axis]
            for index in range(1, len(ordered))]
    cut = gaps.index(max(gaps)) + 1
    return [ordered[:cut], ordered[cut:]]


def place_at(inst, point):
    box = inst.getBBox()
    inst.setLocation(point[0] - (box.xMax() - box.xMin()) // 2, point[1] - (box.yMax() - box.yMin()) // 2)
    inst.setPlacementStatus("PLACED")


# ---------------------------------------------------------------------------
# Edits, as applied and as replayed
# ---------------------------------------------------------------------------
# An edit is a move of a driver or a new driver between a source net and a
# group of loads. Both modes apply them through the same function.


def add_driver(block, name, master, source, loads):
    db = block.getDataBase()
    buffer = odb.dbInst_create(block, db.findMaster(master), f"clkbuf_{name}")
    branch = odb.dbNet_create(block, f"clknet_{name}")
    if buffer is None or branch is None:
        fail(f"clkbuf_{name} or clknet_{name} exists")
    branch.setSigType("CLOCK")
    buffer.findITerm("A").connect(block.findNet(source))
    buffer.findITerm("Y").connect(branch)
    for pin in loads:
        inst_name, term = pin.rsplit("/", 1)
        iterm = block.findInst(inst_name).findITerm(term)
        iterm.disconnect()
        iterm.connect(branch)
    return buffer


def iterm_key(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


# ---------------------------------------------------------------------------
# Mode round: choose and make the edits of one round on the estimate
# ---------------------------------------------------------------------------

if mode == "round":
    start_odb, in_odb, out_odb, number = sys.argv[2], sys.argv[3], sys.argv[4], int(sys.argv[5])
    block = load(in_odb)
    with open(edits_file) as handle:
        state = json.load(handle)

    # Nets that the start's extraction reads over the target are repaired
    # in the first round even where the estimate reads them under it.
    extracted_over = set(state["extracted_over"]) if number == 1 else set()
    tcl("set_wire_rc -clock -layer M5")
    tcl("estimate_parasitics -placement")
    estimated = [describe(net) for net in tree_nets(block)]
    chosen = [entry for entry in estimated if entry["worst"] > TARGET_PS or entry["net"].getName() in extracted_over]
    print(f"round {number}: {len(chosen)} nets over {TARGET_PS} ps on the placement estimate")
    print_nets(chosen)
    report(chosen, f"clock nets over {TARGET_PS} ps at SS on the placement estimate, round {number}",
           f"{build}/reports/8_clock_round{number}.rpt")
    if not chosen:
        sys.exit(10)

    port = block.findBTerm("clk")
    touched = []

    def repair(entry):
        """One edit on a net over the target; False when none applies."""
        net = entry["net"]
        driver = entry["driver"]
        loads = [iterm for _, iterm in entry["loads"]]

        # The port's net is driven from outside by the constraints' BUFx2.
        # One buffer beside the pin drives all its loads, so every register
        # is clocked one stage later, alike.
        if driver is None:
            name = f"{net.getName()}_eco0"
            if block.findInst(f"clkbuf_{name}") is not None:
                print(f"  {net.getName()}: has its port buffer, left")
                return False
            pins = [iterm_key(iterm) for iterm in loads]
            buffer = add_driver(block, name, PORT_BUFFER, net.getName(), pins)
            box = port.getBBox()
            place_at(buffer, ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
            state["edits"].append({"add": name, "master": PORT_BUFFER, "source": net.getName(), "loads": pins})
            touched.append(buffer)
            print(f"  {net.getName()}: {buffer.getName()} {PORT_BUFFER} beside the pin drives its {len(loads)} loads")
            return True

        inst = driver.getInst()
        source = inst.findITerm("A").getNet() if inst.findITerm("A") is not None else None
        if not inst.getMaster().getName().startswith("BUF") or source is None:
            print(f"  {net.getName()}: driver {inst.getName()} {inst.getMaster().getName()} is no buffer, left")
            return False

        # An edge that is already slow at the driver's input comes from the
        # net above, which is repaired first.
        upstream = float(tcl(f"pin_slew {{{pin_name(inst.findITerm('A'))}}}"))
        if upstream > TARGET_PS:
            print(f"  {net.getName()}: {upstream:.1f} ps at the input of {inst.getName()}, left to the net above")
            return False

        # A driver that stands apart from its loads moves to their centre.
        # The long wire then moves to its input net, which carries fewer
        # loads.
        here = centre(inst)
        middle = box_centre(loads)
        if reach(here, loads) > reach(middle, loads) + MOVE_GAIN_UM * 1000:
            place_at(inst, middle)
            state["edits"].append({"move": inst.getName()})
            touched.append(inst)
            print(f"  {net.getName()}: {inst.getName()} moved from {um(here[0]):.1f} {um(here[1]):.1f} "
                  f"to {um(middle[0]):.1f} {um(middle[1]):.1f}, reach {um(reach(here, loads)):.1f} "
                  f"to {um(reach(middle, loads)):.1f} um")
            return True

        # Loads too far apart for one driver are cut in two at their widest
        # gap. The group nearer the driver stays, the other gets a clone of
        # the driver at its centre, fed from the driver's input net, so the
        # loads keep their number of stages.
        if len(loads) > 1:
            near, far = sorted(split(loads), key=lambda group: reach(here, group))
            index = 0
            while block.findInst(f"clkbuf_{net.getName()}_eco{index}") is not None:
                index += 1
            name = f"{net.getName()}_eco{index}"
            pins = [iterm_key(iterm) for iterm in far]
            middle = box_centre(far)
            buffer = add_driver(block, name, inst.getMaster().getName(), source.getName(), pins)
            place_at(buffer, middle)
            state["edits"].append({"add": name, "master": inst.getMaster().getName(),
                                   "source": source.getName(), "loads": pins})
            touched.append(buffer)
            print(f"  {net.getName()}: clone {buffer.getName()} takes {len(far)} of its {len(loads)} loads")
            return True
        print(f"  {net.getName()}: one load beside its driver, left")
        return False

    made = [repair(entry) for entry in chosen]
    if not any(made):
        left = [entry for entry in chosen if entry["worst"] > LIMIT_PS]
        if left:
            print_nets(left)
            fail(f"{len(left)} nets over {LIMIT_PS} ps and no edit applies")
        print("nets left between the target and the limit, no edit applies")
        sys.exit(10)

    # Only the cells of this round move in legalization. Fill is taken out
    # so that the legalizer sees the free sites.
    tcl("remove_fillers")
    movable = {inst.getName() for inst in touched}
    locked = []
    for inst in block.getInsts():
        if inst.getName() not in movable and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
            locked.append(inst)
    tcl("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")
    for inst in touched:
        state["places"][inst.getName()] = [*inst.getLocation(), inst.getOrient()]
    with open(edits_file, "w") as out:
        json.dump(state, out, indent=1)
    tcl(f"write_db {out_odb}")
    sys.exit(0)

# ---------------------------------------------------------------------------
# Mode before: the routed start on its own extraction
# ---------------------------------------------------------------------------

if mode == "before":
    start_odb = sys.argv[2]
    block = load(start_odb)
    start_spef = start_odb.removesuffix(".odb") + ".spef"
    tcl(f"dict for {{corner name}} $corners {{ read_spef -corner $corner {start_spef} }}")
    routed = [describe(net) for net in tree_nets(block)]
    pins = sum(len(entry["loads"]) for entry in routed)
    print(f"clock tree: {len(routed)} nets, {pins} pins")
    over = sorted((entry for entry in routed if entry["worst"] > LIMIT_PS), key=lambda entry: -entry["worst"])
    os.makedirs(f"{build}/reports", exist_ok=True)
    report(over, f"clock nets with a pin over {LIMIT_PS} ps at SS on {start_odb}, extracted",
           f"{build}/reports/8_clock_before.rpt")
    print(f"nets over {LIMIT_PS} ps on the extraction: {len(over)}")
    print_nets(over)
    with open(edits_file, "w") as out:
        json.dump({"edits": [], "places": {},
                   "extracted_over": sorted(entry["net"].getName() for entry in routed
                                            if entry["worst"] > TARGET_PS)}, out, indent=1)
    sys.exit(0)

# ---------------------------------------------------------------------------
# Mode apply: every edit replayed on the start database
# ---------------------------------------------------------------------------
# An incremental global route is open during the replay, so every touched
# net gets new guides. Every start cell that no edit moved must keep its
# master and place.

if mode != "apply":
    fail(f"unknown mode {mode}")
start_odb = sys.argv[2]
block = load(start_odb)
with open(edits_file) as handle:
    state = json.load(handle)
start_cells = {inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient())
               for inst in block.getInsts()}

tcl("global_route -start_incremental")
tcl("remove_fillers")
changed = set()
added = []
moved = []
for edit in state["edits"]:
    if "move" in edit:
        inst = block.findInst(edit["move"])
        if inst.getName() not in moved:
            moved.append(inst.getName())
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and not iterm.getNet().isSpecial():
                changed.add(iterm.getNet().getName())
    else:
        old_nets = {block.findInst(pin.rsplit("/", 1)[0]).findITerm(pin.rsplit("/", 1)[1]).getNet().getName()
                    for pin in edit["loads"]}
        buffer = add_driver(block, edit["add"], edit["master"], edit["source"], edit["loads"])
        added.append(buffer.getName())
        changed.update(old_nets)
        changed.update({edit["source"], f"clknet_{edit['add']}"})

for name, (x, y, orient) in state["places"].items():
    inst = block.findInst(name)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")

# The places come legalized from the rounds. The legalizer checks them with
# every other cell locked.
locked = []
for inst in block.getInsts():
    if inst.getName() not in state["places"] and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
shifted = [name for name, (x, y, orient) in state["places"].items()
           if list(block.findInst(name).getLocation()) != [x, y]]
if shifted:
    print(f"legalization shifted {len(shifted)} edited cells: {shifted[:5]}")

others = [name for name, key in start_cells.items()
          if name not in moved and not name.startswith("FILLER_")
          and (block.findInst(name) is None
               or (block.findInst(name).getMaster().getName(), *block.findInst(name).getLocation(),
                   block.findInst(name).getOrient()) != key)]
if others:
    fail(f"{len(others)} start cells moved, resized or removed, e.g. {others[:5]}")

with open(f"{build}/8_clock_changes.txt", "w") as out:
    for name in added:
        out.write(f"added {name} {block.findInst(name).getMaster().getName()}\n")
    for name in moved:
        x, y = start_cells[name][1:3]
        new_x, new_y = block.findInst(name).getLocation()
        out.write(f"moved {name} from {um(x):.3f} {um(y):.3f} to {um(new_x):.3f} {um(new_y):.3f}\n")
    for name in sorted(changed):
        out.write(f"net {name}\n")
print(f"clock buffers added: {len(added)}, drivers moved: {len(moved)}, nets changed: {len(changed)}")

tcl("source flow/eco_clock.tcl")
