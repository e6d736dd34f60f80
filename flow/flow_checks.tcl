# ===========================================================================
# flow_checks.tcl : stop on unconstrained paths, bad SRAMs, open supplies
# ===========================================================================
# Reading the constraints already stops on an object that matches nothing.

source flow/load.tcl
load_stage $::env(STAGE_ODB)

set failures {}

proc overlap {first second} {
    expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
          [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}
}

# ---------------------------------------------------------------------------
# Unconstrained endpoints
# ---------------------------------------------------------------------------

tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock}
if {[regexp {\S} $messages]} {
    lappend failures "timing checks:\n$messages"
}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# Every SRAM is fixed inside the core, on the site grid, and clear of the
# others and of every row.

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth]} {
        lappend failures "$name is off the site grid"
    }
    foreach other $macros {
        if {$other ne $inst && [overlap $box [$other getBBox]]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        if {[overlap $box [$row getBBox]]} {
            lappend failures "$name overlaps row [$row getName]"
            break
        }
    }
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
# Before legalization the cells sit off their rails, so the grid itself is
# checked there and every cell's supply pins by their connections.
set legal [expr {![catch {check_placement} message]}]
foreach net {VDD VSS} {
    set mode [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$mode} message]} {
        lappend failures "$net: $message"
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $failures]} {
    puts "FLOW CHECK FAIL"
    foreach failure [lrange $failures 0 49] {
        puts "  $failure"
    }
    exit 1
}
puts "FLOW CHECK PASS"
