# ===========================================================================
# check_floorplan.py : floorplan, pin and scan targets of a layout
# ===========================================================================
# The first database is the floorplan, which sets the starting utilization.
# The second is the placed (or later) layout, held to everything else.

import re
import sys

import odb
from openroad import Design, Tech

START_UTILIZATION  = 0.53
ASPECT_RATIO       = 5.0
TOP_SIGNAL_LAYER   = "M7"
SUPPLY_PIN_LAYER   = "M9"
CHAINS             = 8
MINIMUM_CHANNEL_UM = 5.0
MINIMUM_IN_BAND    = 0.9

floorplan_file, layout_file = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(layout_file)
block = design.getBlock()


def tcl(command):
    """Result of a Tcl command, stopping the script on an error."""
    if design.evalTclString(f"catch {{{command}}} result") != "0":
        sys.exit(f"{command}: {design.evalTclString('set result')}")
    return design.evalTclString("set result")


tcl("source flow/config.tcl")
dbu = block.getDbUnitsPerMicron()
results = []


def check(name, passed, detail=""):
    results.append((name, bool(passed), detail))


def setting(name):
    return tcl(f"set {name}")


class Box:
    """Corners of a placed object in database units."""

    def __init__(self, x_min, y_min, x_max, y_max):
        self.corners = (x_min, y_min, x_max, y_max)

    def xMin(self):
        return self.corners[0]

    def yMin(self):
        return self.corners[1]

    def xMax(self):
        return self.corners[2]

    def yMax(self):
        return self.corners[3]

    def xCenter(self):
        return (self.corners[0] + self.corners[2]) // 2

    def yCenter(self):
        return (self.corners[1] + self.corners[3]) // 2

    def dx(self):
        return self.corners[2] - self.corners[0]


def box_of(inst):
    box = inst.getBBox()
    return Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def layer_number(name):
    return int(re.fullmatch(r"M(\d+)", name)[1])


die, core = block.getDieArea(), block.getCoreArea()
site_width = block.getRows()[0].getSite().getWidth()

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

aspect = die.dx() / die.dy()
check("outline/aspect", abs(aspect - ASPECT_RATIO) < 0.05 * ASPECT_RATIO, f"{die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, {aspect:.2f}:1")
check("settings/utilization", abs(float(setting("utilization")) - START_UTILIZATION) < 1e-6, f"flow setting {setting('utilization')}")

start = odb.dbDatabase.create()
odb.read_db(start, floorplan_file)
start_block = start.getChip().getBlock()
start_core = start_block.getCoreArea()
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in start_block.getInsts()
           if inst.getMaster().getType() != "CORE_WELLTAP")
utilization = used / (start_core.dx() * start_core.dy())
check("floorplan/utilization", abs(utilization - START_UTILIZATION) < 0.01, f"{100 * utilization:.1f} % at the start")

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# Each SRAM is flush with the south edge, and its pin edge faces the cells
# that its pins connect to.

scale = core.dx() / dbu / float(setting("plan_width"))
region = {name: [core.xMin() + float(value) * scale * dbu for value in tcl(f"dict get $regions {name}").split()]
          for name in tcl("dict keys $regions").split()}
halo = int(round(float(setting("macro_halo")) * dbu))
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
history = {re.search(r"sram_([ab][01])", inst.getName())[1]: inst for inst in macros
           if inst.getMaster().getName() == "fakeram7_256x32" and re.search(r"sram_([ab][01])", inst.getName())}
covariance = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_128x64"]
check("sram/count", sorted(history) == ["a0", "a1", "b0", "b1"] and len(covariance) == 1,
      f"history {sorted(history)}, covariance {len(covariance)}")


def pin_side(inst):
    pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    x = sum(box.xCenter() for box in pins) / len(pins)
    return "west" if x < box_of(inst).xCenter() else "east"


