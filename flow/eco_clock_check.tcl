# ===========================================================================
# eco_clock_check.tcl : timing and clock figures at SS, TT and FF
# ===========================================================================

source flow/config.tcl
set_thread_count $threads

set stage_odb  $::env(STAGE_ODB)
set stage_spef $::env(STAGE_SPEF)
set mode       $::env(STAGE_MODE)
set report     $::env(STAGE_REPORT)
set judged     [expr {![info exists ::env(STAGE_BEFORE)]}]
set check_corners {SS TT FF}

# ---------------------------------------------------------------------------
# Libraries, scenes and constraints
# ---------------------------------------------------------------------------
# One mode a session, with the sequential copies whose clock gates pass a
# rising edge with scan_en at 1. The clock-path limit of release 1.2 is
# read with the mode's constraints, so a slow pin anywhere in the tree
# counts as a slew violation.

source $platform/liberty_suppressions.tcl
source flow/icg_liberty.tcl
foreach corner $check_corners {
    set files($corner) [write_gate_libraries $corner [file dirname $report]/clock_lib_$mode]
    foreach file $files($corner) {
        read_liberty $file
    }
}
read_db $stage_odb

set_mode $mode
foreach corner $check_corners {
    define_scene ${mode}_$corner -mode $mode -liberty $files($corner)
}

# Each scene reads the SPEF for itself. One read shared by the scenes keeps
# the pin capacitances of the first, which left the TT and FF slews low.
set ::clock_tree_built 1
foreach corner $check_corners {
    read_spef -corner ${mode}_$corner $stage_spef
}
foreach sdc [list constraints/$mode.sdc constraints/clock_tree.sdc] {
    tee -quiet -variable messages [list read_sdc -mode $mode $sdc]
    if {[regexp -line {^.*STA-\d+.*not found.*$} $messages unmatched]} {
        error "$sdc: $unmatched"
    }
}

tee -quiet -variable messages {check_setup -unconstrained_endpoints}
set unconstrained 0
if {[string trim $messages] ne ""
        && ![regexp {There are (\d+) unconstrained endpoints} $messages -> unconstrained]} {
    error "check_setup report not understood: $messages"
}

# ---------------------------------------------------------------------------
# Slack, slew and capacitance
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
# Insertion delay and skew
# ---------------------------------------------------------------------------
# Latencies are those that the port budgets count from, midway between
# early and late at each register clock pin. The port registers are the
# first and last registers of the paths from and to the data ports.

lassign [::clock_arrival::measure clk] name latencies means
if {![dict size $latencies]} {
    error "no register latency in mode $mode"
}

set data_inputs [get_ports [lsearch -all -inline -not -regexp \
    [lmap port [all_inputs] {get_full_name $port}] {^(clk|scan_.*)$}]]
set data_outputs [get_ports [lsearch -all -inline -not -regexp \
    [lmap port [all_outputs] {get_full_name $port}] {^scan_.*$}]]
set port_registers {}
foreach end [find_timing_paths -from $data_inputs -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_registers [get_full_name [[$end pin] instance]]/CLK
}
foreach end [find_timing_paths -to $data_outputs -path_delay max \
        -group_path_count 100000 -endpoint_path_count 16 -unique_paths_to_endpoint] {
    lappend port_registers [get_full_name [lindex [[$end path] pins] 0]]
}
set port_registers [lsort -unique $port_registers]

dict for {corner mean} $means {
    set early 1.0
    set late -1.0
    set port_worst 0.0
    set port_count 0
    dict for {pin corners} $latencies {
        set time [dict get $corners $corner]
        set early [expr {min($early, $time)}]
        set late  [expr {max($late, $time)}]
        if {[get_full_name $pin] in $port_registers} {
            incr port_count
            if {abs($time - $mean) > abs($port_worst)} {
                set port_worst [expr {$time - $mean}]
            }
        }
    }
    lappend lines [format "%-6s %-10s insertion %6.1f ps  registers %6.1f to %6.1f ps  skew %5.1f ps  port registers %d within %+5.1f ps" \
        $mode $corner [expr {$mean * 1e12}] [expr {$early * 1e12}] [expr {$late * 1e12}] \
        [expr {($late - $early) * 1e12}] $port_count [expr {$port_worst * 1e12}]]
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
report_check_types -max_slew -violators >> $report
puts [join $lines \n]

if {[llength $failures] && $judged} {
    error "ECO result fails: [join $failures {, }]"
}
if {[llength $failures]} {
    puts "start database, not judged: [join $failures {, }]"
} else {
    puts "ECO result: no violation at SS, TT and FF in mode $mode"
}
