# ===========================================================================
# eco_clock_repair.tcl : hold and setup after the clock edits
# ===========================================================================
# The clock edits of release 1.2 move the insertion delay of whole branches,
# so paths between branches gain or lose slack. On the extraction of the
# routed edits, hold is repaired with buffers, which are legalized with
# every other cell locked, and only the nets that they touch are routed
# again. Setup is left to the threshold-voltage swaps of the next step,
# which keep every cell's footprint and place, so that no start cell moves.

set ::clock_tree_built 1
source flow/load.tcl
source flow/eco_route.tcl
load_stage $build/8_1_routed.odb
set block [ord::get_db_block]
dict for {corner name} $corners {
    read_spef -corner $corner $build/8_1_routed.spef
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# ---------------------------------------------------------------------------
# Layout before the repair
# ---------------------------------------------------------------------------
# As in the release 1.0 ECO stage: a threshold-voltage swap keeps the
# layout, so the flavour is left out of a cell's key.

proc layout_key {inst} {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} cell
    return [list $cell {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

array set before_cells {}
foreach inst [$block getInsts] {
    set before_cells([$inst getName]) [layout_key $inst]
}
array set before_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        set before_nets([$net getName]) [net_pins $net]
    }
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# The options are those of the release 1.0 ECO stage: a hold margin of
# 10 ps, and scan_en free for hold so that shift paths are repaired too.

global_route -start_incremental
remove_fillers
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_utilization 75
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before_cells($name)] && $before_cells($name) eq [layout_key $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Changed nets
# ---------------------------------------------------------------------------

set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before_cells($name)]} {
        if {![string match FILLER* [[$inst getMaster] getName]]} { incr added }
    } elseif {$before_cells($name) ne [layout_key $inst]} {
        incr resized
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set moved [expr {![info exists before_nets($name)] || $before_nets($name) ne [net_pins $net]}]
    if {!$moved} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [$inst getName]
            if {![info exists before_cells($cell)] || $before_cells($cell) ne [layout_key $inst]} {
                set moved 1
                break
            }
        }
    }
    if {$moved} { lappend changed $name }
}
puts "repair: $added cells added, $resized resized or moved, [llength $changed] nets changed"

eco_fill
set routing [eco_route 8_2_repair $changed]
set handle [open $build/8_2_repair.txt w]
puts $handle "added $added"
puts $handle "resized $resized"
puts $handle "nets [llength $changed]"
puts $handle "routing $routing"
close $handle

write_db $build/8_2_routed.odb
eco_extract $build/8_2_routed.spef
dict for {corner name} $corners {
    read_spef -corner $corner $build/8_2_routed.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
