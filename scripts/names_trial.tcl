# ===========================================================================
# names_trial.tcl : the name check of flow/names.tcl on a good and a bad case
# ===========================================================================
# Run on a placed database of release 2.1, before the tree's repair step
# has buffered the inputs:
#   env BUILD=build/pimc21 RELEASE=2.1 openroad -exit -no_init scripts/names_trial.tcl
# It buffers rst_n with the buffer and its new net named apart, as
# flow/cts.tcl does, and expects the check to pass; then buffers rx_valid
# with both given one name, as flow/cts.tcl did before, and expects the
# check to stop. It exits non-zero if either outcome differs.

source flow/load.tcl
source flow/names.tcl
load_stage $build/4_place.odb

proc buffer_input {port buffer_name net_name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
    set units [$block getDbUnitsPerMicron]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name $buffer_name -net_name $net_name
}

buffer_input rst_n input_rst_n input_rst_n_net
if {[catch check_unique_names message]} {
    puts "names trial FAILED: the check stopped on names set apart: $message"
    exit 1
}
puts "names trial: names set apart pass"

buffer_input rx_valid input_rx_valid input_rx_valid
if {![catch check_unique_names message]} {
    puts "names trial FAILED: the check passed a net named as its buffer"
    exit 1
}
puts "names trial: one name for buffer and net stops the check: $message"
puts "names trial PASS"
