# ===========================================================================
# names.tcl : no net may carry the name of an instance
# ===========================================================================
# A Verilog module holds its wires and its cells in one name space, so a
# net and an instance of the same name make a netlist that a reader such
# as Yosys refuses, and the sign-off reads the block's netlist. The stages
# that add cells by name stop here rather than in the sign-off.

proc check_unique_names {} {
    set block [ord::get_db_block]
    set instances [dict create]
    foreach inst [$block getInsts] {
        dict set instances [$inst getName] 1
    }
    set clashes {}
    foreach net [$block getNets] {
        if {[dict exists $instances [$net getName]]} {
            lappend clashes [$net getName]
        }
    }
    if {[llength $clashes]} {
        error "[llength $clashes] nets carry the name of an instance: [lrange $clashes 0 4]"
    }
    puts "names: [dict size $instances] instances and [llength [$block getNets]] nets, no net named as an instance"
}
