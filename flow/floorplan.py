# ===========================================================================
# floorplan.py : outline, SRAMs, keep-outs, taps and pins
# ===========================================================================

import math
import re
import sys

import odb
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


def setting(name):
    return tcl(f"set {name}")


dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def snap(microns, pitch, offset=0.0):
    return offset + math.floor((microns - offset) / pitch + 0.5) * pitch


# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# A 5:1 strip whose core holds the cells and SRAMs at the starting
# utilization. The margin is the same on every side.

site = next(site for lib in block.getDb().getLibs() for site in lib.getSites() if site.getName() == "asap7sc7p5t")
row_height = site.getHeight() / dbu
site_width = site.getWidth() / dbu

utilization = float(setting("utilization"))
aspect = float(setting("aspect_ratio"))
margin = float(setting("core_margin"))

insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / dbu**2
core_area = cell_area / utilization

# (aspect * H - 2m)(H - 2m) = core area, for the die height H. Once the
# RTL is frozen the row count is fixed, so the outline no longer follows
# the netlist.
a, b, c = aspect, -2 * margin * (aspect + 1), 4 * margin**2 - core_area
die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
rows = round((die_height - 2 * margin) / row_height)
frozen_rows = int(setting("outline_rows"))
if frozen_rows:
    rows = frozen_rows
die_height = rows * row_height + 2 * margin
die_width = round(aspect * die_height, 3)
core_width = math.floor((die_width - 2 * margin) / site_width) * site_width
core = (margin, margin, margin + core_width, margin + rows * row_height)

tcl(
    f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die_width} {die_height}}} "
    f"-core_area {{{core[0]} {core[1]} {core[2]:.3f} {core[3]:.3f}}}")
tcl("source $platform/openRoad/make_tracks.tcl")

print(f"die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {rows * row_height:.3f} um, "
      f"{rows} rows, cells and SRAMs {cell_area:.1f} um2, utilization {cell_area / (core_width * rows * row_height):.3f}")

# ---------------------------------------------------------------------------
# Regions along the strip
# ---------------------------------------------------------------------------

scale = core_width / float(setting("plan_width"))
region_bounds = {name: tuple(map(float, tcl(f"dict get $regions {name}").split()))
                 for name in tcl("dict keys $regions").split()}


def region_x(first, last=None):
    last = last or first
    return core[0] + region_bounds[first][0] * scale, core[0] + region_bounds[last][1] * scale


# ---------------------------------------------------------------------------
# History SRAMs
# ---------------------------------------------------------------------------
# Two facing pairs flush with the south edge of region A. Each pair turns
# its pin edges to a channel between them, which holds the write buffers,
# the read logic and the hold buffers on the SRAM inputs.

halo = float(setting("macro_halo"))


def place(inst, x, orient):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(snap(x, site_width)), to_dbu(core[1]))
    inst.setPlacementStatus("FIRM")


history = {}
for inst in macros:
    match = re.search(r"sram_([ab][01])", inst.getName())
    if inst.getMaster().getName() == "fakeram7_256x32" and match:
        history[match[1]] = inst
if sorted(history) != ["a0", "a1", "b0", "b1"]:
    sys.exit(f"expected four history SRAMs a0, b0, a1, b1, found {sorted(history)}")

sram_width = history["a0"].getMaster().getWidth() / dbu
west, east = region_x("A")
channel = max(5.0, (east - west - 4 * sram_width - 2 * halo) / 2)
x = west
for name, orient, gap in (("a0", "MY", channel), ("b0", "R0", 2 * halo), ("a1", "MY", channel), ("b1", "R0", 0)):
    place(history[name], x, orient)
    x += sram_width + gap

# ---------------------------------------------------------------------------
# Covariance SRAM
# ---------------------------------------------------------------------------
# Flush with the south edge at the east end of region F, its pins facing
# west to the tracker's multiply-accumulate.

covariance = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_128x64"]
if len(covariance) != 1:
    sys.exit(f"expected one covariance SRAM, found {len(covariance)}")
west, east = region_x("F")
place(covariance[0], east - covariance[0].getMaster().getWidth() / dbu - halo, "R0")

# ---------------------------------------------------------------------------
# Keep-outs, rows and taps
# ---------------------------------------------------------------------------
# Rows are cut a halo away from every SRAM, and taps stand at both ends of
# every row piece, so the short rows in the channels are tapped too. The
# global placer does not see cut rows, so each SRAM and its halo are also
# a placement blockage.

keep_out = to_dbu(halo)
for inst in macros:
    box = inst.getBBox()
    odb.dbBlockage_create(block, max(box.xMin() - keep_out, to_dbu(core[0])), max(box.yMin() - keep_out, to_dbu(core[1])),
                          min(box.xMax() + keep_out, to_dbu(core[2])), min(box.yMax() + keep_out, to_dbu(core[3])))

tcl(
    f"tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell "
    f"-halo_width_x {halo} -halo_width_y {halo}")

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

layers = dict(zip(*[iter(setting("pin_layers").split())] * 2))
tracks = {layer: block.findTrackGrid(tech.getDB().getTech().findLayer(layer)) for layer in set(layers.values())}
pin_depth = 0.096


def make_pin(name, side, position):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"no port {name}")
    layer = tech.getDB().getTech().findLayer(layers[side])
    half = layer.getWidth() / dbu / 2
    grid = tracks[layers[side]]
    if side in ("north", "south"):
        origin, pitch = grid.getGridPatternX(0)[0] / dbu, grid.getGridPatternX(0)[2] / dbu
        x = snap(position, pitch, origin)
        y0, y1 = (die_height - pin_depth, die_height) if side == "north" else (0, pin_depth)
        box = (x - half, y0, x + half, y1)
    else:
        origin, pitch = grid.getGridPatternY(0)[0] / dbu, grid.getGridPatternY(0)[2] / dbu
        y = snap(position, pitch, origin)
        x0, x1 = (0, pin_depth) if side == "west" else (die_width - pin_depth, die_width)
        box = (x0, y - half, x1, y + half)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *map(to_dbu, box))
    pin.setPlacementStatus("FIRM")


# Transmit word along the whole north edge, bit 0 at the west end
north = ["tx_valid", "tx_cfg"] + [f"tx_data[{bit}]" for bit in range(128)]
step = core_width / len(north)
for index, name in enumerate(north):
    make_pin(name, "north", core[0] + (index + 0.5) * step)

# Receive and output words in region G, each output bit beside its receive bit
south = [name for bit in range(64) for name in (f"rx_data[{bit}]", f"out_data[{bit}]")]
south += ["rx_valid", "out_valid", "out_rdbk"]
west, east = region_x("G")
step = (east - west) / len(south)
for index, name in enumerate(south):
    make_pin(name, "south", west + (index + 0.5) * step)

make_pin("clk", "south", (core[0] + core[2]) / 2)

# Reset and scan inputs on the west edge, above the history SRAMs
bands = 8
band_height = (core[3] - core[1]) / bands
west_pins = [f"scan_in[{chain}]" for chain in range(bands)] + ["scan_en", "rst_n"]
low = core[1] + history["a0"].getMaster().getHeight() / dbu + 2 * halo
step = (core[3] - low) / len(west_pins)
for index, name in enumerate(west_pins):
    make_pin(name, "west", low + (index + 0.5) * step)

# Scan outputs on the east edge, each at the middle of its chain's band
for chain in range(bands):
    make_pin(f"scan_out[{chain}]", "east", core[1] + (chain + 0.5) * band_height)

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    sys.exit(f"ports without a pin: {' '.join(unplaced)}")

design.writeDb(target)
