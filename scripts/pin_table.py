# ===========================================================================
# pin_table.py : pin order tables of the final block
# ===========================================================================
# Usage: openroad -python scripts/pin_table.py ODB OUTPUT [SOURCE]
# SOURCE names the run in the document's text, for example "run 7".

import os
import sys

from openroad import Design, Tech


def bus(name, high):
    return [f"{name}[{bit}]" for bit in range(high + 1)]


# Tables and the edges their pins may sit on
TABLES = [
    ("North edge, transmit interface",
     "the DFE transmit block",
     {"north"},
     bus("tx_data", 127) + ["tx_valid", "tx_cfg"]),
    ("South edge, receive and output interfaces",
     "the DDC and the receive chain",
     {"south"},
     bus("rx_data", 63) + ["rx_valid"] + bus("out_data", 63) + ["out_valid", "out_rdbk"]),
    ("Clock, reset and scan",
     "the chip's clock, reset and test controllers",
     {"north", "south", "west", "east"},
     ["clk", "rst_n", "scan_en"] + bus("scan_in", 7) + bus("scan_out", 7)),
]

EDGE_ORDER = ["west", "south", "east", "north"]

if len(sys.argv) not in (3, 4):
    sys.exit("usage: pin_table.py ODB OUTPUT [SOURCE]")
layout_file, output_file = sys.argv[1:3]
source = sys.argv[3] if len(sys.argv) == 4 else None

tech = Tech()
design = Design(tech)
design.readDb(layout_file)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# ---------------------------------------------------------------------------
# Pin positions
# ---------------------------------------------------------------------------

errors = []


def edge_of(box):
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return None


def locate(bterm):
    """Layer, centre in um and edge of a port's one pin shape."""
    shapes = [(pin, box) for pin in bterm.getBPins() for box in pin.getBoxes()]
    if len(shapes) != 1:
        errors.append(f"{bterm.getName()} has {len(shapes)} pin shapes, expected 1")
        return None
    pin, box = shapes[0]
    if pin.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
        errors.append(f"{bterm.getName()} is not placed")
        return None
    edge = edge_of(box)
    if edge is None:
        errors.append(f"{bterm.getName()} does not touch the die edge")
        return None
    x = (box.xMin() + box.xMax()) / 2 / dbu
    y = (box.yMin() + box.yMax()) / 2 / dbu
    return box.getTechLayer().getName(), x, y, edge


tables = []
listed = set()
for title, neighbor, edges, names in TABLES:
    rows = []
    for name in names:
        listed.add(name)
        bterm = block.findBTerm(name)
        if bterm is None:
            errors.append(f"{name} is not a port of {block.getName()}")
            continue
        place = locate(bterm)
        if place is None:
            continue
        layer, x, y, edge = place
        if edge not in edges:
            errors.append(f"{name} is on the {edge} edge, expected {' or '.join(sorted(edges))}")
            continue
        along = x if edge in ("north", "south") else y
        rows.append((EDGE_ORDER.index(edge), along, name, layer, x, y, edge))
    rows.sort()
    tables.append((title, neighbor, len(edges) > 1, rows))

# Every signal port must be in a table, so a new port is not left out
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if bterm.getName() not in listed:
        errors.append(f"{bterm.getName()} is in no table")

if errors:
    for error in errors:
        print(f"pin_table: {error}", file=sys.stderr)
    count = f"{len(errors)} error" + ("s" if len(errors) > 1 else "")
    sys.exit(f"pin_table: {count}, {output_file} not written")

# ---------------------------------------------------------------------------
# Document
# ---------------------------------------------------------------------------


def simple_table(caption, header, body):
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(cells):
        return "   " + " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [f".. table:: {caption}", "", rule, line(header), rule] + [line(row) for row in body] + [rule, ""]


name = os.path.basename(__file__)
width_um = (die.xMax() - die.xMin()) / dbu
height_um = (die.yMax() - die.yMin()) / dbu
origin = f"the final database of {source}" if source else "the final database"

text = [
    ".. " + "=" * 75,
    f".. pins.rst : pin order of the {block.getName()} block, generated",
    ".. " + "=" * 75,
    f".. Written by scripts/{name} from {os.path.basename(layout_file)}. Regenerate it",
    ".. from the final database rather than editing it.",
    "",
    "=" * 41,
    "Kloten-PIMC canceller macro: pin order",
    "=" * 41,
    "",
    "1 Design",
    "========",
    "",
    f"The tables below give every signal pin of ``{block.getName()}`` as read from",
    f"{origin} by ``scripts/{name}``. The die is",
    f"{width_um:.3f} µm by {height_um:.3f} µm, and coordinates are the centres of the",
    "pin shapes in µm from its south-west corner. North and south pins are",
    "listed from west to east, west and east pins from south to north. The",
    "supply pins VDD and VSS are straps on M9 and are given in the LEF.",
    "",
]

for index, (title, neighbor, with_edge, rows) in enumerate(tables, start=2):
    heading = f"{index} {title}"
    text += [heading, "=" * len(heading), ""]
    text += [f"The pins facing {neighbor} are listed in order along the edge.", ""]
    header = ["No.", "Pin", "Layer", "x (µm)", "y (µm)"] + (["Edge"] if with_edge else [])
    body = []
    for number, (_, _, pin, layer, x, y, edge) in enumerate(rows, start=1):
        body.append([str(number), pin, layer, f"{x:.3f}", f"{y:.3f}"] + ([edge] if with_edge else []))
    text += simple_table(title, header, body)

with open(output_file, "w", encoding="utf-8") as target:
    target.write("\n".join(text).rstrip() + "\n")
print(f"pin_table: {sum(len(rows) for *_, rows in tables)} pins written to {output_file}")
