# ===========================================================================
# eco_fanout.py : history flag copies per half word, routed block
# ===========================================================================

import os
import re
import sys

import odb
from openroad import Design, Tech

start_odb, netlist = sys.argv[1:3]
build = os.environ.get("BUILD", "build/pimc")

FLAGS    = ("live0", "live1", "pending0", "pending1")
HALVES   = 4
REPEATER = re.compile(r"(BUF|HB|INV)\w*_ASAP7")
HOLD_BIT = re.compile(r"^u_history/hold_(a|b)\\?\[(\d+)\\?\]\$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fakeram)")

tech = Tech()
design = Design(tech)


def tcl(command):
    result = design.evalTclString(command)
    return result


def fail(message):
    sys.exit(f"eco_fanout: {message}")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ---------------------------------------------------------------------------
# Release database
# ---------------------------------------------------------------------------

tcl("set ::clock_tree_built 1")
tcl("source flow/load.tcl")
tcl(f"load_stage {start_odb}")
block = design.getBlock()
db = block.getDataBase()

# A cell keeps its wires when it stays where it was with the same layout
def layout_key(inst):
    return (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient())


before_cells = {inst.getName(): layout_key(inst) for inst in block.getInsts()}

# The copies' names follow the synthesized netlist of the patched RTL, so
# that equivalence pairs each register with its copy by name.
text = open(netlist).read()
copy_names = {}
for half, flag, suffix in re.findall(r"\\g_half\[(\d+)\]\.(\w+?)_copy(\$\S*)\s", text):
    copy_names[(flag, int(half))] = f"u_history/g_half\\[{half}\\].{flag}_copy{suffix}"
missing = [(flag, half) for flag in FLAGS for half in range(HALVES) if (flag, half) not in copy_names]
if missing:
    fail(f"{netlist} has no copy register for {missing}")

originals = {}
for flag in FLAGS:
    found = [inst for inst in block.getInsts() if inst.getName().startswith(f"u_history/{flag}$")]
    if len(found) != 1:
        fail(f"expected one register u_history/{flag}, found {len(found)}")
    originals[flag] = found[0]

# ---------------------------------------------------------------------------
# Loads by half word
# ---------------------------------------------------------------------------
# The loads of a flag are traced through buffers and inverters. A load
# belongs to a half word when every bit of the history read that it reaches
# (through the hold registers of ports a and b) lies in that half word.
# Loads shared by several half words, and those of the SRAM enables and the
# hold gate, stay on the original register.

def leaves(net, parity=0, path=()):
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if REPEATER.match(inst.getMaster().getName()):
            turn = 1 if inst.getMaster().getName().startswith("INV") else 0
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    yield from leaves(output.getNet(), parity ^ turn, path + (iterm,))
        else:
            yield iterm, parity, path


