# ===========================================================================
# global_route.tcl : global route, antennas and repair
# ===========================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_stage $build/5_cts.odb

# ---------------------------------------------------------------------------
# Layer adjustments
# ---------------------------------------------------------------------------
# M2 and M3 give up most capacity, because they carry the pin access of a
# row that is over half full and the M2 rails already take a share. The
# upper layers only lose what their straps and the SRAMs leave.

set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.20

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

pin_access
global_route -congestion_iterations 100 \
    -congestion_report_file $build/reports/6_1_congestion.rpt \
    -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------------
# Repair on routed wires
# ---------------------------------------------------------------------------
# The first route only gives the repair its wires. The incremental router
# left overflow around the new hold buffers (run 7), and a whole route takes
# seconds, so the repaired placement is routed again from the start.

# As after the tree, setup is repaired with scan_en at 0 and hold with it
# free, so the scan hops keep their hold repair.

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -max_utilization 72
sram_hold_margin 15
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_utilization 72
set_case_analysis 0 [get_ports scan_en]
detailed_placement

global_route -congestion_iterations 100 \
    -congestion_report_file $build/reports/6_1_congestion_repair.rpt \
    -verbose

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas -iterations 5
check_antennas
check_placement -verbose
global_connect

write_db $build/6_1_grt.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/reports/6_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/6_1_grt_hold.rpt