def logic_side(inst):
    xs = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.getSigType() != "SIGNAL" or net is None:
            continue
        xs += [box_of(other.getInst()).xCenter() for other in net.getITerms() if other.getInst() != inst]
    x = sum(xs) / len(xs)
    return "west" if x < box_of(inst).xCenter() else "east"


for inst in macros:
    box = box_of(inst)
    name = inst.getName()
    check(f"sram/{name}/flush_south", box.yMin() == core.yMin(), f"south edge at {box.yMin() / dbu:.3f} um")
    check(f"sram/{name}/fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED"), inst.getPlacementStatus())
    check(f"sram/{name}/pins_face_logic", pin_side(inst) == logic_side(inst),
          f"pins {pin_side(inst)}, connected cells {logic_side(inst)}")

if len(history) == 4:
    for pair in ("0", "1"):
        west, east = history["a" + pair], history["b" + pair]
        channel = (box_of(east).xMin() - box_of(west).xMax()) / dbu
        check(f"sram/pair{pair}/facing", pin_side(west) == "east" and pin_side(east) == "west" and channel >= MINIMUM_CHANNEL_UM,
              f"a{pair} pins {pin_side(west)}, b{pair} pins {pin_side(east)}, channel {channel:.2f} um")
    region_a_end = max(region["A"][1], core.xMin() + 4 * box_of(history["a0"]).dx() + 2 * MINIMUM_CHANNEL_UM * dbu + 2 * halo)
    check("sram/history_in_region_A", all(box_of(inst).xMax() <= region_a_end + site_width for inst in history.values()),
          f"east edge {max(box_of(inst).xMax() for inst in history.values()) / dbu:.2f} um")
if covariance:
    box = box_of(covariance[0])
    check("sram/covariance_in_region_F", region["F"][0] <= box.xMin() and box.xMax() <= region["F"][1],
          f"x {box.xMin() / dbu:.2f} to {box.xMax() / dbu:.2f} um")

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

for inst in macros:
    zone = box_of(inst)
    zone = Box(zone.xMin() - halo + 1, zone.yMin() - halo + 1, zone.xMax() + halo - 1, zone.yMax() + halo - 1)
    intruders = [cell.getName() for cell in block.getInsts() if not cell.getMaster().isBlock() and overlap(box_of(cell), zone)]
    check(f"keepout/{inst.getName()}", not intruders, " ".join(intruders[:5]))

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

