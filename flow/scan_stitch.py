# ===========================================================================
# scan_stitch.py : eight scan chains stitched by placement
# ===========================================================================
# Chain k runs through the k-th horizontal band of the strip, counted from
# the south, and visits its flops from west to east. SDFH has only QN, so
# every flop inverts the chain.

import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

chains = 8
core = block.getCoreArea()
band_height = core.dy() / chains

# ---------------------------------------------------------------------------
# Flops by band
# ---------------------------------------------------------------------------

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


bands = [[] for _ in range(chains)]
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        box = box_of(inst)
        band = min(chains - 1, max(0, int((box.yCenter() - core.yMin()) / band_height)))
        bands[band].append(inst)


def net_of(bterm):
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, bterm.getName())
        bterm.connect(net)
    return net


def output_net(flop):
    qn = flop.findITerm("QN")
    if qn.getNet() is None:
        qn.connect(odb.dbNet_create(block, flop.getName() + "_scan"))
    return qn.getNet()


# ---------------------------------------------------------------------------
# Tied scan outputs
# ---------------------------------------------------------------------------
# The RTL ties scan_out low. Each port leaves its tie net, and a tie cell
# or buffer that then drives nothing is removed with its net.

def release(bterm):
    net = bterm.getNet()
    if net is None:
        return
    bterm.disconnect()
    if net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
        return
    for driver in [iterm.getInst() for iterm in net.getITerms()]:
        inputs = [iterm.getNet() for iterm in driver.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        odb.dbInst_destroy(driver)
        for upstream in inputs:
            if not upstream.getITerms() and not upstream.getBTerms():
                odb.dbNet_destroy(upstream)
    odb.dbNet_destroy(net)


# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Every output port is driven by a buffer of its own, as the data ports are
# after synthesis. The buffer starts at the port and is legalized with the
# rest of the cells.

buffer_master = tech.getDB().findMaster("BUFx2_ASAP7_75t_L")
supplies = {net.getSigType(): net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}


def port_buffer(bterm, source):
    name = bterm.getName().replace("[", "_").replace("]", "")
    buffer = odb.dbInst_create(block, buffer_master, f"{name}_buffer")
    buffer.findITerm("A").connect(source)
    port_net = odb.dbNet_create(block, f"{name}_port")
    buffer.findITerm("Y").connect(port_net)
    pin = bterm.getBBox()
    x = min(pin.xMin(), core.xMax() - buffer_master.getWidth())
    y = min(max(pin.yMin(), core.yMin()), core.yMax() - buffer_master.getHeight())
    for iterm in buffer.getITerms():
        if iterm.getSigType() in supplies:
            iterm.connect(supplies[iterm.getSigType()])
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    return port_net


# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

for chain, flops in enumerate(bands):
    if not flops:
        sys.exit(f"band {chain} holds no flop")
    flops.sort(key=lambda inst: (box_of(inst).xCenter(), box_of(inst).yCenter(), inst.getName()))

    previous = net_of(block.findBTerm(f"scan_in[{chain}]"))
    for flop in flops:
        scan_input = flop.findITerm("SI")
        scan_input.disconnect()
        scan_input.connect(previous)
        previous = output_net(flop)

    scan_output = block.findBTerm(f"scan_out[{chain}]")
    release(scan_output)
    scan_output.connect(port_buffer(scan_output, previous))
    print(f"chain {chain}: {len(flops)} flops, scan_in[{chain}] to scan_out[{chain}]")

design.writeDb(target)
