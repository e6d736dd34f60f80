# ===========================================================================
# pimc_eco.toml : sign-off configuration of release 1.1
# ===========================================================================

include  = "signoff/pimc.limits.toml"
design   = "$build/eco/design.json"

# Every tool's time-out is tripled for a flat block of 75,000 cells.
patience = 3

# The patched RTL copy and the ECO database lie in the build folder that
# make was given (make passes it with -D build=...).
[vars]
build = "build/pimc"

# ---------------------------------------------------------------------------
# Views from the flow
# ---------------------------------------------------------------------------
# The synthesized netlist is that of the patched copy, so equivalence is
# proven against the RTL of this release.

[files]
synth = "$build/eco/1_synth.v"
odb   = "$build/7_fanout.odb"
gds   = "$build/7_fanout.gds"

# ---------------------------------------------------------------------------
# Release 1.0 layout
# ---------------------------------------------------------------------------
# The ECO adds 16 flag copies with their next-state gates, builds the
# history read selects again per half word from them, and removes the old
# selects. logic allows neither a new register nor a single inverter, and
# clock_tree no new sink, so both are left out with netlist and
# base_layers. Equivalence with the patched RTL covers the logic instead.

[frozen]
start  = "$build/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_history/_1115_", "u_history/_1116_", "u_history/_1126_", "u_history/_1127_", "u_history/_1128_",
          "u_history/_1133_", "u_history/_1134_", "u_history/_1187_", "u_history/_1197_", "u_history/_1219_",
          "u_history/_1225_", "u_history/_1227_", "u_history/_1282_", "u_history/_1292_", "u_history/_1314_",
          "u_history/_1320_", "u_history/_1322_", "u_history/_1444_", "u_history/_1445_", "u_history/_1454_",
          "u_history/_1455_", "u_history/_1456_", "u_history/_1460_", "u_history/_1461_", "u_history/_1514_",
          "u_history/_1524_", "u_history/_1546_", "u_history/_1552_", "u_history/_1554_", "u_history/_1607_",
          "u_history/_1617_", "u_history/_1639_", "u_history/_1645_", "u_history/_1647_"]
reason = "the eight gates of the shared read selects are built again for each half word from the copies, as in the patch, and they and the 26 buffers of their old trees are removed once unloaded"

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
