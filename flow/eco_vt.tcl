# ===========================================================================
# eco_vt.tcl : threshold-voltage fixes on the routed wires
# ===========================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_stage $build/6_3_eco.odb
source flow/clock_slew.tcl

set block  [ord::get_db_block]
set folder $build/reports
dict for {corner name} $corners {
    read_spef -corner $corner $build/6_3_eco.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------
# A cell of another threshold voltage has the same layout, so every fix
# here keeps the routed wires and their extraction. Routing the block again
# in the ECO stage moved setup by up to 15 ps on run 9, which a second
# route would only shuffle. The resizer's swaps crash in the global
# router's callbacks unless an incremental route is open. It is never
# closed, because closing it removes the wires of every swapped net.

global_route -start_incremental

proc faster_flavour {inst} {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
        return 0
    }
    set cell [[ord::get_db] findMaster $faster]
    if {$cell eq "NULL"} {
        return 0
    }
    $inst swapMaster $cell
    return 1
}

proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[string match *VIOLATED* $line]} {
            lappend pins [lindex $line 0]
        }
    }
    return $pins
}

# Slew: the driver of each pin over its limit takes the SLVT cell
for {set round 1} {$round <= 3} {incr round} {
    set swapped 0
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        if {[get_property $pin direction] ne "output"} {
            set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {$pin eq ""} continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[faster_flavour $inst]} {
            puts "slew at $name: [$inst getName] now [[$inst getMaster] getName]"
            incr swapped
        }
    }
    puts "slew round $round: $swapped drivers swapped"
    if {$swapped == 0} break
}

# Setup: threshold-voltage swaps only, with a small margin over the spread
# between this extraction and the sign-off's
repair_timing -setup -sequence vt_swap -setup_margin 3 -repair_tns 100
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $build/6_4_eco_vt.odb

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
