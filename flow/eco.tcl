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
# Netlist before the changes
# ---------------------------------------------------------------------------

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

proc locations {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        # A change of threshold voltage keeps the footprint and the pins.
        set master [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] ""]
        dict set found [$inst getName] [list [$inst getLocation] $master]
    }
    return $found
}

set pins_before      [net_pins]
set locations_before [locations]
set ::changed_nets   {}

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

source flow/port_skew.tcl

# ---------------------------------------------------------------------------
# Power recovery
# ---------------------------------------------------------------------------
# The carry-save stages kept over 180 ps of slack after placement while the
# others end near zero. Cells with slack move to a slower threshold voltage
# of the same footprint, which spends that slack, brings the stages' worst
# slacks together and saves leakage, without moving any wire.

repair_timing -recover_power 100 -match_cell_footprint -setup_margin 20
report_worst_slack -max -digits 1

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# The extra hold margin covers the spread between this extraction and the
# sign-off corners at the port registers (run 6: 1.6 ps).

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15 -max_utilization 75
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -max_utilization 75

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Wires of changed nets
# ---------------------------------------------------------------------------
# A net whose pins changed or whose cells moved loses its wires, and is
# routed again with the new ones.

set pins_after      [net_pins]
set locations_after [locations]
set moved {}
dict for {name place} $locations_after {
    if {![dict exists $locations_before $name] || [dict get $locations_before $name] ne $place} {
        dict set moved $name 1
    }
}

set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed || $net in $::changed_nets} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "cells moved or resized: [dict size $moved], nets to route again: $rerouted"

global_route -end_incremental \
    -congestion_report_file $build/reports/6_3_congestion.rpt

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
