# ===========================================================================
# Makefile : pimc flow, project checks and sign-off
# ===========================================================================

BUILD    ?= build/pimc
THREADS  ?= 8
RELEASE  ?= 1.0
export BUILD THREADS RELEASE
LOGS     := $(BUILD)/logs
OPENROAD := openroad -exit -no_init -threads $(THREADS)
ODB_PY   := openroad -python -no_init -exit
CPUS     ?= 0-7
PINNED   := taskset -c $(CPUS)
YOSYS    := yosys

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point to the OpenROAD flow scripts)
endif

RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
LOADER   := flow/config.tcl flow/load.tcl constraints/func.sdc
LIBRARY  := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: all synth floorplan pdn global place cts route eco final gds image checks ci signoff FORCE \
        check-floorplan check-fanout check-balance check-slvt check-scan check-reset eco views pins eco-history clock-slews clock-slews-cts \
        signoff-function signoff-early signoff-release signoff-eco flow-check-global flow-check-place \
        eco-rtl eco-synth eco-fanout fanout-check-func fanout-check-shift signoff-eco-bench release release-1.0 release-1.1 \
        release-2.0 signoff-2.0 signoff-2.0-lock signoff-1.1 stage-views stage-pins stage-image stage-balance \
        release-2.1 signoff-2.1 signoff-2.1-lock signoff-steps-2.0 signoff-steps-2.1 clock-power clock-wires

# Releases 2.0 and 2.1 are builds of their own in $(R2) and $(R21). The
# newest signed-off release gives the hand-off views, the pin table, the
# layout picture and the routed balance check.
R2     := build/pimc2
R21    := build/pimc21
NEWEST ?= 2.0

ifeq ($(NEWEST),2.1)
SIGNED := BUILD=$(R21) RELEASE=2.1 VIEW_STAGE=6_final
else ifeq ($(NEWEST),2.0)
SIGNED := BUILD=$(R2) RELEASE=2.0 VIEW_STAGE=6_final
else
SIGNED := BUILD=build/pimc RELEASE=1.0 VIEW_STAGE=7_fanout
endif

all:
	@$(MAKE) --no-print-directory $(SIGNED) stage-views stage-image

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stage depends on the checksum of its inputs, which is rewritten only
# when that changes, so a stage reruns on new content and not on new dates.

define stamp
	@mkdir -p $(dir $@) $(LOGS)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@$(if $(filter-out 1.0,$(RELEASE)),echo "release $(RELEASE)" >> $@.new,true)
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

define run
	@echo "$(1) -> $(LOGS)/$(2).log"
	@start=$$(date +%s); \
	$(1) > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s"
endef

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# Yosys and ABC read plain Liberty, so the kit's files are unpacked once.

$(BUILD)/lib/unpacked:
	@mkdir -p $(dir $@)
	@for file in $(LIBRARY)/asap7sc7p5t_*_nldm_*.lib*; do \
	    case $$file in \
	        *.gz) zcat $$file > $(dir $@)$$(basename $$file .gz) ;; \
	        *) cp $$file $(dir $@) ;; \
	    esac; \
	done
	@cp $(LIBRARY)/fakeram7_256x32.lib $(LIBRARY)/fakeram7_128x64.lib $(dir $@)
	@touch $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Releases 2.0 and 2.1 are built from the netlist of release 1.1, the
# patched copy of the RTL synthesized in $(ECO) below.
ifneq ($(filter 2.0 2.1,$(RELEASE)),)
$(BUILD)/1_synth.v: $(BUILD)/eco/1_synth.v
	@mkdir -p $(BUILD)/reports
	cp $< $@
else
$(BUILD)/synth.sum: $(RTL) design.json flow/synth.tcl flow/config.tcl FORCE
	$(stamp)

$(BUILD)/1_synth.v: $(BUILD)/synth.sum | $(BUILD)/lib/unpacked
	@mkdir -p $(BUILD)/reports
	$(call run,$(YOSYS) -c flow/synth.tcl,1_synth)
endif

$(BUILD)/netlist.sum: $(BUILD)/1_synth.v flow/netlist.tcl $(LOADER) FORCE
	$(stamp)

$(BUILD)/1_synth.odb: $(BUILD)/netlist.sum
	$(call run,$(OPENROAD) flow/netlist.tcl,1_netlist)

synth: $(BUILD)/1_synth.odb

# ---------------------------------------------------------------------------
# Floorplan and power grid
# ---------------------------------------------------------------------------

$(BUILD)/scan_swap.sum: $(BUILD)/1_synth.odb flow/scan_swap.py FORCE
	$(stamp)

