# ===========================================================================
# place.tcl : repair and detailed placement
# ===========================================================================

source flow/load.tcl
load_stage $build/4_2_stitched.odb

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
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
