# ===========================================================================
# eco_clock.tcl : incremental routing and extraction of the clock edits
# ===========================================================================
# Sourced by eco_clock.py once the edits are replayed on the release 1.1
# database, with the incremental global route still open.

source flow/eco_route.tcl

set changed {}
set handle [open $build/8_clock_changes.txt]
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "net"} {
        lappend changed [lindex $line 1]
    }
}
close $handle

eco_fill
set routing [eco_route 8_1_clock $changed]
set handle [open $build/8_clock_changes.txt a]
puts $handle "routing $routing"
close $handle

write_db $build/8_1_routed.odb
eco_extract $build/8_1_routed.spef
