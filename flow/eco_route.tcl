# ===========================================================================
# eco_route.tcl : fill, incremental routing and extraction of an ECO
# ===========================================================================
# Shared by the steps of the clock ECO of release 1.2. The caller has
# opened an incremental global route before its edits; these procedures
# close it, give the changed nets new wires and extract the result.

# Fill and supplies for every free site
proc eco_fill {} {
    global flavours
    set fill_cells {}
    foreach flavour $flavours {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_cells ${cell}_ASAP7_75t_$flavour
        }
    }
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
}

proc eco_clear_wires {names} {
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

# Only the changed nets lose their wires. Every other net keeps its wires
# and its guides, and the router leaves it as it is unless a new wire
# conflicts with it. The router can stop with DRT-1231 on a pin without
# access point on a net that was not touched; it prints the pin in its
# log, not in the error, so the route's messages are kept in a file and
# read for it. That net loses its wires too and the route runs again,
# once. Should that fail as well, or name no pin, the block is routed
# again on the kept guides, as the release 1.1 ECO does, and the reason is
# returned with the way the block was routed.

proc eco_blocked_nets {messages} {
    set block [ord::get_db_block]
    set nets {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $messages] {
        set slash [string last / $pin]
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set term_name [string range $pin [expr {$slash + 1}] end]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "DRT-1231 names $pin, which is not in the block"
        }
        set term [$inst findITerm $term_name]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            lappend nets [[$term getNet] getName]
        }
    }
    return [lsort -unique $nets]
}

proc eco_route {stage changed} {
    global build
    set block [ord::get_db_block]
    global_route -end_incremental
    eco_clear_wires $changed
    puts "nets routed again: [llength $changed]"

    set command [list detailed_route \
        -output_drc $build/reports/${stage}_drc.rpt \
        -drc_report_iter_step 10 \
        -verbose 1]
    set messages $build/reports/${stage}_route.log
    set routing "incremental"
    if {[catch {tee -file $messages $command} message]} {
        puts "detailed route stopped: $message"
        set handle [open $messages]
        set nets [eco_blocked_nets [read $handle]]
        close $handle
        set failed 1
        if {[llength $nets]} {
            puts "nets without access point lose their wires: $nets"
            eco_clear_wires $nets
            set routing "incremental, second try after $message on [join $nets {, }]"
            puts "routing: $routing"
            set failed [catch {tee -file $messages $command} message]
        }
        if {$failed} {
            set routing "whole block on the kept guides, after: $routing: $message"
            puts "routing: $routing"
            foreach net [$block getNets] {
                if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            tee -file $messages $command
        }
    }

    # A route that ends with violations fails the stage. Run 14's route of
    # the whole block stopped with 1,778 of them, which no pass reduced.
    set handle [open $messages]
    set counts [regexp -all -inline {Number of violations = (\d+)} [read $handle]]
    close $handle
    if {![llength $counts]} {
        error "$messages gives no violation count"
    }
    set left [lindex $counts end]
    if {$left > 0} {
        error "detailed route ($routing) ended with $left violations"
    }
    check_antennas
    return $routing
}

proc eco_extract {spef} {
    global platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
