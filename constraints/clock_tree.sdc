# ===========================================================================
# clock_tree.sdc : transition limit on the clock path
# ===========================================================================

# The specification's clock slew limit binds every pin of the tree, the
# buffer and clock-gate inputs as well as the register and SRAM clock pins.
set_max_transition 60 -clock_path [get_clocks clk]