def side_of(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, None, None
    box = Box(boxes[0].xMin(), boxes[0].yMin(), boxes[0].xMax(), boxes[0].yMax())
    if box.yMax() == die.yMax():
        side = "north"
    elif box.yMin() == die.yMin():
        side = "south"
    elif box.xMin() == die.xMin():
        side = "west"
    elif box.xMax() == die.xMax():
        side = "east"
    else:
        side = "inside"
    return side, box, boxes[0].getTechLayer().getName()


expected = [(r"tx_.*", "north"), (r"(rx|out)_.*", "south"), (r"clk", "south"),
            (r"rst_n|scan_en|scan_in\[\d\]", "west"), (r"scan_out\[\d\]", "east"), (r"VDD|VSS", None)]
pins = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    side, box, layer = side_of(bterm)
    pins[name] = (side, box)
    want = next((where for pattern, where in expected if re.fullmatch(pattern, name)), "unknown")
    if bterm.getSigType() in ("POWER", "GROUND"):
        check(f"pins/{name}/layer", layer == SUPPLY_PIN_LAYER, f"on {layer}")
        continue
    check(f"pins/{name}/side", side == want, f"{side}, wanted {want}")
    check(f"pins/{name}/layer", layer is not None and layer_number(layer) <= layer_number(TOP_SIGNAL_LAYER), f"on {layer}")

north = [f"tx_data[{bit}]" for bit in range(128)]
xs = [pins[name][1].xCenter() for name in north if pins.get(name, (None, None))[1]]
check("pins/tx_data/order", len(xs) == 128 and xs == sorted(xs) and all(pins[name][1].xCenter() < xs[0] for name in ("tx_valid", "tx_cfg"))
      and xs[-1] - xs[0] > 0.9 * core.dx(), "bit 0 at the west end, across the whole edge")

south = sorted((box.xCenter(), name) for name, (side, box) in pins.items() if side == "south" and re.match(r"(rx|out)_", name))
order = [name for _, name in south]
beside = all(f"rx_data[{bit}]" in order and f"out_data[{bit}]" in order and
             abs(order.index(f"rx_data[{bit}]") - order.index(f"out_data[{bit}]")) == 1 for bit in range(64))
in_g = all(region["G"][0] <= x <= region["G"][1] for x, _ in south)
check("pins/south/region_G", in_g and len(south) == 131, f"{len(south)} pins from {south[0][0] / dbu:.1f} to {south[-1][0] / dbu:.1f} um")
check("pins/south/out_beside_rx", beside, "out_data[k] next to rx_data[k]")
check("pins/clk/center", abs(pins["clk"][1].xCenter() - core.xCenter()) < 0.05 * core.dx(), f"x {pins['clk'][1].xCenter() / dbu:.1f} um")

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

for key in ("signal_layers", "clock_layers"):
    top = setting(key).split("-")[-1]
    check(f"settings/{key}", layer_number(top) <= layer_number(TOP_SIGNAL_LAYER), f"{setting(key)}")
high = set()
decoder = odb.dbWireDecoder()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder.begin(net.getWire())
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if opcode not in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            continue
        layer = decoder.getLayer()
        if layer and layer.getType() == "ROUTING" and layer_number(layer.getName()) > layer_number(TOP_SIGNAL_LAYER):
            high.add(net.getName())
check("routing/signal_layers", not high, " ".join(sorted(high)[:5]))

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Each chain is followed from scan_in[k] through buffers, SI and QN to
# scan_out[k]. Every scan flop lies on exactly one chain.

def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def sinks(net):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet():
                found += sinks(output.getNet())
        else:
            found.append(iterm)
    found += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return found


flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
visited = set()
band_height = core.dy() / CHAINS
for chain in range(CHAINS):
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    length, in_band, ended = 0, 0, False
    while net is not None and length <= len(flops):
        steps = [item for item in sinks(net) if isinstance(item, odb.dbBTerm) or item.getMTerm().getName() == "SI"]
        if len(steps) != 1:
            break
        step = steps[0]
        if isinstance(step, odb.dbBTerm):
            ended = step.getName() == f"scan_out[{chain}]"
            break
        flop = step.getInst()
        if flop.getName() in visited:
            break
        visited.add(flop.getName())
        length += 1
        in_band += min(CHAINS - 1, int((box_of(flop).yCenter() - core.yMin()) // band_height)) == chain
        net = flop.findITerm("QN").getNet()
    check(f"scan/chain{chain}", ended and length > 0 and in_band >= MINIMUM_IN_BAND * length,
          f"{length} flops, {100 * in_band / max(length, 1):.0f} % in band {chain}")
check("scan/coverage", visited == flops, f"{len(visited)} of {len(flops)} scan flops on a chain")
plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
check("scan/no_plain_flops", not plain, " ".join(plain[:5]))

scan_enable = block.findBTerm("scan_en").getNet()
enabled = {iterm.getInst().getName() for iterm in sinks(scan_enable) if isinstance(iterm, odb.dbITerm) and iterm.getMTerm().getName() == "SE"}
check("scan/enable", flops <= enabled, f"{len(flops & enabled)} of {len(flops)} scan flops on scan_en")

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

failed = [result for result in results if not result[1]]
for name, passed, detail in results:
    if not passed or "-v" in sys.argv:
        print(f"{'PASS' if passed else 'FAIL'}  {name:40s} {detail}")
print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
print("FLOORPLAN CHECK " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
