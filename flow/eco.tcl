# ===========================================================================
# eco.tcl : hold, port skew and setup repair on the routed block
# ===========================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_stage $build/6_2_route.odb

set block [ord::get_db_block]
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$build/6_3_routed.spef"}]

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_spef
dict for {corner name} $corners {
    read_spef -corner $corner $eco_spef
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# ---------------------------------------------------------------------------
# Power recovery
# ---------------------------------------------------------------------------
# The carry-save stages kept over 180 ps of slack after placement while the
# others end near zero. Cells with slack move to a slower threshold voltage
# of the same footprint, which spends that slack, brings the stages' worst
# slacks together and saves leakage, without moving any wire.

# The resizer's cell swaps crash in the global router's callbacks unless an
# incremental global route is open, so one is opened here and closed before
# the block is routed again.
global_route -start_incremental
repair_timing -recover_power 100 -match_cell_footprint -setup_margin 20
report_worst_slack -max -digits 1

# ---------------------------------------------------------------------------
# Clock drivers
# ---------------------------------------------------------------------------
# A tree net whose slowest sink edge is over 85 ps at SS gets the next
# stronger buffer. On run 6 one such net fed ten leaf buffers with a 137 ps
# edge, and the port registers behind it were clocked 40 ps after the mean.

set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set upsized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set size [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $clock_buffers] - 1} continue

    set worst 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set pin [get_pins -quiet [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        if {$pin eq ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= 85} continue

    set stronger [lindex $clock_buffers [expr {$size + 1}]]
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    puts [format "%s: %.1f ps at its sinks, %s" [$inst getName] $worst $stronger]
    incr upsized
}
puts "clock drivers upsized: $upsized"

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

source flow/port_skew.tcl

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# The extra hold margin covers the spread between this extraction and the
# sign-off corners (run 6: 1.6 ps at a port register).

remove_fillers
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15 -max_utilization 75
set_case_analysis 0 [get_ports scan_en]
# Buffer removal is left out, because its slew estimate crashed the setup
# repair on run 7 (segmentation fault in stitchTrees).
repair_timing -setup -repair_tns 100 -max_utilization 75 -skip_buffer_removal
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Route again
# ---------------------------------------------------------------------------
# The incremental global route left pins of untouched nets without guides,
# and detailed routing then stopped on them (a trial on run 6). Every signal
# wire is therefore removed and the block is routed again from the start,
# which costs one detailed route.

catch {global_route -end_incremental}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.20
pin_access
global_route -congestion_iterations 100 \
    -congestion_report_file $build/reports/6_3_congestion.rpt \
    -verbose
repair_antennas -iterations 5
check_antennas

# ---------------------------------------------------------------------------
# Fill and route
# ---------------------------------------------------------------------------

set fill_cells {}
foreach flavour $flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route \
    -output_drc $build/reports/6_3_eco_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1

check_antennas
write_db $build/6_3_eco.odb
