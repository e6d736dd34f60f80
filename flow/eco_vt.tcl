# ===========================================================================
# eco_vt.tcl : threshold-voltage fixes chosen on the routed wires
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
# router's callbacks unless an incremental route is open, and that route
# removes the wire of every net on a swapped cell (177 nets on run 9). The
# swaps are therefore only chosen here and written to a list, which
# eco_apply.tcl applies to the routed database in a session of its own.

global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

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

set handle [open $build/6_4_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [dict get $before $name] ne $master} {
        puts $handle [list $name $master]
        incr count
    }
}
close $handle
puts "threshold-voltage swaps: $count"