$(BUILD)/2_1_scan.odb: $(BUILD)/scan_swap.sum
	$(call run,$(ODB_PY) flow/scan_swap.py $(BUILD)/1_synth.odb $@,2_1_scan)

$(BUILD)/floorplan.sum: $(BUILD)/2_1_scan.odb flow/floorplan.py flow/config.tcl FORCE
	$(stamp)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sum
	$(call run,$(ODB_PY) flow/floorplan.py $(BUILD)/2_1_scan.odb $@,2_floorplan)

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/pdn.sum: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(LOADER) FORCE
	$(stamp)

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.sum
	$(call run,$(OPENROAD) flow/pdn.tcl,3_pdn)

pdn: $(BUILD)/3_pdn.odb

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

$(BUILD)/guides.sum: $(BUILD)/3_pdn.odb flow/unit_guides.py FORCE
	$(stamp)

$(BUILD)/4_0_guided.odb: $(BUILD)/guides.sum
	$(call run,$(ODB_PY) flow/unit_guides.py $(BUILD)/3_pdn.odb $@,4_0_guided)

$(BUILD)/global.sum: $(BUILD)/4_0_guided.odb flow/global_place.tcl $(LOADER) FORCE
	$(stamp)

$(BUILD)/4_1_global.odb: $(BUILD)/global.sum
	$(call run,$(OPENROAD) flow/global_place.tcl,4_1_global)

$(BUILD)/stitch.sum: $(BUILD)/4_1_global.odb flow/scan_stitch.py FORCE
	$(stamp)

$(BUILD)/4_2_stitched.odb: $(BUILD)/stitch.sum
	$(call run,$(ODB_PY) flow/scan_stitch.py $(BUILD)/4_1_global.odb $@,4_2_stitched)

global: $(BUILD)/4_2_stitched.odb

$(BUILD)/place.sum: $(BUILD)/4_2_stitched.odb flow/place.tcl flow/reports.tcl $(LOADER) FORCE
	$(stamp)

$(BUILD)/4_place.odb: $(BUILD)/place.sum
	$(call run,$(OPENROAD) flow/place.tcl,4_place)

place: $(BUILD)/4_place.odb

$(BUILD)/layout_placed.png: $(BUILD)/4_place.odb flow/boxes.tcl flow/image.py
	$(call run,env STAGE_ODB=$< STAGE_BOXES=$(BUILD)/4_place.boxes $(OPENROAD) flow/boxes.tcl,boxes)
	$(call run,$(PYTHON_EXE) flow/image.py $(BUILD)/4_place.boxes $@,image)

$(BUILD)/layout_routed.png: $(BUILD)/$(VIEW_STAGE).gds flow/gds_image.py
	$(call run,$(PYTHON_EXE) flow/gds_image.py $< $(BUILD)/$(VIEW_STAGE).def $@,image_routed)

stage-image: $(BUILD)/layout_placed.png $(BUILD)/layout_routed.png

image:
	@$(MAKE) --no-print-directory $(SIGNED) stage-image

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The later stages are pinned to their own cores, so that a long route
# keeps a steady speed beside other jobs.

$(BUILD)/cts.sum: $(BUILD)/4_place.odb flow/cts.tcl flow/names.tcl flow/cts_tree.tcl flow/cts_edges.tcl flow/clock_slew.tcl flow/reports.tcl $(LOADER) FORCE
	$(stamp)

# Releases 2.0 and 2.1 size and split the nets of their tree one round a
# session, until a round changes nothing.
ifneq ($(filter 2.0 2.1,$(RELEASE)),)
$(BUILD)/5_cts.odb: $(BUILD)/cts.sum
	$(call run,env CTS_STEP=tree $(PINNED) $(OPENROAD) flow/cts.tcl,5_1_tree)
	@for round in 1 2 3 4 5 6 7 8 9 10; do \
	    log=$(LOGS)/5_2_edges_$$round.log; \
	    $(PINNED) $(OPENROAD) flow/cts_edges.tcl > $$log 2>&1 || { tail -40 $$log; exit 1; }; \
	    echo "5_2_edges round $$round: $$(grep '^tree edges' $$log)"; \
	    grep -q '^tree edges: 0 changes' $$log && break; \
	    [ $$round -lt 10 ] || { echo "clock tree still changing after 10 rounds"; exit 1; }; \
	done
	$(call run,env CTS_STEP=repair $(PINNED) $(OPENROAD) flow/cts.tcl,5_cts)
else
$(BUILD)/5_cts.odb: $(BUILD)/cts.sum
	$(call run,$(PINNED) $(OPENROAD) flow/cts.tcl,5_cts)
