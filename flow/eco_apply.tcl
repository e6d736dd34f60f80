# ===========================================================================
# eco_apply.tcl : chosen swaps on the routed database, and judgement
# ===========================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_stage $build/6_3_eco.odb
source flow/clock_slew.tcl

set block  [ord::get_db_block]
set folder $build/reports

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------
# No router runs in this session, so every wire stays in place. A swap
# that would change a cell's function or size stops the stage.

set handle [open $build/6_4_swaps.txt]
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

write_db $build/6_4_eco_vt.odb

dict for {corner name} $corners {
    read_spef -corner $corner $build/6_3_eco.spef
}

# ---------------------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------------------
# Any setup, hold, slew or capacitance violation fails the stage, after the
# database is written for inspection, and so does a clock edge at the
# registers over 68 ps at SS, which is the 60 ps limit at TT scaled by the
# ratio of the two on run 7 (76.2 ps at TT for 87 ps at SS).

report_checks -path_delay max -group_path_count 10 -digits 1 > $folder/6_4_eco_vt_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $folder/6_4_eco_vt_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $folder/6_4_eco_vt_electrical.rpt

set failures {}
foreach corner [dict keys $corners] {
    set setup [worst_slack -max -corner $corner]
    set hold  [worst_slack -min -corner $corner]
    puts [format "%-5s setup %7.1f ps  hold %7.1f ps" $corner $setup $hold]
    if {$setup < 0} { lappend failures "setup at $corner" }
    if {$hold < 0}  { lappend failures "hold at $corner" }
}

set slew_violations [sta::max_slew_violation_count]
set cap_violations  [sta::max_capacitance_violation_count]
puts "slew violations: $slew_violations, capacitance violations: $cap_violations"
if {$slew_violations} { lappend failures "$slew_violations slew" }
if {$cap_violations}  { lappend failures "$cap_violations capacitance" }

set slow_edges 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [is_leaf_net $net] && [clock_sink_slew $net] > 68} {
        puts [format "clock edge %.1f ps on %s" [clock_sink_slew $net] [$net getName]]
        incr slow_edges
    }
}
if {$slow_edges} { lappend failures "$slow_edges slow clock nets" }

if {[llength $failures]} {
    error "ECO result fails: [join $failures {, }]"
}
puts "ECO result: no violation"
