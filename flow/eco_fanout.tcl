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

# The detailed router reroutes every net that has guides, and with the
# unchanged nets' guides cleared, run 11's first route kept about 2,000
# violations after two passes of the whole block. As in the release's ECO
# stage, every signal wire is removed and the block is routed again on the
# kept guides, which the global route changed only for the changed nets.
set changed 0
set handle [open $build/7_fanout_changes.txt]
foreach line [split [read $handle] \n] {
    if {[string match "net *" $line]} {
        incr changed
    }
}
close $handle
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "nets changed by the ECO: $changed"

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