endif

cts: $(BUILD)/5_cts.odb

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

$(BUILD)/grt.sum: $(BUILD)/5_cts.odb flow/global_route.tcl $(LOADER) FORCE
	$(stamp)

$(BUILD)/6_1_grt.odb: $(BUILD)/grt.sum
	$(call run,$(PINNED) $(OPENROAD) flow/global_route.tcl,6_1_grt)

$(BUILD)/route.sum: $(BUILD)/6_1_grt.odb flow/detail_route.tcl $(LOADER) FORCE
	$(stamp)

$(BUILD)/6_2_route.odb: $(BUILD)/route.sum
	$(call run,$(PINNED) $(OPENROAD) flow/detail_route.tcl,6_2_route)

route: $(BUILD)/6_2_route.odb

# ---------------------------------------------------------------------------
# ECO on the routed block
# ---------------------------------------------------------------------------
# Hold, port-register skew and setup are repaired on extracted parasitics,
# and the changed nets are routed again.

$(BUILD)/eco.sum: $(BUILD)/6_2_route.odb flow/eco.tcl flow/port_skew.tcl flow/clock_slew.tcl $(LOADER) FORCE
	$(stamp)

$(BUILD)/6_3_eco.odb: $(BUILD)/eco.sum
	$(call run,$(PINNED) $(OPENROAD) flow/eco.tcl,6_3_eco)

# Threshold-voltage swaps, chosen in one session and applied to the routed
# wires in another, then fix what the new wires left, and the stage fails
# on any violation that remains.
$(BUILD)/eco_vt.sum: $(BUILD)/6_3_eco.odb flow/eco_vt.tcl flow/clock_slew.tcl $(LOADER) FORCE
	$(stamp)

$(BUILD)/6_4_swaps.txt: $(BUILD)/eco_vt.sum
	$(call run,$(PINNED) $(OPENROAD) flow/eco_vt.tcl,6_4_eco_vt)

$(BUILD)/eco_apply.sum: $(BUILD)/6_3_eco.odb $(BUILD)/6_4_swaps.txt flow/eco_apply.tcl flow/clock_slew.tcl $(LOADER) FORCE
	$(stamp)

$(BUILD)/6_4_eco_vt.odb: $(BUILD)/eco_apply.sum
	$(call run,$(PINNED) $(OPENROAD) flow/eco_apply.tcl,6_4_eco_apply)

eco: $(BUILD)/6_4_eco_vt.odb

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------
# The final stage writes the database and the DEF together, and the GDS is
# streamed from that DEF.

$(BUILD)/final.sum: $(BUILD)/6_4_eco_vt.odb flow/final.tcl flow/names.tcl $(LOADER) FORCE
	$(stamp)

$(BUILD)/6_final.odb: $(BUILD)/final.sum
	$(call run,$(PINNED) $(OPENROAD) flow/final.tcl,6_final)

final: $(BUILD)/6_final.odb

$(BUILD)/gds.sum: $(BUILD)/6_final.odb flow/gds.py FORCE
	$(stamp)

$(BUILD)/6_final.gds: $(BUILD)/gds.sum
	$(call run,$(PYTHON_EXE) flow/gds.py $(BUILD)/6_final.def $@,6_final_gds)

gds: $(BUILD)/6_final.gds

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# Each timing model is written in a session with its own corner alone.
# make views writes those of the newest signed-off release.

VIEW_STAGE ?= 7_fanout
VIEWS    := env VIEW_STAGE=$(VIEW_STAGE)

$(BUILD)/views.sum: $(BUILD)/$(VIEW_STAGE).odb $(BUILD)/$(VIEW_STAGE).spef flow/views.tcl flow/icg_liberty.tcl $(LOADER) constraints/shift.sdc FORCE
	$(stamp)

$(BUILD)/views/pimc.lef: $(BUILD)/views.sum
	$(call run,$(VIEWS) $(PINNED) $(OPENROAD) flow/views.tcl,views)

$(BUILD)/views/pimc_SS.lib: $(BUILD)/views.sum
	$(call run,$(VIEWS) VIEW_CORNER=slow $(PINNED) $(OPENROAD) flow/views.tcl,views_SS)

$(BUILD)/views/pimc_FF.lib: $(BUILD)/views.sum
	$(call run,$(VIEWS) VIEW_CORNER=fast $(PINNED) $(OPENROAD) flow/views.tcl,views_FF)

