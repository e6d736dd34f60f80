# ===========================================================================
# final.tcl : final database, DEF and extracted timing
# ===========================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_stage $build/6_4_eco_vt.odb

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------
# Both are written before extraction, which drops the router's patches.

global_connect
source flow/names.tcl
check_unique_names
write_db  $build/6_final.odb
write_def $build/6_final.def

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
# The kit has one set of rules, read at both corners.

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
dict for {corner name} $corners {
    read_spef -corner $corner $build/6_final.spef
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set folder $build/reports
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_design_area

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $folder/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $folder/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/6_final_electrical.rpt
