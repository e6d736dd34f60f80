# ===========================================================================
# Makefile : tracker unit tests (model numerics and Verilator bench)
# ===========================================================================

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/trk/unit
HERE      := $(ROOT)/tests/unit/tracker
PYTHON    ?= python3
VERILATOR ?= verilator
VFLAGS    := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2
CYCLES    := 40000

RTL := $(addprefix $(ROOT)/rtl/,pimc_tracker.sv pimc_tracker_sequencer.sv pimc_tracker_datapath.sv \
         pimc_tracker_mac.sv pimc_tracker_preload.sv pimc_tracker_round.sv pimc_tracker_seed.sv pimc_tracker_leading.sv \
         pimc_booth_recode.sv pimc_booth_rows.sv pimc_csa_tree.sv pimc_csa42.sv pimc_csa32.sv pimc_cla.sv \
         pimc_event_counter.sv pimc_clock_gate.sv pimc_sram_128x64.sv) \
       $(ROOT)/models/fakeram7_128x64.sv $(ROOT)/tb/ICGx1_ASAP7_75t_L.sv

MAC := $(addprefix $(ROOT)/rtl/,pimc_tracker_mac.sv pimc_tracker_preload.sv pimc_tracker_round.sv pimc_tracker_leading.sv \
         pimc_booth_recode.sv pimc_booth_rows.sv pimc_csa_tree.sv pimc_csa42.sv pimc_csa32.sv pimc_cla.sv)

RUNS := full_t4 short_t3 short_t4 short_t5

.PHONY: all convergence mac $(RUNS)

all: convergence mac $(RUNS)

mac:
	mkdir -p $(BUILD)
	cd $(ROOT) && $(PYTHON) $(HERE)/gen_mac_vectors.py --output $(BUILD)/mac.hex
	$(VERILATOR) $(VFLAGS) --top-module tb_mac -Mdir $(BUILD)/obj_mac $(HERE)/tb_mac.sv $(MAC) > $(BUILD)/mac_build.log
	cd $(ROOT) && $(BUILD)/obj_mac/Vtb_mac +count=$$(wc -l < $(BUILD)/mac.hex) | tee $(BUILD)/mac.log
	tail -n 5 $(BUILD)/mac.log | grep -q "^BENCH PASS"

convergence:
	cd $(ROOT) && $(PYTHON) $(HERE)/check_convergence.py

full_t4:  SCENARIO := full
full_t4:  TAPS := 4
short_t3: SCENARIO := short
short_t3: TAPS := 3
short_t4: SCENARIO := short
short_t4: TAPS := 4
short_t5: SCENARIO := short
short_t5: TAPS := 5

$(RUNS):
	mkdir -p $(BUILD)
	cd $(ROOT) && $(PYTHON) $(HERE)/gen_tracker_vectors.py $(SCENARIO) --taps $(TAPS) --cycles $(CYCLES) --output $(BUILD)/$@.hex
	$(VERILATOR) $(VFLAGS) -GTAPS=$(TAPS) -GCYCLES=$(CYCLES) --top-module tb_tracker -Mdir $(BUILD)/obj_$@ \
	  $(HERE)/tb_tracker.sv $(RTL) > $(BUILD)/$@_build.log
	cd $(ROOT) && $(BUILD)/obj_$@/Vtb_tracker +vectors=$(BUILD)/$@.hex | tee $(BUILD)/$@.log
	tail -n 5 $(BUILD)/$@.log | grep -q "^BENCH PASS"