# Every view is read back in a fresh session by the tool that will use it,
# the abstract with the technology LEF alone, so that a view that can't be
# read fails the target.
stage-views: $(BUILD)/views/pimc.lef $(BUILD)/views/pimc_SS.lib $(BUILD)/views/pimc_FF.lib
	$(call run,$(VIEWS) VIEW_CHECK=abstract $(OPENROAD) flow/views_check.tcl,views_check_abstract)
	@tail -1 $(LOGS)/views_check_abstract.log
	$(call run,$(VIEWS) VIEW_CHECK=func $(PINNED) $(OPENROAD) flow/views_check.tcl,views_check_func)
	@tail -1 $(LOGS)/views_check_func.log
	$(call run,$(VIEWS) VIEW_CHECK=shift $(PINNED) $(OPENROAD) flow/views_check.tcl,views_check_shift)
	@tail -1 $(LOGS)/views_check_shift.log

stage-pins: $(BUILD)/$(VIEW_STAGE).odb scripts/pin_table.py
	$(ODB_PY) scripts/pin_table.py $< doc/pins.rst "$(RUN)"

views pins:
	@$(MAKE) --no-print-directory $(SIGNED) stage-$@

# ---------------------------------------------------------------------------
# Release 1.1 RTL and synthesis
# ---------------------------------------------------------------------------
# The fanout patch is applied to a copy of the RTL, so the release 1.0
# stages keep reading rtl/ as frozen. The copy's design file names the
# patched history unit and keeps every other entry.

ECO := $(BUILD)/eco

$(ECO)/rtl.sum: $(RTL) design.json eco/history_half_word.patch FORCE
	$(stamp)

$(ECO)/design.json: $(ECO)/rtl.sum
	@rm -rf $(ECO)/rtl
	@mkdir -p $(ECO)/rtl
	cp $(RTL) $(ECO)/rtl/
	patch -s -N $(ECO)/rtl/pimc_history.sv eco/history_half_word.patch
	python3 -c 'import json, sys; design = json.load(open("design.json")); files = design["files"]; files[files.index("rtl/pimc_history.sv")] = sys.argv[1]; open(sys.argv[2], "w").write(json.dumps(design, indent=2) + "\n")' $(ECO)/rtl/pimc_history.sv $@

eco-rtl: $(ECO)/design.json

# The synthesis script reads design.json and flow/ from its working folder.
# It runs unchanged in a work tree that holds the frozen file list with the
# patched copy of rtl/ behind it, and writes into $(ECO).
$(ECO)/synth.sum: $(ECO)/rtl.sum flow/synth.tcl flow/config.tcl FORCE
	$(stamp)

$(ECO)/1_synth.v: $(ECO)/synth.sum | $(ECO)/design.json $(BUILD)/lib/unpacked
	@mkdir -p $(ECO)/work $(ECO)/reports
	@ln -sfn $(abspath $(BUILD)/lib) $(ECO)/lib
	@ln -sfn $(CURDIR)/flow $(ECO)/work/flow
	@ln -sfn ../rtl $(ECO)/work/rtl
	@cp design.json $(ECO)/work/design.json
	$(call run,env -C $(ECO)/work BUILD=$(abspath $(ECO)) $(YOSYS) -c flow/synth.tcl,1_synth_eco)

$(ECO)/netlist.sum: $(ECO)/1_synth.v flow/netlist.tcl $(LOADER) FORCE
	$(stamp)

$(ECO)/1_synth.odb: $(ECO)/netlist.sum
	$(call run,env -C $(ECO)/work BUILD=$(abspath $(ECO)) $(OPENROAD) flow/netlist.tcl,1_netlist_eco)

eco-synth: $(ECO)/1_synth.odb

# ---------------------------------------------------------------------------
# Release 1.1 ECO on the routed block
# ---------------------------------------------------------------------------
# The flag copies are added to the release 1.0 database, placed beside their
# loads and routed, and the result is timed at SS, TT and FF in both modes.
# The GDS is streamed only from a result without violations.

$(BUILD)/fanout.sum: $(BUILD)/6_final.odb $(ECO)/1_synth.v flow/eco_fanout.py flow/eco_fanout.tcl $(LOADER) FORCE
	$(stamp)

$(BUILD)/7_1_routed.odb: $(BUILD)/fanout.sum
	$(call run,$(PINNED) $(ODB_PY) flow/eco_fanout.py $(BUILD)/6_final.odb $(ECO)/1_synth.v,7_1_routed)

$(BUILD)/fanout_vt.sum: $(BUILD)/7_1_routed.odb flow/eco_fanout_vt.tcl $(LOADER) FORCE
	$(stamp)

