# ===========================================================================
# clock_slew.tcl : clock edges at the sinks within a limit
# ===========================================================================

# Slowest edge at the sinks of a clock net, over every loaded corner (ps)
proc clock_sink_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set name [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Beyond BUFx12 a stronger driver barely lengthens the wire it can drive,
# so a slow net with a BUFx12 or stronger driver is split instead. Its
# loads are divided at the widest gap along the strip, and the group
# farther from the driver gets a copy of the driver at its centre, fed
# from the driver's own input, so that both groups keep the same number of
# stages.
proc split_clock_net {net inst} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
    }
    if {[llength $loads] < 2} {
        return 0
    }

    set loads [lsort -integer -index 0 $loads]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $loads]} {incr index} {
        set gap [expr {[lindex $loads $index 0] - [lindex $loads [expr {$index - 1}] 0]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }

    lassign [$inst getLocation] driver_x driver_y
    set far_distance -1
    foreach group [list [lrange $loads 0 [expr {$cut - 1}]] [lrange $loads $cut end]] {
        set x 0
        set y 0
        foreach load $group {
            incr x [lindex $load 0]
            incr y [lindex $load 1]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $far_distance} {
            set far_distance $distance
            set far $group
            set far_x $x
            set far_y $y
        }
    }

    set base [string map {/ _ \\ {} [ _ ] _} [$inst getName]]_split
    set name $base
    for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} {
        set name $base$index
    }
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    set clone_net [odb::dbNet_create $block clknet_$name]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach load $far {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $clone_net
    }
    $clone setLocation $far_x $far_y
    $clone setPlacementStatus PLACED
    puts [format "%s: %d of %d loads to %s at x %.2f y %.2f" [$inst getName] [llength $far] \
        [llength $loads] $name [expr {$far_x / 1000.0}] [expr {$far_y / 1000.0}]]
    return 1
}

# A leaf net clocks registers or SRAMs, whose clock pins are the ones held
# to the slew limit
proc is_leaf_net {net} {
    foreach iterm [$net getITerms] {
        set sink [[$iterm getInst] getMaster]
        if {[$sink isBlock] || [regexp {^(SDF|DFF)} [$sink getName]]} {
            return 1
        }
    }
    return 0
}

