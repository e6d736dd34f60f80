# ===========================================================================
# place.tcl : repair and detailed placement
# ===========================================================================

source flow/load.tcl
load_stage $build/4_2_stitched.odb

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement

# Slew and capacitance are repaired with margins, because nets that routed
# longer than their estimate broke the SS slew limit in u_tx on run 7.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -max_utilization 70

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/4_place.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

source flow/reports.tcl
write_reports place