$(BUILD)/7_fanout.odb: $(BUILD)/fanout_vt.sum
	$(call run,env ECO_VT_STEP=choose $(PINNED) $(OPENROAD) flow/eco_fanout_vt.tcl,7_2_choose)
	$(call run,env ECO_VT_STEP=apply $(PINNED) $(OPENROAD) flow/eco_fanout_vt.tcl,7_2_apply)

$(BUILD)/fanout_check.sum: $(BUILD)/7_fanout.odb flow/eco_fanout_check.tcl flow/icg_liberty.tcl flow/config.tcl constraints/func.sdc constraints/shift.sdc FORCE
	$(stamp)

# The two modes are timed side by side, each in a session of its own
$(BUILD)/7_fanout.passed: $(BUILD)/fanout_check.sum
	@$(MAKE) --no-print-directory -j 2 fanout-check-func fanout-check-shift
	@touch $@

fanout-check-func fanout-check-shift: fanout-check-%:
	$(call run,env STAGE_MODE=$* STAGE_ODB=$(BUILD)/7_fanout.odb STAGE_SPEF=$(BUILD)/7_fanout.spef STAGE_REPORT=$(BUILD)/reports/7_fanout_$*.rpt $(PINNED) $(OPENROAD) flow/eco_fanout_check.tcl,7_fanout_$*)

$(BUILD)/gds_fanout.sum: $(BUILD)/7_fanout.passed flow/gds.py FORCE
	$(stamp)

$(BUILD)/7_fanout.gds: $(BUILD)/gds_fanout.sum
	$(call run,$(PYTHON_EXE) flow/gds.py $(BUILD)/7_fanout.def $@,7_fanout_gds)

eco-fanout: $(BUILD)/7_fanout.gds

# ---------------------------------------------------------------------------
# Flow checks
# ---------------------------------------------------------------------------
# Unconstrained endpoints, constraints that match nothing, misplaced SRAMs
# and open supplies stop the flow here.

flow-check-global: $(BUILD)/4_2_stitched.odb
	$(call run,env STAGE_ODB=$< $(OPENROAD) flow/flow_checks.tcl,flow_check_global)
	@tail -1 $(LOGS)/flow_check_global.log

flow-check-place: $(BUILD)/4_place.odb
	$(call run,env STAGE_ODB=$< $(OPENROAD) flow/flow_checks.tcl,flow_check_place)
	@tail -1 $(LOGS)/flow_check_place.log

# ---------------------------------------------------------------------------
# Project checks
# ---------------------------------------------------------------------------
# Targets of the specification that the sign-off command does not measure.

check-floorplan: $(BUILD)/2_floorplan.odb $(BUILD)/4_place.odb
	$(ODB_PY) scripts/check_floorplan.py $^

check-fanout: $(BUILD)/1_synth.odb $(BUILD)/4_place.odb
	$(ODB_PY) scripts/check_fanout.py $(BUILD)/1_synth.odb
	$(ODB_PY) scripts/check_fanout.py $(BUILD)/4_place.odb

# The balance is a target of the routed design, so it is judged on the
# database of the newest signed-off release.
stage-balance: $(BUILD)/$(VIEW_STAGE).odb
	$(ODB_PY) scripts/check_balance.py $< $(BUILD)/$(VIEW_STAGE).spef

check-balance:
	@$(MAKE) --no-print-directory $(SIGNED) stage-balance

check-slvt: $(BUILD)/4_place.odb
	$(ODB_PY) scripts/check_slvt.py $<

check-scan: $(BUILD)/4_place.odb
	$(ODB_PY) scripts/scan_shift.py $< --work $(BUILD)/scan

check-reset: $(BUILD)/1_synth.v
	python3 scripts/reset_x.py $< $(BUILD)/reset_x

checks: check-floorplan check-fanout check-balance check-slvt check-scan check-reset

# The history flags copied per half word for the fanout limit, kept as a
# patch on the frozen RTL and proven equivalent on the patched copy of
# release 1.1.
eco-history: $(ECO)/design.json
	env REVISED=$(ECO)/rtl/pimc_history.sv $(YOSYS) -q -c scripts/equiv_history.tcl

# Clock-tree slews at SS, TT and FF, one mode a session: after the tree on
# the placement estimate, and on the newest routed database against the
# limit at every pin of the tree.
clock-slews-cts: $(BUILD)/5_cts.odb
	status=0; for mode in func shift; do \
	    env CLOCK_MODE=$$mode STAGE_ODB=$< REPORTS=$(BUILD)/reports/clock_cts \
	        $(PINNED) $(OPENROAD) scripts/clock_slews.tcl || status=1; \
	done; exit $$status

