# ===========================================================================
# clock_slews.tcl : clock-tree slews by corner and mode
# ===========================================================================

source flow/config.tcl
set_thread_count 1

set stage_odb  [expr {[info exists ::env(STAGE_ODB)] ? $::env(STAGE_ODB) : "$build/6_final.odb"}]
set stage_spef [expr {[info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : ""}]
set reports    [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$build/reports"}]
set limit      [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : ""}]
set count_at   [expr {$limit eq "" ? 60 : $limit}]
set slew_corners {SS TT FF}
set modes        {func shift}

proc fail {message} {
    puts stderr "clock_slews: $message"
    exit 1
}

foreach file [concat $stage_odb $stage_spef] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
if {$limit ne "" && ![string is double -strict $limit]} {
    fail "CLOCK_SLEW_LIMIT is not a number: $limit"
}

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# TT is not a flow corner, so each corner's files are read here and bound to
# its own scenes. The SRAM views are typical only and serve every corner.

source $platform/liberty_suppressions.tcl

foreach corner $slew_corners {
    set files($corner) [liberty_files $corner]
    foreach file $files($corner) {
        if {[catch {read_liberty $file} message]} {
            fail "corner $corner: $message"
        }
    }
}

read_db $stage_odb

foreach mode $modes {
    set_mode $mode
    foreach corner $slew_corners {
        if {[catch {define_scene ${mode}_$corner -mode $mode -liberty $files($corner)} message]} {
            fail "scene ${mode}_$corner: $message"
        }
    }
}

# ---------------------------------------------------------------------------
# Constraints by mode
# ---------------------------------------------------------------------------
# A constraint that matches nothing fails the report, as in the flow.

set ::clock_tree_built 1
foreach mode $modes {
    set file constraints/$mode.sdc
    if {[catch {tee -quiet -variable messages [list read_sdc -mode $mode $file]} message]} {
        fail "mode $mode: $message"
    }
    set unmatched [regexp -all -inline -line {^.*STA-\d+.*not found.*$} $messages]
    if {[llength $unmatched]} {
        fail "mode $mode: $file names objects that do not exist:\n[join $unmatched \n]"
    }
    set_mode $mode
    if {[llength [all_clocks]] == 0} {
        fail "mode $mode: $file defines no clock"
    }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

if {$stage_spef ne ""} {
    if {[catch {read_spef $stage_spef} message]} {
        fail "$stage_spef: $message"
    }
    set parasitics "extracted, [file tail $stage_spef]"
} else {
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate, clock wires on M5"
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The tree is traced from the clock port through every buffer, inverter and
# gate to the register and SRAM clock pins.

set block [ord::get_db_block]
set port  [$block findBTerm clk]
if {$port eq "NULL"} {
    fail "no clk port in $stage_odb"
}

set sinks    {}
set branches {}
set others   {}
set visited  [dict create]
set pending  [list [$port getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1

    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name   [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]]
        set pin    [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            fail "clock pin $name not found in timing"
        }
        set entry  [list $pin $name [$net getName]]
        if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF)} $master]} {
            lappend sinks $entry
            continue
        }
        if {[regexp {^(BUF|INV|ICG|CKINV|HB)} $master]} {
            lappend branches $entry
        } else {
            lappend others $entry
        }
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# Every register clock pin that timing knows must be on the traced tree
set registers [llength [all_registers -clock_pins]]
if {$registers != [llength $sinks]} {
    fail "traced [llength $sinks] register and SRAM clock pins, timing has $registers"
}
if {[llength $others]} {
    puts "clock tree passes through [llength $others] pins of other cells, e.g. [lindex $others 0 0]"
}

# ---------------------------------------------------------------------------
# Slews
# ---------------------------------------------------------------------------

# Slowest edge at a pin in one scene (ps)
proc pin_slew {pin scene} {
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set value [$vertex slew_scenes_string $edge [list $scene] max 0 3]
            set worst [expr {max($worst, $value)}]
        }
    }
    return $worst
}

set rows {}
foreach mode $modes {
    foreach corner $slew_corners {
        set scene [sta::find_scene ${mode}_$corner]
        set sink_slews {}
        set over 0
        foreach sink $sinks {
            lassign $sink pin name net
            set value [pin_slew $pin $scene]
            lappend sink_slews [list $value $name $net]
            if {$value > $count_at} {
                incr over
            }
        }
        set sink_slews [lsort -real -decreasing -index 0 $sink_slews]
        set branch_worst {0.0 - -}
        foreach branch [concat $branches $others] {
            lassign $branch pin name net
            set value [pin_slew $pin $scene]
            if {$value > [lindex $branch_worst 0]} {
                set branch_worst [list $value $name $net]
            }
        }
        dict set worst $mode $corner [lindex $sink_slews 0 0]
        dict set counts $mode $corner $over
        lappend rows [list $mode $corner [lindex $sink_slews 0] $branch_worst $over [lrange $sink_slews 0 9]]
    }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

file mkdir $reports
set report [file join $reports clock_slews.rpt]
set handle [open $report w]
puts $handle "database          $stage_odb"
puts $handle "parasitics        $parasitics"
puts $handle "register pins     [llength $sinks] (registers and SRAMs)"
puts $handle "tree pins         [llength $branches] buffer and gate inputs, [llength $others] other"
puts $handle "limit             $count_at ps at the register pins"
puts $handle ""
puts $handle [format "%-6s %-6s %10s %10s %6s" mode corner "sinks ps" "tree ps" over]
foreach row $rows {
    lassign $row mode corner sink branch over
    puts $handle [format "%-6s %-6s %10.1f %10.1f %6d" $mode $corner [lindex $sink 0] [lindex $branch 0] $over]
}

foreach row $rows {
    lassign $row mode corner sink branch over top
    puts $handle ""
    puts $handle "$mode $corner"
    lassign $branch value name net
    puts $handle [format "  slowest tree pin %.1f ps at %s (net %s)" $value $name [string map {\\ {}} $net]]
    puts $handle [format "  %7s  %-72s %-28s %s" ps "clock pin" net driver]
    foreach entry $top {
        lassign $entry value name net
        set driver [[$block findNet $net] getFirstOutput]
        set source [expr {$driver eq "NULL" ? "port clk" : "[string map {\\ {}} [[$driver getInst] getName]] [[[$driver getInst] getMaster] getName]"}]
        puts $handle [format "  %7.1f  %-72s %-28s %s" $value $name [string map {\\ {}} $net] $source]
    }
}
close $handle

puts [format "%-6s %-6s %10s %10s %6s" mode corner "sinks ps" "tree ps" over]
foreach row $rows {
    lassign $row mode corner sink branch over
    puts [format "%-6s %-6s %10.1f %10.1f %6d" $mode $corner [lindex $sink 0] [lindex $branch 0] $over]
}
puts "report in $report"

# ---------------------------------------------------------------------------
# Limit at TT
# ---------------------------------------------------------------------------

if {$limit ne ""} {
    set failed 0
    foreach mode $modes {
        set value [dict get $worst $mode TT]
        set over  [dict get $counts $mode TT]
        if {$over > 0} {
            puts [format "clock slew %s TT: %.1f ps against %s ps on %d of %d pins, FAIL" \
                $mode $value $limit $over [llength $sinks]]
            set failed 1
        } else {
            puts [format "clock slew %s TT: %.1f ps against %s ps, pass" $mode $value $limit]
        }
    }
    if {$failed} {
        exit 1
    }
}
