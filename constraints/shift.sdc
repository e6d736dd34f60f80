# ===========================================================================
# shift.sdc : scan shift mode, clk at 100 MHz
# ===========================================================================
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The chains shift in this mode, with every clock gate held open by its test
# enable. Capture is timed at speed in mode func.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM libraries have a typical view only, so their arcs get 10% at
# every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The tester gives every port 40% of the shift period, counted from the mean
# clock arrival at the registers.

# The sign-off command ships the helper beside its own executable.
set signoff_path [lindex [auto_execok signoff] 0]
while {[file type $signoff_path] eq "link"} {
    set signoff_path [file join [file dirname $signoff_path] [file readlink $signoff_path]]
}
source [file join [file dirname [file dirname $signoff_path]] sdc.tcl]
set outside [at_mean_arrival clk]

# Scan chain ports
set_input_delay  {*}$outside -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min    0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min    0 [get_ports scan_out*]

# Functional ports
set_input_delay  {*}$outside -max 4000 [get_ports {tx_* rx_* rst_n}]
set_input_delay  {*}$outside -min    0 [get_ports {tx_* rx_* rst_n}]
set_output_delay {*}$outside -max 4000 [get_ports out_*]
set_output_delay {*}$outside -min    0 [get_ports out_*]