clock-slews: $(BUILD)/6_final.odb
	status=0; for mode in func shift; do \
	    env CLOCK_MODE=$$mode $(if $(filter 2.0 2.1,$(RELEASE)),CLOCK_SLEW_LIMIT=60) STAGE_ODB=$< STAGE_SPEF=$(BUILD)/6_final.spef \
	        REPORTS=$(BUILD)/reports/clock $(PINNED) $(OPENROAD) scripts/clock_slews.tcl || status=1; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Each run empties its own output folder, so the runs go one at a time.

signoff-function:
	signoff run signoff/pimc.toml --only lock,design,bench,coverage,mutants

signoff-early: $(BUILD)/4_place.odb
	signoff run signoff/pimc.toml --early $<

# The release 1.1 configuration finds its files under the build folder
# given to make.
signoff-eco-bench: $(ECO)/design.json
	signoff run signoff/pimc_eco.toml --only lock,design,bench -D build=$(BUILD)

# Release 2.0 builds the patched RTL of release 1.1 afresh, so only its
# configuration and its locked limits are read before the layout exists.
signoff-2.0-lock:
	signoff run signoff/pimc_2.toml --only lock -D build=$(R2)

signoff-2.1-lock:
	signoff run signoff/pimc_2_1.toml --only lock -D build=$(R21)

# Clock-network power by role at TT, on the final database and its SPEF
# with the workload activity of the release's sign-off. Read by this
# script, the sign-off's TT SPEF left routed clock nets without parasitics
# (clknet_leaf_97_clk, run 18), while the flow's extraction gave the
# sign-off's clock figure exactly, so the flow's SPEF is read.
SIGNOFF_NAME ?= pimc_2_1
CLOCK_POWER := env POWER_ODB=$(BUILD)/6_final.odb POWER_SPEF=$(BUILD)/6_final.spef \
	POWER_ACTIVITY=build/signoff/$(SIGNOFF_NAME)/activity/activity.tcl \
	POWER_TABLE=$(BUILD)/reports/clock_power.tsv $(OPENROAD) scripts/clock_power.tcl

clock-power: $(BUILD)/6_final.odb
	$(CLOCK_POWER)

# Routed clock wire by role, from the role table of clock-power
clock-wires: $(BUILD)/6_final.odb
	$(ODB_PY) scripts/clock_wires.py $< $(BUILD)/reports/clock_power.tsv

# Each release's sign-off, recorded, followed by the project's own checks
# on its database. Every step runs, and the target fails if any of them
# failed. Release 2.0 holds every pin of the clock tree to the limit, the
# earlier releases report the tree's slews only.

RELEASE_STEPS := \
	"signoff run signoff/pimc.toml --record -j 8" \
	"env CLOCK_MODE=func STAGE_ODB=$(BUILD)/6_final.odb STAGE_SPEF=$(BUILD)/6_final.spef REPORTS=$(BUILD)/reports/clock_final $(OPENROAD) scripts/clock_slews.tcl" \
	"env CLOCK_MODE=shift STAGE_ODB=$(BUILD)/6_final.odb STAGE_SPEF=$(BUILD)/6_final.spef REPORTS=$(BUILD)/reports/clock_final $(OPENROAD) scripts/clock_slews.tcl" \
	"$(ODB_PY) scripts/check_fanout.py $(BUILD)/1_synth.odb" \
	"$(ODB_PY) scripts/check_fanout.py $(BUILD)/6_final.odb" \
	"$(ODB_PY) scripts/check_balance.py $(BUILD)/6_final.odb $(BUILD)/6_final.spef" \
	"$(ODB_PY) scripts/check_slvt.py $(BUILD)/6_final.odb" \
	"$(ODB_PY) scripts/check_floorplan.py $(BUILD)/2_floorplan.odb $(BUILD)/6_final.odb" \
	"$(ODB_PY) scripts/scan_shift.py $(BUILD)/6_final.odb --work $(BUILD)/scan_final" \
	"python3 scripts/reset_x.py $(BUILD)/1_synth.v $(BUILD)/reset_x"

