# ===========================================================================
# netlist.tcl : synthesized netlist into a database
# ===========================================================================

source flow/load.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}

read_verilog $build/1_synth.v
link_design $design

write_db $build/1_synth.odb
