# ===========================================================================
# eco_clock.tcl : incremental routing and extraction of the clock ECO
# ===========================================================================

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

set fill_cells {}
foreach flavour $flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Guides
# ---------------------------------------------------------------------------

global_route -end_incremental

# Only the changed nets lose their wires. Every other net keeps its wires
# and its guides, and the router leaves it as it is unless a new wire
# conflicts with it.
set block [ord::get_db_block]
set changed {}
set handle [open $build/8_clock_changes.txt]
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "net"} {
        lappend changed [lindex $line 1]
    }
}
close $handle

proc clear_wires {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name is not in the block"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
clear_wires $changed
puts "nets routed again: [llength $changed]"

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
# The router can stop with DRT-1231 on a pin without access point on a net
# that was not touched. That net loses its wires too and the route runs
# again, once. Should that fail as well, the block is routed again on the
# kept guides, as the release 1.1 ECO does, and the reason is printed.

proc route {} {
    global build
    detailed_route \
        -output_drc $build/reports/8_clock_drc.rpt \
        -drc_report_iter_step 10 \
        -verbose 1
}

set routing "incremental"
if {[catch route message]} {
    puts "detailed route stopped: $message"
    set blocked [regexp -all -inline {No access point for (\S+)/(\S+)} $message]
    set nets {}
    foreach {match inst pin} $blocked {
        set term [[$block findInst $inst] findITerm $pin]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            lappend nets [[$term getNet] getName]
        }
    }
    if {[llength $nets]} {
        puts "nets without access point lose their wires: [lsort -unique $nets]"
        clear_wires [lsort -unique $nets]
        set routing "incremental, second try"
    } else {
        set routing "whole block on the kept guides, after: $message"
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "routing: $routing"
    route
}

set handle [open $build/8_clock_changes.txt a]
puts $handle "routing $routing"
close $handle

check_antennas
write_db $build/8_1_routed.odb

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_1_routed.spef
