# ===========================================================================
# equiv_history.tcl : history unit against its frozen RTL
# ===========================================================================

yosys -import

set frozen  [expr {[info exists ::env(FROZEN)] ? $::env(FROZEN) : "10c1818fb06043e34ffead708cd165814dc68ca0"}]
set revised [expr {[info exists ::env(REVISED)] ? $::env(REVISED) : "rtl/pimc_history.sv"}]

# ---------------------------------------------------------------------------
# Read both versions
# ---------------------------------------------------------------------------
# The clock gates are read with the kit cell's latch model and every flop is
# then moved onto the global clock, so each gated register loads exactly
# when its own version's enable opens the gate.
# The SRAMs are cut out. Their inputs become outputs that must match, and
# their read data become inputs shared by both versions, which holds because
# equal inputs give equal words from the same memory.

proc load_version {source name} {
    read_slang --top pimc_history --blackboxed-module pimc_sram_256x32 \
        $source rtl/pimc_clock_gate.sv tb/ICGx1_ASAP7_75t_L.sv \
        rtl/pimc_sram_256x32.sv models/fakeram7_256x32.sv
    hierarchy -top pimc_history
    yosys proc
    flatten
    expose -evert t:pimc_sram_256x32
    clk2fflogic
    opt_clean
    yosys rename pimc_history $name
    design -stash $name
}

set handle [file tempfile frozen_file pimc_history_frozen.sv]
puts -nonewline $handle [exec git show $frozen:rtl/pimc_history.sv]
close $handle

try {
    load_version $frozen_file gold
    load_version $revised gate
} finally {
    file delete $frozen_file
}

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# ---------------------------------------------------------------------------
# Match and prove
# ---------------------------------------------------------------------------
# Registers are matched by name. Each half-word copy is paired with the flag
# that it replaces, so that the induction starts from a full register
# correspondence.

equiv_make gold gate equiv
hierarchy -top equiv

yosys cd equiv
foreach original {live0 live1 pending0 pending1} {
    for {set half 0} {$half < 4} {incr half} {
        equiv_add ${original}_gold "g_half\[$half\].${original}_copy_gate"
    }
}
yosys cd ..

equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
