# ===========================================================================
# Makefile : datapath unit tests (Verilator)
# ===========================================================================

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/dp/unit
HERE      := $(ROOT)/tests/unit/datapath
PYTHON    ?= python3
VERILATOR ?= verilator
VFLAGS    := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2

ARITH  := $(addprefix $(ROOT)/rtl/,pimc_cla.sv pimc_booth_recode.sv pimc_booth_rows.sv pimc_booth_extra.sv \
            pimc_booth_sum.sv pimc_csa42.sv pimc_csa32.sv pimc_csa_tree.sv pimc_round_sat.sv pimc_round_controls.sv)
GATE   := $(ROOT)/rtl/pimc_clock_gate.sv $(HERE)/ICGx1_ASAP7_75t_L.sv

BENCHES := arith kernel rotator filter3 filter4 filter5 chain

.PHONY: all $(BENCHES)

all: $(BENCHES)

arith_FILES   := $(ARITH)
kernel_FILES  := $(ARITH) $(GATE) $(ROOT)/rtl/pimc_kernel.sv
rotator_FILES := $(ARITH) $(GATE) $(ROOT)/rtl/pimc_nco.sv $(ROOT)/rtl/pimc_rotator.sv $(ROOT)/rtl/pimc_phasor_rom.sv
filter_FILES  := $(ARITH) $(GATE) $(ROOT)/rtl/pimc_filter.sv
chain_FILES   := $(ARITH) $(GATE) $(ROOT)/rtl/pimc_kernel.sv $(ROOT)/rtl/pimc_nco.sv $(ROOT)/rtl/pimc_rotator.sv \
                 $(ROOT)/rtl/pimc_phasor_rom.sv $(ROOT)/rtl/pimc_filter.sv

arith kernel rotator chain:
	mkdir -p $(BUILD)
	cd $(ROOT) && $(PYTHON) $(HERE)/gen_vectors.py $@ --output-dir $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module $@_tb -Mdir $(BUILD)/obj_$@ $(HERE)/$@_tb.sv $($@_FILES)
	cd $(ROOT) && $(BUILD)/obj_$@/V$@_tb | tee $(BUILD)/$@.log
	tail -n 20 $(BUILD)/$@.log | grep -q "^BENCH PASS"

# The filter runs at 3, 4 and 5 taps
filter3 filter4 filter5:
	mkdir -p $(BUILD)
	cd $(ROOT) && $(PYTHON) $(HERE)/gen_vectors.py $@ --output-dir $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module filter_tb -GTAPS=$(subst filter,,$@) -Mdir $(BUILD)/obj_$@ \
	    $(HERE)/filter_tb.sv $(filter_FILES)
	cd $(ROOT) && $(BUILD)/obj_$@/Vfilter_tb | tee $(BUILD)/$@.log
	tail -n 20 $(BUILD)/$@.log | grep -q "^BENCH PASS"
