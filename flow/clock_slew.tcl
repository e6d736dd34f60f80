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
# it, and a leaf buffer the next stronger size. Trunk nets are left alone,
# because the placement estimate reads their long wires about 30 ps slower
# than extraction did on run 7. Clock-gate clones are made by register
# count, and on run 7 an ICGx1 with 32 registers gave an 87 ps edge at SS.
# A buffer keeps the gate cell, whose model the benches and the scan and
# reset simulations share.
proc repair_clock_slew {limit} {
    set block  [ord::get_db_block]
    set sizes  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    set nets   [lsearch -all -inline -exact -index 1 \
        [lmap net [$block getNets] {list $net [$net getSigType]}] CLOCK]
    set buffered 0
    set upsized  0

    foreach entry $nets {
        set net    [lindex $entry 0]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {![is_leaf_net $net]} continue
        set worst [clock_sink_slew $net]
        if {$worst <= $limit} continue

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
            insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets [string map {\\ {}} [$net getName]]] \
                -location [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]] \
                -buffer_name clkleaf_$name -net_name clkleaf_$name
            puts [format "%s: %.1f ps at %d sinks, leaf buffer added" [$inst getName] $worst $count]
            incr buffered
        } else {
            set size [lsearch -exact $sizes $master]
            if {$size < 0 || $size == [llength $sizes] - 1} continue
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
    puts "clock slew over $limit ps: $buffered leaf buffers, $upsized drivers upsized"
    return [expr {$buffered + $upsized}]
}
