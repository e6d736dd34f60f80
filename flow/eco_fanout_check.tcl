# ===========================================================================
# eco_fanout_check.tcl : timing of the ECO at SS, TT and FF
# ===========================================================================

source flow/config.tcl
set_thread_count $threads

set stage_odb  $::env(STAGE_ODB)
set stage_spef $::env(STAGE_SPEF)
set mode       $::env(STAGE_MODE)
set report     $::env(STAGE_REPORT)
set check_corners {SS TT FF}
set clock_limit   60

# ---------------------------------------------------------------------------
# Libraries, scenes and constraints
# ---------------------------------------------------------------------------
# TT is not a flow corner, so every corner gets a scene of its own. One
# mode is read a session, because with two modes loaded only the one read
# last had timed paths. The sequential libraries are the copies whose
# clock gates pass a rising edge with scan_en at 1.

source $platform/liberty_suppressions.tcl
source flow/icg_liberty.tcl
foreach corner $check_corners {
    set files($corner) [write_gate_libraries $corner $build/fanout_lib/$mode]
    foreach file $files($corner) {
        read_liberty $file
    }
}
read_db $stage_odb

set_mode $mode
foreach corner $check_corners {
    define_scene ${mode}_$corner -mode $mode -liberty $files($corner)
}

set ::clock_tree_built 1
read_spef $stage_spef
tee -quiet -variable messages [list read_sdc -mode $mode constraints/$mode.sdc]
if {[regexp -line {^.*STA-\d+.*not found.*$} $messages unmatched]} {
    error "constraints/$mode.sdc: $unmatched"
}

tee -quiet -variable messages {check_setup -unconstrained_endpoints}
set unconstrained 0
if {[string trim $messages] ne ""
        && ![regexp {There are (\d+) unconstrained endpoints} $messages -> unconstrained]} {
    error "check_setup report not understood: $messages"
}

# ---------------------------------------------------------------------------
# Slack, slew and capacitance by scene
# ---------------------------------------------------------------------------

set failures {}
set lines [list "unconstrained endpoints $unconstrained"]
if {$unconstrained} { lappend failures "$unconstrained unconstrained endpoints" }
foreach corner $check_corners {
    set scene [sta::find_scene ${mode}_$corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold  [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    lappend lines [format "%-6s %-3s setup %8.1f ps  hold %8.1f ps" $mode $corner $setup $hold]
    if {abs($setup) > 1e6 || abs($hold) > 1e6} {
        lappend failures "no timed path in $mode at $corner"
    }
    if {$setup < 0} { lappend failures "setup $mode $corner" }
    if {$hold < 0}  { lappend failures "hold $mode $corner" }
}

set slew_violations [sta::max_slew_violation_count]
set cap_violations  [sta::max_capacitance_violation_count]
lappend lines "slew violations $slew_violations, capacitance violations $cap_violations"
if {$slew_violations} { lappend failures "$slew_violations slew" }
if {$cap_violations}  { lappend failures "$cap_violations capacitance" }

# ---------------------------------------------------------------------------
# Clock edges at the flip-flops
# ---------------------------------------------------------------------------
# The flip-flop clock pins are held to the clock slew limit at TT. The
# leaves of the new copies are listed at every corner.

proc pin_slew {pin scene} {
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 3])}]
        }
    }
    return $worst
}

set block [ord::get_db_block]
set copy_leaves {}
foreach inst [$block getInsts] {
    if {[string match {u_history/g_half*_copy$*} [$inst getName]]} {
        lappend copy_leaves [[$inst findITerm CLK] getNet]
    }
}
# The release 1.0 database is read for the figures before the ECO
if {![llength $copy_leaves] && ![info exists ::env(STAGE_BEFORE)]} {
    error "$stage_odb holds no flag copy"
}

foreach corner $check_corners {
    set scene [sta::find_scene ${mode}_$corner]
    set worst {0.0 -}
    foreach pin [all_registers -clock_pins] {
        if {![string match {*SDF*} [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set value [pin_slew $pin $scene]
        if {$value > [lindex $worst 0]} {
            set worst [list $value [get_full_name $pin]]
        }
    }
    lappend lines [format "clock edge %-3s %6.1f ps at %s" $corner {*}$worst]
    if {$corner eq "TT" && [lindex $worst 0] > $clock_limit} {
        lappend failures "clock edge [lindex $worst 0] ps at TT"
    }
    foreach net [lsort -unique $copy_leaves] {
        set leaf 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set name [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set leaf [expr {max($leaf, [pin_slew [get_pins $name] $scene])}]
        }
        lappend lines [format "  copy leaf %-3s %6.1f ps on %s" $corner $leaf [$net getName]]
    }
}

# ---------------------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------------------

set handle [open $report w]
puts $handle "database    $stage_odb"
puts $handle "parasitics  $stage_spef"
puts $handle [join $lines \n]
close $handle
report_checks -path_delay max -scenes ${mode}_SS -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -scenes ${mode}_FF -group_path_count 5 -digits 1 >> $report
puts [join $lines \n]

if {[llength $failures]} {
    error "ECO result fails: [join $failures {, }]"
}
puts "ECO result: no violation at SS, TT and FF in mode $mode"