def half_words(inst):
    halves = set()
    seen = set()
    pending = [inst]
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for output in current.getITerms():
            if not output.isOutputSignal() or output.getNet() is None:
                continue
            for iterm in output.getNet().getITerms():
                if not iterm.isInputSignal():
                    continue
                load = iterm.getInst()
                if SEQUENTIAL.match(load.getMaster().getName()):
                    match = HOLD_BIT.match(load.getName())
                    if match:
                        port, bit = match.group(1), int(match.group(2))
                        halves.add(bit // 16 + (2 if port == "b" else 0))
                else:
                    pending.append(load)
    return halves


# The next state of a pending flag reads the flag itself. Its copy gets a
# copy of the gates between the original's QN and D, fed back from its own
# output, so that every copy holds the next-state function of the patch.
# Buffers inside that loop are left out of the copy.

def feedback_cone(original):
    data = original.findITerm("D").getNet()
    cone = set()
    pending = [data]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if SEQUENTIAL.match(inst.getMaster().getName()) or inst.getName() in cone:
                continue
            cone.add(inst.getName())
            pending += [pin.getNet() for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet()]

    def origin(net):
        parity = 0
        while True:
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1:
                return ("net", net, 0)
            inst = drivers[0].getInst()
            if inst.getName() == original.getName():
                return ("own", None, parity)
            if inst.getName() not in cone:
                return ("net", net, 0)
            if not REPEATER.match(inst.getMaster().getName()):
                return ("gate", inst.getName(), parity)
            parity ^= inst.getMaster().getName().startswith("INV")
            net = inst.findITerm("A").getNet()

    gates = {}
    for name in cone:
        inst = block.findInst(name)
        if REPEATER.match(inst.getMaster().getName()):
            continue
        sources = {pin.getMTerm().getName(): (*origin(pin.getNet()), pin.getNet())
                   for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet()}
        gates[name] = sources
    loop = set()
    changed = True
    while changed:
        changed = False
        for name, sources in gates.items():
            if name not in loop and any(kind == "own" or (kind == "gate" and source in loop)
                                        for kind, source, _, _ in sources.values()):
                loop.add(name)
                changed = True
    if not loop:
        return []
    for name in loop:
        for kind, source, parity, _ in gates[name].values():
            if (kind == "own" or source in loop) and parity:
                fail(f"{original.getName()}: inverted feedback into {name} is not handled")
    order = []
    while len(order) < len(loop):
        for name in sorted(loop - set(order)):
            if all(kind != "gate" or source not in loop or source in order
                   for kind, source, _, _ in gates[name].values()):
                order.append(name)
    last = origin(data)
    if last[0] != "gate" or last[1] != order[-1] or last[2]:
        fail(f"{original.getName()}: D is not driven by the end of its feedback gates")
    return [(name, block.findInst(name).getMaster(), gates[name]) for name in order]


plan = {}
repeaters = set()
shared_start = []
for flag, original in originals.items():
    qn = original.findITerm("QN").getNet()
    scan_items = []
    moves = {half: [] for half in range(HALVES)}
    kept = 0
    if qn.getBTerms():
        fail(f"{flag} drives a port")
    for leaf, parity, path in leaves(qn):
        if leaf.getMTerm().getName() != "SI":
            continue
        item = leaf
        for step in path:
            outputs = [o.getNet() for o in step.getInst().getITerms() if o.isOutputSignal() and o.getNet()]
            if all(load.getMTerm().getName() == "SI" for net in outputs for load, _, _ in leaves(net)):
                item = step
                break
        scan_items.append(item)
    for leaf, parity, path in leaves(qn):
        if leaf.getMTerm().getName() == "SI":
            continue
        halves = half_words(leaf.getInst())
        if len(halves) == 1:
            moves[halves.pop()].append((leaf, parity))
            repeaters.update(step.getInst().getName() for step in path)
        elif halves:
            shared_start.append(leaf.getInst())
            repeaters.update(step.getInst().getName() for step in path)
        else:
            kept += 1
    plan[flag] = (scan_items, moves, kept, feedback_cone(original))
    print(f"{flag}: {sum(len(m) for m in moves.values())} loads to copies "
          f"{[len(moves[h]) for h in range(HALVES)]}, {kept} on the original, {len(scan_items)} scan items")

# ---------------------------------------------------------------------------
# Shared read selects
# ---------------------------------------------------------------------------
# Synthesis builds some selects once for all 32 bits of a port from the
# flags. Each such gate, and each gate behind it that still serves several
# half words, is built again for every half word from that half word's
# copies, as the patch does, and its bit loads move to that build.

def origin(net):
    parity = 0
    while True:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return ("net", net, 0)
        inst = drivers[0].getInst()
        if inst.getName() in flag_of:
            return ("flag", flag_of[inst.getName()], parity)
        if inst.getName() in shared:
            return ("gate", inst.getName(), parity)
        if not REPEATER.match(inst.getMaster().getName()):
            return ("net", net, 0)
        parity ^= inst.getMaster().getName().startswith("INV")
        net = inst.findITerm("A").getNet()


flag_of = {original.getName(): flag for flag, original in originals.items()}
shared = {}
frontier = list(shared_start)
while frontier:
    gate = frontier.pop()
    if gate.getName() in shared:
        continue
    shared[gate.getName()] = half_words(gate)
    for output in gate.getITerms():
        if output.isOutputSignal() and output.getNet() is not None:
            for leaf, parity, path in leaves(output.getNet()):
                repeaters.update(step.getInst().getName() for step in path)
                if len(half_words(leaf.getInst())) > 1:
                    frontier.append(leaf.getInst())

clones = []
for name in sorted(shared):
    gate = block.findInst(name)
    sources = {pin.getMTerm().getName(): (*origin(pin.getNet()), pin.getNet())
               for pin in gate.getITerms() if pin.isInputSignal() and pin.getNet()}
    output = [iterm.getNet() for iterm in gate.getITerms() if iterm.isOutputSignal()][0]
    loads = {half: [] for half in shared[name]}
    for leaf, parity, path in leaves(output):
        halves = half_words(leaf.getInst())
        if leaf.getInst().getName() in shared:
            continue
        if len(halves) != 1 or parity or halves.isdisjoint(shared[name]):
            fail(f"{name}: load {leaf.getInst().getName()} cannot follow a half word")
        loads[min(halves)].append(leaf)
    for kind, source, parity, _ in sources.values():
        if kind == "gate" and parity:
            fail(f"{name}: inverted input from {source} is not handled")
    clones.append((name, gate.getMaster(), sources, loads))
order = []
while len(order) < len(clones):
    for entry in clones:
        if entry not in order and all(kind != "gate" or source in [done[0] for done in order]
                                      for kind, source, _, _ in entry[2].values()):
            order.append(entry)
print(f"shared selects built per half word: {', '.join(name for name, *_ in order)}")

# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------
# Each copy is the original's scan cell on the original's clock, data and
# scan-enable nets. Loads that saw the original's QN through an even number
# of inverters take the copy's QN directly, the others an inverter beside
# the copy. An incremental global route is open during the edits, so that
# every touched net is routed again.

tcl("global_route -start_incremental")

changed_nets = set()
removed = []
added = []


def connect(iterm, net):
    old = iterm.getNet()
    if old is not None:
        changed_nets.add(old.getName())
        iterm.disconnect()
    iterm.connect(net)
    changed_nets.add(net.getName())


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        fail(f"net {name} exists")
    net.setSigType("SIGNAL")
    return net


def inverter_master(loads):
    size = 1 if loads <= 4 else 2 if loads <= 10 else 3
    return db.findMaster(f"INVx{size}_ASAP7_75t_R")


def buffer_master(loads):
    size = 2 if loads <= 10 else 4
    return db.findMaster(f"BUFx{size}_ASAP7_75t_R")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


targets = {}
copy_nets = {}
for flag, original in originals.items():
    scan_items, moves, kept, cone = plan[flag]
    previous = original.findITerm("QN").getNet()
    for half in range(HALVES):
        name = copy_names[(flag, half)]
        prefix = f"u_history/g_half\\[{half}\\].{flag}_copy"
        copy = odb.dbInst_create(block, original.getMaster(), name)
        added.append(copy)
        for pin in ("CLK", "SE"):
            connect(copy.findITerm(pin), original.findITerm(pin).getNet())
        connect(copy.findITerm("SI"), previous)
        inverted = new_net(f"{prefix}_n")
        connect(copy.findITerm("QN"), inverted)
        copy_nets[(flag, half)] = {0: inverted}
        previous = inverted

        outputs = {}
        for index, (gate, master, sources) in enumerate(cone):
            clone = odb.dbInst_create(block, master, f"{prefix}_next{index}")
            added.append(clone)
            for pin, (kind, source, _, net) in sources.items():
                if kind == "own":
                    net = inverted
                elif source in outputs:
                    net = outputs[source]
                connect(clone.findITerm(pin), net)
            outputs[gate] = new_net(f"{prefix}_next{index}_y")
            output = [iterm for iterm in clone.getITerms() if iterm.isOutputSignal()][0]
            connect(output, outputs[gate])
        data = outputs[cone[-1][0]] if cone else original.findITerm("D").getNet()
        connect(copy.findITerm("D"), data)

        direct = [leaf for leaf, parity in moves[half] if parity == 0]
        through = [leaf for leaf, parity in moves[half] if parity == 1]
        # The copy's x1 output drives at most a few loads itself
        if len(direct) > 4:
            buffer = odb.dbInst_create(block, buffer_master(len(direct)),
                                       f"u_history/g_half\\[{half}\\].{flag}_copy_buf")
            added.append(buffer)
            connect(buffer.findITerm("A"), inverted)
            buffered = new_net(f"u_history/g_half\\[{half}\\].{flag}_copy_b")
            connect(buffer.findITerm("Y"), buffered)
            for leaf in direct:
                connect(leaf, buffered)
        else:
            for leaf in direct:
                connect(leaf, inverted)
        if through:
            inverter = odb.dbInst_create(block, inverter_master(len(through)),
                                         f"u_history/g_half\\[{half}\\].{flag}_copy_inv")
            added.append(inverter)
            connect(inverter.findITerm("A"), inverted)
            true = new_net(f"u_history/g_half\\[{half}\\].{flag}_copy")
            connect(inverter.findITerm("Y"), true)
            copy_nets[(flag, half)][1] = true
            for leaf in through:
                connect(leaf, true)

        loads = [leaf.getInst() for leaf, _ in moves[half]]
        points = [centre(inst) for inst in loads] or [centre(original)]
        targets[name] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
        print(f"{name}: {len(loads)} loads, {len(direct)} on QN, target {targets[name]}")

    # The scan chain runs on through the copies to the original's successor
    for item in scan_items:
        connect(item, previous)

# Shared selects, one build per half word

def flag_net(flag, half, parity):
    nets = copy_nets[(flag, half)]
    if parity not in nets:
        inverter = odb.dbInst_create(block, inverter_master(8),
                                     f"u_history/g_half\\[{half}\\].{flag}_copy_inv")
        added.append(inverter)
        connect(inverter.findITerm("A"), nets[0])
        nets[1] = new_net(f"u_history/g_half\\[{half}\\].{flag}_copy")
        connect(inverter.findITerm("Y"), nets[1])
    return nets[parity]


# A build that drives the bits of a half word without the old buffer tree
# takes the next drive strength of its cell
def stronger(master, loads):
    if loads <= 8:
        return master
    for weak, strong in (("x1_", "x2_"), ("x2_", "x4_")):
        if weak in master.getName():
            found = db.findMaster(master.getName().replace(weak, strong))
            if found is not None:
                return found
    return master


select_outputs = {}
for index, (name, master, sources, loads) in enumerate(order):
    for half, half_loads in loads.items():
        clone = odb.dbInst_create(block, stronger(master, len(half_loads)),
                                  f"u_history/g_half\\[{half}\\].read_select{index}")
        added.append(clone)
        for pin, (kind, source, parity, net) in sources.items():
            if kind == "flag":
                net = flag_net(source, half, parity)
            elif kind == "gate":
                net = select_outputs[(source, half)]
            connect(clone.findITerm(pin), net)
        output = new_net(f"u_history/g_half\\[{half}\\].read_select{index}_y")
        connect([iterm for iterm in clone.getITerms() if iterm.isOutputSignal()][0], output)
        select_outputs[(name, half)] = output
        for leaf in half_loads:
            connect(leaf, output)
        points = [centre(leaf.getInst()) for leaf in half_loads]
        if points:
            targets[clone.getName()] = (sum(x for x, _ in points) // len(points),
                                        sum(y for _, y in points) // len(points))
        else:
            targets[clone.getName()] = centre(block.findInst(name))
repeaters.update(shared)

# ---------------------------------------------------------------------------
# Repeaters left without loads
# ---------------------------------------------------------------------------

def unloaded(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            net = iterm.getNet()
            if any(load.getIoType() == "INPUT" for load in net.getITerms()) or net.getBTerms():
                return False
    return True


sweeping = True
while sweeping:
    sweeping = False
    for name in sorted(repeaters - set(removed)):
        inst = block.findInst(name)
        if unloaded(inst):
            nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None and not iterm.getNet().isSpecial()]
            print(f"removed unloaded {inst.getMaster().getName()} {inst.getName()}")
            removed.append(inst.getName())
            for net in nets:
                changed_nets.add(net.getName())
            odb.dbInst_destroy(inst)
            for net in nets:
                if not net.getITerms() and not net.getBTerms():
                    changed_nets.discard(net.getName())
                    odb.dbNet_destroy(net)
            sweeping = True

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------
# Each copy and its inverter start at the centroid of their loads, and the
# legalizer then moves only them, with every other cell locked.

for inst in added:
    if inst.getName() in targets:
        x, y = targets[inst.getName()]
    else:
        x, y = [target for name, target in targets.items()
                if inst.getName().startswith(name.split("_copy")[0] + "_copy")][0]
    inst.setOrigin(x, y)
    inst.setPlacementStatus("PLACED")

def legalize_new_cells():
    locked = []
    for inst in block.getInsts():
        if inst.getName() in before_cells and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
            locked.append(inst)
    tcl("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")


tcl("remove_fillers")
legalize_new_cells()
for inst in added:
    x, y = inst.getLocation()
    print(f"placed {inst.getName()} at {x / 1000:.3f} {y / 1000:.3f}")

# ---------------------------------------------------------------------------
# Hold on the new paths
# ---------------------------------------------------------------------------
# The release's parasitics are read for the nets that keep their wires, so
# that only the new and changed paths, which have none yet, can show hold
# misses. The shift paths into and out of the copies are timed with
# scan_en free, as in the release's ECO stage.

start_spef = start_odb.removesuffix(".odb") + ".spef"
tcl(f"dict for {{corner name}} $corners {{ read_spef -corner $corner {start_spef} }}")
print(tcl("report_worst_slack -max -digits 1"))
print(tcl("report_worst_slack -min -digits 1"))
tcl("unset_case_analysis [get_ports scan_en]")
tcl("repair_timing -hold -hold_margin 3 -max_utilization 75")
tcl("set_case_analysis 0 [get_ports scan_en]")
legalize_new_cells()
for inst in block.getInsts():
    if inst.getName() not in before_cells and inst.getName() not in {cell.getName() for cell in added}:
        added.append(inst)
        print(f"hold buffer {inst.getName()} {inst.getMaster().getName()}")

moved = [inst.getName() for inst in block.getInsts()
         if inst.getName() in before_cells and layout_key(inst) != before_cells[inst.getName()]
         and not inst.getName().startswith("FILLER_")]
if moved:
    fail(f"{len(moved)} cells of the release moved or were resized, e.g. {moved[:5]}")

tcl("global_connect")
with open(f"{build}/7_fanout_changes.txt", "w") as out:
    for inst in added:
        out.write(f"added {inst.getName()} {inst.getMaster().getName()}\n")
    for name in removed:
        out.write(f"removed {name}\n")
    for net in block.getNets():
        if not net.isSpecial() and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1:
            changed_nets.add(net.getName())
    for name in sorted(changed_nets):
        out.write(f"net {name}\n")
print(f"cells added: {len(added)}, repeaters removed: {len(removed)}, nets changed: {len(changed_nets)}")

tcl("source flow/eco_fanout.tcl")