# A clock gate with a slow edge at its registers gets a leaf buffer behind
# it, and a leaf buffer the next stronger size. Releases 1.0 and 1.1 leave
# trunk nets alone, because the placement estimate read their long wires
# about 30 ps slower than extraction did on run 7. Release 2.0, whose
# builder keeps each trunk wire within a buffer's reach, sizes every
# driver of the tree (scope tree). Clock-gate clones are made by register
# count, and on run 7 an ICGx1 with 32 registers gave an 87 ps edge at SS.
# A buffer keeps the gate cell, whose model the benches and the scan and
# reset simulations share.
proc repair_clock_slew {limit {scope leaf}} {
    set block  [ord::get_db_block]
    set sizes  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    set nets   [lsearch -all -inline -exact -index 1 \
        [lmap net [$block getNets] {list $net [$net getSigType]}] CLOCK]
    set buffered 0
    set upsized  0
    set split    0

    # Release 2.1 reads every edge before it edits any net, and adds the
    # buffers behind gates before the edits by odb. insert_buffer after an
    # odb edit of the same session stops with EST-0104 (inconsistent
    # parasitics state).
    set slow {}
    set slow_gates {}
    foreach entry $nets {
        set net    [lindex $entry 0]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {$scope eq "leaf" && ![is_leaf_net $net]} continue
        if {[release_from 2.1]} {
            set worst [clock_sink_slew $net]
            if {$worst <= $limit} continue
            if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
                lappend slow_gates [list $net $worst]
            } else {
                lappend slow [list $net $worst]
            }
        } else {
            lappend slow [list $net ""]
        }
    }
    set slow [concat $slow_gates $slow]

    foreach entry $slow {
        lassign $entry net worst
        set driver [$net getFirstOutput]
        if {$worst eq ""} {
            set worst [clock_sink_slew $net]
            if {$worst <= $limit} continue
        }

        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set x 0
            set y 0
            set count 0
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                lassign [[$iterm getInst] getLocation] sink_x sink_y
                incr x $sink_x
                incr y $sink_y
                incr count
            }
            set name [string map {/ _ \\ {} [ _ ] _} [$inst getName]]
            insert_buffer -buffer_cell $::clock_gate_buffer -net [get_nets [string map {\\ {}} [$net getName]]] \
                -location [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]] \
                -buffer_name clkleaf_$name -net_name clkleaf_${name}_net
            puts [format "%s: %.1f ps at %d sinks, leaf buffer added" [$inst getName] $worst $count]
            incr buffered
        } else {
            set size [lsearch -exact $sizes $master]
            if {$scope eq "tree" && ($size < 0 || $size >= 2) && [split_clock_net $net $inst]} {
                puts [format "%s: %.1f ps at its sinks, split" [$inst getName] $worst]
                incr split
                continue
            }
            if {$size < 0 || $size == [llength $sizes] - 1} {
                puts [format "%s: %.1f ps at its sinks, left as %s" [$inst getName] $worst $master]
                continue
            }
            set stronger [lindex $sizes [expr {$size + 1}]]
            $inst swapMaster [[ord::get_db] findMaster $stronger]
            puts [format "%s: %.1f ps at its sinks, %s" [$inst getName] $worst $stronger]
            incr upsized
        }
    }

    foreach net [$block getNets] {
        if {[string match clkleaf_* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
    puts "clock slew over $limit ps on $scope nets: $buffered leaf buffers, $upsized drivers upsized, $split nets split"
    return [expr {$buffered + $upsized + $split}]
}

# Release 2.1: the builder delays the register tree by buffers at its root
# to match the tree that it expects behind each gate, which release 2.1
# does not build. Its three delay buffers put the ungated registers 33 ps
# after the gated ones, and with all three taken out 44 ps before them,
# which left port registers, most of them ungated, up to 47 ps from the
# mean arrival, over the 44.45 ps limit (run 18). One delay buffer is taken
# out a round while the ungated registers' mean arrival at SS is later
# than the gated ones' by more than half that buffer's delay.
proc balance_gated_registers {} {
    set block [ord::get_db_block]
    set stack [list [list [[$block findBTerm clk] getNet] 0]]
    set sums {0 0.0 0 0.0}
    while {[llength $stack]} {
        lassign [lindex $stack end] net behind
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} {
                set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
                set arrival [get_property $pin arrival_max_rise]
                lset sums [expr {2 * $behind}] [expr {[lindex $sums [expr {2 * $behind}]] + 1}]
                lset sums [expr {2 * $behind + 1}] [expr {[lindex $sums [expr {2 * $behind + 1}]] + $arrival}]
                continue
            }
            if {[[$inst getMaster] isBlock]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend stack [list [$output getNet] [expr {$behind || [string match ICG* $master]}]]
                }
            }
        }
    }
    lassign $sums ungated ungated_sum gated gated_sum
    if {$ungated == 0 || $gated == 0} {
        error "balance: $ungated ungated and $gated gated registers reached"
    }
    set offset [expr {$ungated_sum / $ungated - $gated_sum / $gated}]

    set delay_buffers [lsort -decreasing [lsearch -all -inline -glob \
        [lmap inst [$block getInsts] {$inst getName}] *delaybuf_*]]
    if {![llength $delay_buffers]} {
        puts [format "balance: ungated registers %+.1f ps from the gated ones, no delay buffer left" $offset]
        return 0
    }
    set name [lindex $delay_buffers 0]
    set inst [$block findInst $name]
    set pin_name [string map {\\ {}} $name]
    set delay [expr {[get_property [get_pins $pin_name/Y] arrival_max_rise]
                     - [get_property [get_pins $pin_name/A] arrival_max_rise]}]
    if {$offset <= $delay / 2} {
        puts [format "balance: ungated registers %+.1f ps from the gated ones, %d delay buffers of %.1f ps kept" \
            $offset [llength $delay_buffers] $delay]
        return 0
    }

    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    puts [format "balance: ungated registers %+.1f ps from the gated ones, %s (%.1f ps) taken out" $offset $name $delay]
    return 1
}