ECO_STEPS := \
	"signoff run signoff/pimc_eco.toml --record -j 8 -D build=$(BUILD)" \
	"env CLOCK_MODE=func STAGE_ODB=$(BUILD)/7_fanout.odb STAGE_SPEF=$(BUILD)/7_fanout.spef REPORTS=$(BUILD)/reports/eco $(OPENROAD) scripts/clock_slews.tcl" \
	"env CLOCK_MODE=shift STAGE_ODB=$(BUILD)/7_fanout.odb STAGE_SPEF=$(BUILD)/7_fanout.spef REPORTS=$(BUILD)/reports/eco $(OPENROAD) scripts/clock_slews.tcl" \
	"$(ODB_PY) scripts/check_fanout.py $(ECO)/1_synth.odb" \
	"$(ODB_PY) scripts/check_fanout.py $(BUILD)/7_fanout.odb" \
	"$(ODB_PY) scripts/check_balance.py $(BUILD)/7_fanout.odb $(BUILD)/7_fanout.spef" \
	"$(ODB_PY) scripts/check_slvt.py $(BUILD)/7_fanout.odb" \
	"$(ODB_PY) scripts/check_floorplan.py $(BUILD)/2_floorplan.odb $(BUILD)/7_fanout.odb" \
	"$(ODB_PY) scripts/scan_shift.py $(BUILD)/7_fanout.odb --work $(BUILD)/scan_eco" \
	"python3 scripts/reset_x.py $(ECO)/1_synth.v $(ECO)/reset_x"

R2_STEPS := \
	"signoff run signoff/pimc_2.toml --record -j 8 -D build=$(BUILD)" \
	"env CLOCK_MODE=func CLOCK_SLEW_LIMIT=60 STAGE_ODB=$(BUILD)/6_final.odb STAGE_SPEF=$(BUILD)/6_final.spef REPORTS=$(BUILD)/reports/clock $(OPENROAD) scripts/clock_slews.tcl" \
	"env CLOCK_MODE=shift CLOCK_SLEW_LIMIT=60 STAGE_ODB=$(BUILD)/6_final.odb STAGE_SPEF=$(BUILD)/6_final.spef REPORTS=$(BUILD)/reports/clock $(OPENROAD) scripts/clock_slews.tcl" \
	"$(ODB_PY) scripts/check_fanout.py $(BUILD)/1_synth.odb" \
	"$(ODB_PY) scripts/check_fanout.py $(BUILD)/6_final.odb" \
	"$(ODB_PY) scripts/check_balance.py $(BUILD)/6_final.odb $(BUILD)/6_final.spef" \
	"$(ODB_PY) scripts/check_slvt.py $(BUILD)/6_final.odb" \
	"$(ODB_PY) scripts/check_floorplan.py $(BUILD)/2_floorplan.odb $(BUILD)/6_final.odb" \
	"$(ODB_PY) scripts/scan_shift.py $(BUILD)/6_final.odb --work $(BUILD)/scan_final" \
	"python3 scripts/reset_x.py $(BUILD)/1_synth.v $(BUILD)/reset_x"

R21_STEPS := \
	"signoff run signoff/pimc_2_1.toml --record -j 8 -D build=$(BUILD)" \
	"$(CLOCK_POWER)" \
	"env CLOCK_MODE=func CLOCK_SLEW_LIMIT=60 STAGE_ODB=$(BUILD)/6_final.odb STAGE_SPEF=$(BUILD)/6_final.spef REPORTS=$(BUILD)/reports/clock $(OPENROAD) scripts/clock_slews.tcl" \
	"env CLOCK_MODE=shift CLOCK_SLEW_LIMIT=60 STAGE_ODB=$(BUILD)/6_final.odb STAGE_SPEF=$(BUILD)/6_final.spef REPORTS=$(BUILD)/reports/clock $(OPENROAD) scripts/clock_slews.tcl" \
	"$(ODB_PY) scripts/check_fanout.py $(BUILD)/1_synth.odb" \
	"$(ODB_PY) scripts/check_fanout.py $(BUILD)/6_final.odb" \
	"$(ODB_PY) scripts/check_balance.py $(BUILD)/6_final.odb $(BUILD)/6_final.spef" \
	"$(ODB_PY) scripts/check_slvt.py $(BUILD)/6_final.odb" \
	"$(ODB_PY) scripts/check_floorplan.py $(BUILD)/2_floorplan.odb $(BUILD)/6_final.odb" \
	"$(ODB_PY) scripts/scan_shift.py $(BUILD)/6_final.odb --work $(BUILD)/scan_final" \
	"python3 scripts/reset_x.py $(BUILD)/1_synth.v $(BUILD)/reset_x"

# Release 1.0 keeps its four history registers at 36 loads, the miss that
# release 1.1 fixes. Its fanout checks still run and print, and are counted
# as known misses of that release.
ifeq ($(RELEASE),1.0)
KNOWN_MISSES := \
	"$(ODB_PY) scripts/check_fanout.py $(BUILD)/1_synth.odb" \
	"$(ODB_PY) scripts/check_fanout.py $(BUILD)/6_final.odb"
