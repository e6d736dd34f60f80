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
# The ECO adds clock buffers (clones of trunk drivers and one beside the
# clock pin), moves trunk drivers toward their loads, adds hold buffers
# where the new latencies need them, and swaps threshold voltages. Buffers
# count as logic that may change, so the logic is kept. The clock tree
# gains its new buffers and base_layers their cells, so both are left out
# with netlist. The placement of every start cell is kept except the
# drivers that flow/eco_clock.py moves, listed below as its change list
# ($build/8_clock_changes.txt) gives them.

[frozen]
start  = "$build/7_fanout.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
except = [
    "clkbuf_0_clk", "clkbuf_0_clk_regs",
    "clkbuf_1_1_0_clk", "clkbuf_1_0_0_clk_regs", "clkbuf_1_0_1_clk_regs", "clkbuf_1_1_1_clk_regs",
    "clkbuf_3_1_0_clk", "clkbuf_3_2_0_clk", "clkbuf_3_5_0_clk", "clkbuf_3_6_0_clk", "clkbuf_3_7_0_clk",
    "clkbuf_3_0_0_clk_regs", "clkbuf_3_2_0_clk_regs", "clkbuf_3_3_0_clk_regs", "clkbuf_3_4_0_clk_regs",
    "clkbuf_3_5_0_clk_regs",
    "clkbuf_sram_u_history_u_sram_a1_u_macro",
]
reason = "clock-tree drivers that stood apart from their loads, moved to the centre of their loads by the release 1.2 clock ECO so that every pin of the tree meets the 60 ps clock-path slew limit"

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
