# ===========================================================================
# eco_fanout.tcl : fill, routing and extraction of the flag copies
# ===========================================================================

# ---------------------------------------------------------------------------
# Fill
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

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

global_route -end_incremental

# The detailed router reroutes every net that has guides. Nets that kept
# their wires lose their guides, so only the changed nets are routed.
set changed {}
set handle [open $build/7_fanout_changes.txt]
foreach line [split [read $handle] \n] {
    if {[string match "net *" $line]} {
        dict set changed [string range $line 4 end] 1
    }
}
close $handle
set routed_again 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $changed [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr routed_again
    } elseif {[$net getWire] ne "NULL"} {
        $net clearGuides
    } else {
        incr routed_again
    }
}
puts "nets routed again: $routed_again"

detailed_route \
    -output_drc $build/reports/7_fanout_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1

check_antennas
write_db $build/7_1_routed.odb

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_1_routed.spef