endif

# Every step runs, and the list fails if one failed that is not a known miss
define run_steps
	@passed=0; failed=0; known=0; results=""; start=$$(date +%s); \
	for step in $(1); do \
	    echo "=== $$step"; \
	    if $$step; then result=passed; passed=$$((passed + 1)); \
	    else \
	        result=FAILED; \
	        for miss in $(KNOWN_MISSES); do [ "$$miss" = "$$step" ] && result="known miss"; done; \
	        if [ "$$result" = FAILED ]; then failed=$$((failed + 1)); else known=$$((known + 1)); fi; \
	    fi; \
	    echo "=== $$result: $$step"; \
	    results="$$results$$result  $$step\n"; \
	done; \
	printf '%b' "$$results"; \
	echo "$(2): $$(( $$(date +%s) - start )) s, $$passed passed, $$known known misses, $$failed failed"; \
	test $$failed -eq 0
endef

# make signoff builds release 2.1 from the patched RTL of release 1.1 in
# $(R21), and runs its sign-off and the project's checks on its database.
# make signoff-2.0 does the same for release 2.0 in $(R2).
signoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory BUILD=$(R21) RELEASE=2.1 signoff-steps-2.1; rc=$$?; \
	echo "make signoff took $$(( $$(date +%s) - start )) s"; exit $$rc

signoff-2.1: signoff

signoff-2.0:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory BUILD=$(R2) RELEASE=2.0 signoff-steps-2.0; rc=$$?; \
	echo "make signoff-2.0 took $$(( $$(date +%s) - start )) s"; exit $$rc

signoff-steps-2.1: $(BUILD)/6_final.gds $(BUILD)/1_synth.odb
	$(call run_steps,$(R21_STEPS),release 2.1 sign-off and project checks)

signoff-steps-2.0: $(BUILD)/6_final.gds $(BUILD)/1_synth.odb
	$(call run_steps,$(R2_STEPS),release 2.0 sign-off and project checks)

# Releases 1.0 and 1.1 as one chain, release 1.0 and the release 1.1 ECO on
# its database, with the sign-off of release 1.0 beside the ECO.
signoff-1.1:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 2 signoff-release signoff-eco; rc=$$?; \
	echo "make signoff-1.1 took $$(( $$(date +%s) - start )) s"; exit $$rc

signoff-release: $(BUILD)/6_final.gds
	$(call run_steps,$(RELEASE_STEPS),release 1.0 sign-off and project checks)

signoff-eco: $(BUILD)/7_fanout.gds $(ECO)/1_synth.odb
	$(call run_steps,$(ECO_STEPS),release 1.1 sign-off and project checks)

# Release runs judge the release bars against the committed records and
# write nothing. Each release runs even when an earlier one fails.
release-1.0: $(BUILD)/6_final.gds
	signoff run signoff/pimc.toml --release -j 8

release-1.1: $(BUILD)/7_fanout.gds $(ECO)/1_synth.v
	signoff run signoff/pimc_eco.toml --release -j 8 -D build=$(BUILD)

release-2.0:
	@$(MAKE) --no-print-directory BUILD=$(R2) RELEASE=2.0 $(R2)/6_final.gds
	signoff run signoff/pimc_2.toml --release -j 8 -D build=$(R2)

release-2.1:
	@$(MAKE) --no-print-directory BUILD=$(R21) RELEASE=2.1 $(R21)/6_final.gds
	signoff run signoff/pimc_2_1.toml --release -j 8 -D build=$(R21)

release:
	@$(MAKE) --no-print-directory release-1.0; first=$$?; \
	$(MAKE) --no-print-directory release-1.1; second=$$?; \
	$(MAKE) --no-print-directory release-2.0; third=$$?; \
	$(MAKE) --no-print-directory release-2.1; fourth=$$?; \
	test $$first -eq 0 && test $$second -eq 0 && test $$third -eq 0 && test $$fourth -eq 0

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# The testbench on the frozen RTL and on the patched copy of release 1.1,
# the flow through placement with its own checks after global and detailed
# placement, the early sign-off of the placed database, the floorplan and
# scan check, the scan shift simulation through every chain and the
# four-state reset simulation. The keep-outs are judged only once the cells
# are legalized.

CI_STEPS := signoff-function signoff-eco-bench signoff-2.0-lock signoff-2.1-lock flow-check-global flow-check-place signoff-early check-floorplan check-scan check-reset

ci:
	@passed=0; failed=0; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "ci took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:
