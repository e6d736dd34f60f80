# ===========================================================================
# reports.tcl : timing, area and cell reports of a stage
# ===========================================================================

proc write_reports {stage} {
    global build
    set folder $build/reports
    file mkdir $folder
    estimate_parasitics -placement

    report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $folder/${stage}_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $folder/${stage}_hold.rpt

    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }

    set handle [open $folder/${stage}_summary.rpt w]
    puts $handle "stage             $stage"
    puts $handle "setup wns (ps)    [format %.1f [sta::worst_slack -corner slow -max]]"
    puts $handle "setup tns (ps)    [format %.1f [sta::total_negative_slack -corner slow -max]]"
    puts $handle "hold wns (ps)     [format %.1f [sta::worst_slack -corner fast -min]]"
    puts $handle "logic cells       $cells"
    puts $handle "slvt share (%)    [format %.1f [expr {100.0 * $slvt / $cells}]]"
    tee -quiet -variable area report_design_area
    puts $handle [string trim $area]
    close $handle
}
