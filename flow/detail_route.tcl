# ===========================================================================
# detail_route.tcl : fill, decap and detailed route
# ===========================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_stage $build/6_1_grt.odb

# ---------------------------------------------------------------------------
# Fill and decap
# ---------------------------------------------------------------------------
# Every gap in every row is filled before routing, because decap placed
# after it can break the spacing to M1 pin wires.

# Each flavour fills beside its own implant.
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
# Detailed route
# ---------------------------------------------------------------------------

detailed_route \
    -output_drc $build/reports/6_2_route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1

check_antennas
write_db $build/6_2_route.odb
