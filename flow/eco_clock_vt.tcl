# ===========================================================================
# eco_clock_vt.tcl : threshold-voltage swaps on the clock ECO
# ===========================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_stage $build/8_2_routed.odb

set block [ord::get_db_block]
set step  $::env(ECO_VT_STEP)

# ---------------------------------------------------------------------------
# Choice
# ---------------------------------------------------------------------------
# Paths that the new clock latencies left under 3 ps of setup slack get
# threshold-voltage swaps, which keep every wire. A hold miss stops the
# stage, since its buffers would need another route. As in the release's
# ECO stage, the swaps are chosen with an incremental global route open,
# which the resizer needs, and applied in a session without the router.

if {$step eq "choose"} {
    dict for {corner name} $corners {
        read_spef -corner $corner $build/8_2_routed.spef
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set hold [sta::worst_slack_cmd min]
    if {$hold < 0} {
        report_checks -path_delay min -group_path_count 10 -digits 1
        error [format "hold misses after the clock ECO, worst %.1f ps" [expr {$hold * 1e12}]]
    }

    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_timing -setup -sequence vt_swap -setup_margin 3 -repair_tns 100
    report_worst_slack -max -digits 1

    set handle [open $build/8_3_swaps.txt w]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $before $name] && [dict get $before $name] ne $master} {
            puts $handle [list $name $master]
        }
    }
    close $handle
    exit
}

# ---------------------------------------------------------------------------
# Application
# ---------------------------------------------------------------------------

set handle [open $build/8_3_swaps.txt]
set swaps [split [string trim [read $handle]] \n]
close $handle

foreach swap $swaps {
    lassign $swap name master
    set inst [$block findInst $name]
    set cell [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL"} {
        error "swap $swap names no cell of the block or library"
    }
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} old
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} new
    if {$old ne $new} {
        error "swap $swap changes [[$inst getMaster] getName] beyond its threshold voltage"
    }
    $inst swapMaster $cell
}
puts "threshold-voltage swaps applied: [llength $swaps]"

set open_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open_nets
    }
}
if {$open_nets} {
    error "$open_nets nets lost their wires"
}

# A swap keeps the layout, so the extraction of the routed wires stands
global_connect
write_db  $build/8_clock.odb
write_def $build/8_clock.def
file copy -force $build/8_2_routed.spef $build/8_clock.spef
