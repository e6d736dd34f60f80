# ===========================================================================
# synth.tcl : Yosys synthesis to ASAP7 cells
# ===========================================================================

yosys -import
package require json
source flow/config.tcl

set handle [open design.json]
set stated [json::json2dict [read $handle]]
close $handle

set libraries [liberty_files SS]
set liberty_args [concat {*}[lmap file $libraries { list -liberty $file }]]
set dont_use_args [concat {*}[lmap cell $synth_dont_use { list -dont_use $cell }]]

# ---------------------------------------------------------------------------
# Read
# ---------------------------------------------------------------------------
# Cells and SRAMs are read as black boxes first, so the RTL may instantiate
# them by name.

foreach file $libraries {
    read_liberty -overwrite -setattr liberty_cell -lib $file
}

read_slang --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS \
    {*}[lmap folder [dict get $stated inc] { string cat -I $folder }] \
    {*}[dict get $stated files]
setattr -unset init
hierarchy -check -top $design

# Registers that the RTL marks keep are clones for the fanout limit. Their
# flops get the attribute before the first opt_merge, or it folds them
# back into one.
yosys proc
setattr -set keep 1 w:* a:keep %i %ci1 t:\$*dff* %i

# ---------------------------------------------------------------------------
# Hierarchy
# ---------------------------------------------------------------------------
# The units under the top keep their modules, so every cell carries its unit
# in its name for the region guides and the stage scripts. Everything below
# a unit is flattened into it.

setattr -mod -set keep_hierarchy 1 $design/c:* %M
scratchpad -set flatten.separator /

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------
# No adder map and no generic ABC pass: the multipliers are built by hand
# from Booth recoders, compressors and carry-lookahead adders, and the one
# ABC run below maps for delay at the clock period.

synth -top $design -flatten -noabc -run :fine

synth -top $design -flatten -noabc -run fine:
opt -purge

# ---------------------------------------------------------------------------
# Flops
# ---------------------------------------------------------------------------
# Flops take the name of the register that they hold, so equivalence and
# the stage scripts can match them to the RTL.

yosys rename -wire t:\$_*DFF*
dfflibmap -liberty [lsearch -inline $libraries *SEQ_LVT_SS*] {*}$dont_use_args
opt

# ---------------------------------------------------------------------------
# Logic mapping
# ---------------------------------------------------------------------------

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $buffer 0]"
puts $handle "set_load $abc_load"
close $handle

# Two rounds of AIG rewriting and delay mapping, then ABC's own sizing.
set abc_script [join {
    +&get,-n &st &dch &nf
    &st &syn2 &if,-g,-K,6 &synch2 &nf
    &st &syn2 &if,-g,-K,6 &synch2 &nf
    &put buffer,-c topo stime,-c upsize,-c dnsize,-c
} ";"]

setundef -zero
abc -script $abc_script -D 889 -constr $constraints {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer

# ---------------------------------------------------------------------------
# Reports and netlist
# ---------------------------------------------------------------------------

tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_stat.txt stat -top $design {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
