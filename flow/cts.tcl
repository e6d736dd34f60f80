# ===========================================================================
# cts.tcl : clock tree, post-tree repair and legalization
# ===========================================================================

source flow/load.tcl
load_stage $build/4_place.odb

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The tree builder would put the five SRAMs on a macro tree of their own,
# clocked well ahead of the registers around them. Their clock pins are
# taken off the tree here and joined to a register leaf afterwards, the
# nearest register of the net that clocked them before.

proc distance {first second} {
    set x [expr {([$first xMin] + [$first xMax]) / 2 - ([$second xMin] + [$second xMax]) / 2}]
    set y [expr {([$first yMin] + [$first yMax]) / 2 - ([$second yMin] + [$second yMax]) / 2}]
    expr {abs($x) + abs($y)}
}

set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]

    set nearest ""
    foreach sink [$net getITerms] {
        set cell [$sink getInst]
        if {![string match SDF* [[$cell getMaster] getName]]} continue
        set gap [distance [$pin getBBox] [$sink getBBox]]
        if {$nearest eq "" || $gap < $best} {
            set nearest [$cell getName]
            set best $gap
        }
    }
    if {$nearest eq ""} {
        error "[$inst getName] shares its clock with no register"
    }

    puts "[$inst getName]: clock [$net getName], joins the leaf of $nearest"
    lappend sram_clocks [$inst getName] $nearest
    $pin disconnect
}

# ---------------------------------------------------------------------------
# Clock gate clones
# ---------------------------------------------------------------------------
# A gate in front of a deep branch is clocked early by the depth of that
# branch, which its enable path loses: the tracker gate has over 2,000
# registers behind it. Each gate with more registers than a cluster, or
# with registers spread wider than one, is therefore cloned, one clone for
# each cluster, so that every gate sits among its own registers.

set cluster_size 32
set cluster_span 30000
set gate_master  [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]

# Halves at the median while a group has too many registers, and at the
# widest gap while it spans too far. Clusters made by count alone put three
# registers 80 um from the rest of a clone's group on run 7, and their
# clock edge then broke the slew limit.
proc split_sinks {sinks size span} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $size && max($width, $height) <= $span} {
        return [list $sinks]
    }

    set axis [expr {$width >= $height ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    if {[llength $sinks] > $size} {
        set cut [expr {[llength $sinks] / 2}]
    } else {
        set cut 1
        set widest 0
        for {set index 1} {$index < [llength $sinks]} {incr index} {
            set gap [expr {[lindex $sinks $index $axis] - [lindex $sinks [expr {$index - 1}] $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $index
            }
        }
    }
    concat [split_sinks [lrange $sinks 0 [expr {$cut - 1}]] $size $span] \
           [split_sinks [lrange $sinks $cut end] $size $span]
}

foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master} continue
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach sink [$gated getITerms] {
        if {[$sink getInst] ne $gate && [$sink getIoType] eq "INPUT"} {
            lappend sinks [concat [[$sink getInst] getLocation] [list $sink]]
        }
    }
    if {[llength $sinks] == 0} continue
    set clusters [split_sinks $sinks $cluster_size $cluster_span]
    if {[llength $clusters] < 2} continue

    set group 0
    foreach members $clusters {
        # The first cluster stays on the gate itself
        if {$group == 0} {
            set clone $gate
            set net $gated
        } else {
            set clone [odb::dbInst_create $block $gate_master [$gate getName]_clone$group]
            set net [odb::dbNet_create $block [$gated getName]_clone$group]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$clone findITerm GCLK] connect $net
        }

        set x 0
        set y 0
        foreach member $members {
            lassign $member sink_x sink_y sink
            if {$net ne $gated} {
                $sink disconnect
                $sink connect $net
            }
            incr x $sink_x
            incr y $sink_y
        }
        $clone setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $clone setPlacementStatus PLACED
        incr group
    }
    puts "[$gate getName]: [llength $sinks] sinks, $group gates"
}

detailed_placement

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
# The clock pin is at the middle of the south edge. The builder starts its
# tree at the centre of the sinks, so on the 5:1 strip its top levels form a
# trunk along mid-height that splits towards both ends. The gates and their
# clones are sinks of that tree, and the builder balances the registers
# behind them against the free ones with delay buffers.

set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets

# Each SRAM gets a buffer of its own beside the leaf buffer of its register,
# on the same branch. Its 25 fF clock pin on the leaf itself slowed the edge
# at the leaf's registers beyond the clock slew limit (run 6).
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach {sram register} $sram_clocks {
    set leaf [[[$block findInst $register] findITerm CLK] getNet]
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set branch [[$leaf_buffer findITerm A] getNet]

    set name [string map {/ _ \\ {}} $sram]
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    [[$block findInst $sram] findITerm clk] connect $net
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
    puts "$sram: clock [$net getName] from [$branch getName], beside [$leaf_buffer getName]"
}

# Trunk buffers, for the record
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_[0-2]_} [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts [format "%-28s %-20s x %7.2f  y %6.2f" [$inst getName] \
            [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
}

detailed_placement

# ---------------------------------------------------------------------------
# Constraints with the built tree
# ---------------------------------------------------------------------------
# Read again once the tree exists, so the clock is propagated and the port
# delays count from the real mean arrival at the registers.

set ::clock_tree_built 1
read_constraints constraints/func.sdc

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------------
# Clock edges
# ---------------------------------------------------------------------------
# 55 ps at SS leaves the routed edge under the 60 ps limit at TT.

source flow/clock_slew.tcl
repair_clock_slew 55
estimate_parasitics -placement
repair_clock_slew 55
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# scan_en is constant in func, so placement left its net unbuffered, and
# the hops between neighbours of a chain are timed only in shift. Both are
# repaired here with scan_en free. Setup is still repaired with scan_en at
# 0, because its 889 ps would wrongly bind the enable's buffer tree, which
# has the 10 ns shift period.

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -repair_tns 100 -max_utilization 72

# The hold margin covers the few picoseconds that flat timing at the top
# reads worse than the block alone.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_utilization 72
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect

write_db $build/5_cts.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

source flow/reports.tcl
write_reports cts
report_clock_skew -digits 1
