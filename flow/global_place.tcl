# ===========================================================================
# global_place.tcl : global placement from the unit guides
# ===========================================================================

source flow/load.tcl
load_stage $build/4_0_guided.odb

# The floorplan has spread every unit over its stretch of the strip, and the
# placer starts from there. Timing-driven placement rebuffered every net at
# each reweighting and took over ten minutes for one pass, so timing is
# repaired after placement instead.
global_placement -skip_initial_place -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1

global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build/4_1_global.odb
