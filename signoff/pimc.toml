# ===========================================================================
# pimc.toml : sign-off configuration of the pimc block
# ===========================================================================

include  = "signoff/pimc.limits.toml"
design   = "design.json"

# Every tool's time-out is tripled for a flat block of 75,000 cells.
patience = 3

# ---------------------------------------------------------------------------
# Views from the flow
# ---------------------------------------------------------------------------

[files]
synth = "build/pimc/1_synth.v"
odb   = "build/pimc/6_final.odb"
gds   = "build/pimc/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
