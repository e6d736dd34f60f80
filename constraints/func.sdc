# ===========================================================================
# func.sdc : functional mode, clk at 1.125 GHz
# ===========================================================================
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift is timed in mode shift, so the scan muxes and the clock gates'
# test enable are held in their functional state here.
set_case_analysis 0 [get_ports scan_en]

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
# Port delays count from the mean clock arrival at the registers.

# The sign-off command ships the helper beside its own executable.
set signoff_path [lindex [auto_execok signoff] 0]
while {[file type $signoff_path] eq "link"} {
    set signoff_path [file join [file dirname $signoff_path] [file readlink $signoff_path]]
}
source [file join [file dirname [file dirname $signoff_path]] sdc.tcl]
set outside [at_mean_arrival clk]

# Transmit interface, north edge
set_input_delay  {*}$outside -max 355 [get_ports {tx_data* tx_valid tx_cfg}]
set_input_delay  {*}$outside -min   0 [get_ports {tx_data* tx_valid tx_cfg}]

# Receive interface, south edge
set_input_delay  {*}$outside -max 355 [get_ports {rx_data* rx_valid}]
set_input_delay  {*}$outside -min   0 [get_ports {rx_data* rx_valid}]

# Output stream, south edge
set_output_delay {*}$outside -max 400 [get_ports {out_data* out_valid out_rdbk}]
set_output_delay {*}$outside -min   0 [get_ports {out_data* out_valid out_rdbk}]

# Reset and scan ports
set_input_delay  {*}$outside -max 355 [get_ports {rst_n scan_en scan_in*}]
set_input_delay  {*}$outside -min   0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min   0 [get_ports scan_out*]
