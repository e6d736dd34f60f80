# ===========================================================================
# pimc_clock.toml : sign-off configuration of release 1.2
# ===========================================================================

include  = "signoff/pimc.limits.toml"
design   = "$build/eco/design.json"

# Every tool's time-out is tripled for a flat block of 75,000 cells.
patience = 3

# The patched RTL copy of release 1.1 and the clock ECO database lie in the
# build folder that make was given (make passes it with -D build=...).
[vars]
build = "build/pimc"

# ---------------------------------------------------------------------------
# Views from the flow
# ---------------------------------------------------------------------------
# Release 1.2 changes the clock tree only, so its logic is that of the
# patched RTL of release 1.1.

[files]
synth = "$build/eco/1_synth.v"
odb   = "$build/8_clock.odb"
gds   = "$build/8_clock.gds"

# ---------------------------------------------------------------------------
# Release 1.1 layout
# ---------------------------------------------------------------------------
# The ECO adds clock buffers on the trunk nets, hold buffers where the new
# latencies need them, and threshold-voltage swaps. Buffers count as logic
# that may change, so the logic is kept. The clock tree gains its new
# buffers and base_layers their cells, so both are left out with netlist.

[frozen]
start  = "$build/7_fanout.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "logic"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/clock_tree.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/clock_tree.sdc"]

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x32"

# The kit ships only an empty stub for this one.
[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after synthesis and the eight chains are stitched by placement, replacing the RTL's tied-low scan_out"
