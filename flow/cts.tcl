# ===========================================================================
# cts.tcl : clock tree, post-tree repair and legalization
# ===========================================================================

source flow/load.tcl

# Release 2.0 builds the tree in a session of its own (step tree), sizes
# and splits its nets one round a session (flow/cts_edges.tcl), and then
# comes back for the repair (step repair). On a trial, rounds in the
# session that built the tree passed over a net that a fresh session read
# at 115 ps (run 15).
set step [expr {[info exists ::env(CTS_STEP)] ? $::env(CTS_STEP) : "all"}]
if {$step eq "repair"} {
    load_stage $build/5_1_tree.odb
    set_wire_rc -clock -layer M5
} else {
    load_stage $build/4_place.odb
    source flow/cts_tree.tcl
    if {$step eq "tree"} {
        write_db $build/5_1_tree.odb
        exit
    }
}
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Constraints with the built tree
# ---------------------------------------------------------------------------
# Read again once the tree exists, so the clock is propagated and the port
# delays count from the real mean arrival at the registers.

set ::clock_tree_built 1
read_mode_constraints

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------------
# Clock edges
# ---------------------------------------------------------------------------
# 55 ps at SS leaves the routed edge under the 60 ps limit at TT.

source flow/clock_slew.tcl
if {![release_from 2.0]} {
    repair_clock_slew 55
    estimate_parasitics -placement
    repair_clock_slew 55
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# scan_en is constant in func, so placement left its net unbuffered, and
# the hops between neighbours of a chain are timed only in shift. Both are
# repaired here with scan_en free. Setup is still repaired with scan_en at
# 0, because its 889 ps would wrongly bind the enable's buffer tree, which
# has the 10 ns shift period.

# Release 2.1: an input port whose net reaches logic gets a buffer of its
# own, at the centre of its loads. Up to release 2.0 the hold repair
# happened to put one on every input, but with the ungated port registers
# clocked earlier it left rx_valid, tx_data[64] and tx_data[65] bare (run
# 18). Beside the pin, the buffer drove up to 133 um to its register, which
# the estimate read 17 ps slower than extraction and so hid a hold miss
# until the route (run 19).
if {[release_from 2.1]} {
    set units [$block getDbUnitsPerMicron]
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "INPUT" || [$port getName] eq "clk" || [$port getNet] eq "NULL"} continue
        set loads [lsearch -all -inline -not -exact [lmap iterm [[$port getNet] getITerms] {
            [[$iterm getInst] getMaster] getName}] BUFx2_ASAP7_75t_R]
        if {![llength $loads] && [llength [[$port getNet] getITerms]] == 1} continue
        set x 0
        set y 0
        set count 0
        foreach iterm [[$port getNet] getITerms] {
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
            incr count
        }
        set x [expr {$x / $count}]
        set y [expr {$y / $count}]
        set name [string map {[ _ ] _} [$port getName]]
        insert_buffer -net [get_nets [[$port getNet] getName]] -buffer_cell BUFx2_ASAP7_75t_R \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name input_$name -net_name input_${name}_net
        puts "input buffer on [$port getName]"
    }
}

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -repair_tns 100 -max_utilization 72

# The hold margin covers the few picoseconds that flat timing at the top
# reads worse than the block alone.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_utilization 72
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect

source flow/names.tcl
check_unique_names
write_db $build/5_cts.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

source flow/reports.tcl
write_reports cts
report_clock_skew -digits 1
