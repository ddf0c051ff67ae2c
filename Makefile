# dharana_qm build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := dharana_qm
BUILD ?= build/flow
THREADS ?= 8

include tools/tools.mk

# Kit views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
KIT_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_SRAM_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
LIB_SLOW := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
LIB_TYPICAL := $(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_KIT_LIB := $(KIT_SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LIB := $(BUILD)/views/$(SRAM)_ss_100C_1v60.lib
SRAM_LIB_TYPICAL := $(BUILD)/views/$(SRAM)_tt_025C_1v80.lib
SRAM_LIB_FAST := $(BUILD)/views/$(SRAM)_ff_n40C_1v95.lib
SRAM_LEF := $(BUILD)/views/$(SRAM).lef

# Design sources
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC := constraints/$(TOP).sdc

# Cells kept out of the design: probe and low-power cells, and the enable
# flops, whose scan twins are slow
DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*

export TOP THREADS PLATFORM_DIR TECH_LEF CELL_LEF LIB_SLOW LIB_FAST SRAM_LIB SRAM_LIB_FAST SRAM_LEF SDC DONT_USE RTL_FILES

# Stage outputs
NETLIST := $(BUILD)/synth/$(TOP).v
LAYOUT_STAGES := 1_floorplan 2_scan 3_power 4_global 5_stitch 6_repair 7_place \
  8_cts 9_route_global 10_route_detail 11_eco
layout_db = $(BUILD)/layout/$(1).odb
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

.PHONY: all views synth floorplan place cts route check-floorplan picture clean $(LAYOUT_STAGES) FORCE
all: place

# Content stamps
# A stamp holds the hash of its inputs and the settings named with it, and is
# rewritten only when that hash changes, so a stage runs again only when what
# it reads has changed, never for a newer date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# SRAM views without the pin slew limit and with antenna gate area
# The kit has a typical Liberty view only. The slow and fast views are
# scaled from it by the kit cells' own delay ratios at those corners.
SRAM_VIEWS := $(SRAM_LIB) $(SRAM_LIB_TYPICAL) $(SRAM_LIB_FAST) $(SRAM_LEF)
views: $(SRAM_VIEWS)
$(STAMPS)/views.sha: FORCE
	$(call stamp,flow/sram_views.py $(SRAM_KIT_LIB) $(KIT_SRAM_DIR)/lef/$(SRAM).lef $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST))
$(SRAM_VIEWS) &: $(STAMPS)/views.sha
	@mkdir -p $(dir $@)
	python3 flow/sram_views.py --lib $(SRAM_KIT_LIB) $(SRAM_LIB_TYPICAL) --lef $(KIT_SRAM_DIR)/lef/$(SRAM).lef $(SRAM_LEF)
	python3 flow/sram_views.py --lib $(SRAM_KIT_LIB) $(SRAM_LIB) --corner ss_100C_1v60 \
	  --kit-typical $(LIB_TYPICAL) --kit-corner $(LIB_SLOW) --pick max
	python3 flow/sram_views.py --lib $(SRAM_KIT_LIB) $(SRAM_LIB_FAST) --corner ff_n40C_1v95 \
	  --kit-typical $(LIB_TYPICAL) --kit-corner $(LIB_FAST) --pick min

# Synthesis
synth: $(NETLIST)
$(STAMPS)/synth.sha: $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call stamp,$(RTL_FILES) $(SDC) tools/synth.tcl $(SRAM_LIB) $(SRAM_LEF),$(RTL_FILES) $(DONT_USE))
$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(dir $@) $(LOGS)
	@echo "synthesis: $(TOP) from $(words $(RTL_FILES)) files, content $$(cat $(RTL_FILES) | sha256sum | cut -c1-12)"
	rm -rf $(BUILD)/synth/stages
	SYNTH_DIR=$(BUILD)/synth NETLIST=$@ bash -c 'time $(SYNTHESIZE)' 2>&1 | tee $(LOGS)/synth.log

# Layout stages
# Each stage reads the database of the one before and writes its own, with
# a DEF beside it.
previous_stage = $(if $(filter 1_%,$(1)),,$(word $(shell echo $$(( $(firstword $(subst _, ,$(1))) - 1 ))),$(LAYOUT_STAGES)))

define layout_stage
$(1): $(call layout_db,$(1))
$(STAMPS)/$(1).sha: $(if $(filter 1_floorplan,$(1)),$(NETLIST),$(call layout_db,$(call previous_stage,$(1)))) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/$(2).tcl flow/settings.tcl $(SDC) $(SRAM_LIB) $(SRAM_LIB_FAST) $(SRAM_LEF))
$(call layout_db,$(1)): $(STAMPS)/$(1).sha
	@mkdir -p $$(dir $$@) $(LOGS)
	@echo "layout: stage $(1)"
	NETLIST=$(NETLIST) INPUT=$(if $(call previous_stage,$(1)),$(call layout_db,$(call previous_stage,$(1)))) OUTPUT=$(BUILD)/layout/$(1) \
	  REPORTS=$(BUILD)/reports bash -c 'time $(LAYOUT) flow/$(2).tcl' 2>&1 | tee $(LOGS)/$(1).log
endef

$(eval $(call layout_stage,1_floorplan,floorplan))
$(eval $(call layout_stage,2_scan,scan_swap))
$(eval $(call layout_stage,3_power,power))
$(eval $(call layout_stage,4_global,place_global))
$(eval $(call layout_stage,5_stitch,scan_stitch))
$(eval $(call layout_stage,6_repair,repair))
$(eval $(call layout_stage,7_place,place_detail))
$(eval $(call layout_stage,8_cts,cts))
$(eval $(call layout_stage,9_route_global,route_global))
$(eval $(call layout_stage,10_route_detail,route_detail))
$(eval $(call layout_stage,11_eco,eco))

# The floorplan places the pins from release 1.0's table
$(STAMPS)/1_floorplan.sha: flow/pins_release_1_0.tcl

# Spare cells are added after global placement
$(STAMPS)/4_global.sha: flow/spares.tcl

# Repair builds the reset and test enable trees first, and the ECO releases them
$(STAMPS)/6_repair.sha: flow/reset_tree.tcl
$(STAMPS)/11_eco.sha: flow/reset_tree.tcl

# From the clock tree on, stages time both sign-off modes
$(foreach stage,8_cts 9_route_global 10_route_detail 11_eco,$(eval $(STAMPS)/$(stage).sha: flow/scenes.tcl flow/reports.tcl))

# Repair from the tree on keeps the kit-update ECO's margins by group
$(foreach stage,8_cts 9_route_global 11_eco,$(eval $(STAMPS)/$(stage).sha: flow/margins.tcl))

floorplan: 3_power
place: 7_place
cts: 8_cts
route: 10_route_detail
$(BUILD)/layout/%.def: $(BUILD)/layout/%.odb ;

# Floorplan and scan check on the placed design
PLACED_DEF ?= $(BUILD)/layout/7_place.def
check-floorplan: $(if $(filter $(BUILD)/%,$(PLACED_DEF)),$(PLACED_DEF))
	DEF=$(PLACED_DEF) $(LAYOUT) flow/check_floorplan.tcl
	python3 flow/pin_table.py --table flow/pins_release_1_0.tcl --def $(PLACED_DEF)

# Picture of the placed design
picture: $(BUILD)/$(TOP)_placed.png
$(BUILD)/$(TOP)_placed.png: $(PLACED_DEF) flow/picture.tcl
	DEF=$(PLACED_DEF) IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

# Final views from the routed layout
FINAL := $(BUILD)/final
FINAL_STAGE := $(BUILD)/layout/11_eco
.PHONY: final gds equivalence scan-sim check-flow flow-ci outline
final: $(FINAL)/$(TOP).def
$(FINAL)/$(TOP).def: $(call layout_db,11_eco)
	@mkdir -p $(FINAL)
	cp $(FINAL_STAGE).odb $(FINAL)/$(TOP).odb
	cp $(FINAL_STAGE).v $(FINAL)/$(TOP).v
	cp $(FINAL_STAGE).slow.spef $(FINAL)/$(TOP).slow.spef
	cp $(FINAL_STAGE).fast.spef $(FINAL)/$(TOP).fast.spef
	cp $(FINAL_STAGE).def $@
$(FINAL)/$(TOP).v: $(FINAL)/$(TOP).def ;

# GDS merged from the routed DEF, the cells' and the SRAM's layouts
CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(KIT_SRAM_DIR)/gds/$(SRAM).gds
gds: $(FINAL)/$(TOP).gds
$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).def flow/gds.py $(SRAM_LEF)
	@mkdir -p $(LOGS)
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ -rd top=$(TOP) \
	  -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(TECH_LEF) $(CELL_LEF) $(abspath $(SRAM_LEF))" \
	  -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" 2>&1 | tee $(LOGS)/gds.log

# Equivalence of the routed netlist with the RTL
equivalence: $(FINAL)/$(TOP).v
	TOP=$(TOP) NETLIST=$< STAGES=$(BUILD)/synth/stages WORK=$(BUILD)/equivalence $(EQUIVALENCE) 2>&1 | tee $(LOGS)/equivalence.log

# Scan shift through every chain of the routed netlist
scan-sim: $(FINAL)/$(TOP).v
	python3 tests/scan/run_scan_shift.py --netlist $< --build $(BUILD)/scan_sim \
	  --sram-model tb/$(SRAM).v --threads $(THREADS) 2>&1 | tee $(LOGS)/scan_sim.log

# Routing, constraints, macros, supplies and slack of the routed layout
check-flow: $(FINAL)/$(TOP).def
	INPUT=$(FINAL_STAGE).odb SPEF_STEM=$(FINAL_STAGE) REPORTS=$(BUILD)/reports \
	  $(LAYOUT) flow/check_flow.tcl 2>&1 | tee $(LOGS)/check_flow.log
flow-ci: check-flow equivalence

# Worst paths from and into the SRAMs at the slow and fast corners
.PHONY: sram-paths
sram-paths: $(FINAL)/$(TOP).def
	INPUT=$(FINAL)/$(TOP).odb SPEF_STEM=$(FINAL)/$(TOP) REPORTS=$(BUILD)/reports \
	  $(LAYOUT) flow/report_sram.tcl 2>&1 | tee $(LOGS)/sram_paths.log

# Clock arrival by trunk tap and clock gate on the routed layout
.PHONY: clock-taps
clock-taps: $(FINAL)/$(TOP).def
	INPUT=$(FINAL)/$(TOP).odb SPEF_STEM=$(FINAL)/$(TOP) REPORTS=$(BUILD)/reports \
	  $(LAYOUT) flow/report_clock_taps.tcl 2>&1 | tee $(LOGS)/clock_taps.log

# Outline and utilization after scan, after placement and routed
outline: $(call layout_db,5_stitch) $(call layout_db,7_place)
	@for stage in 5_stitch 7_place 11_eco; do \
	  if [ -f $(BUILD)/layout/$$stage.odb ]; then INPUT=$(BUILD)/layout/$$stage.odb $(LAYOUT) flow/report_outline.tcl | grep '^outline:'; fi; \
	done

include flow/handoff.mk
include eco/eco.mk
include flow/power.mk

clean:
	rm -rf $(BUILD)

# Checks
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 8

.PHONY: ci model unit unit-planted bench bench-signoff early
model:
	model/run_checks.sh

unit:
	tests/unit/run_depth_tree.sh
	tests/unit/run_crossing.sh
	tests/unit/run_race.sh
	tests/unit/run_reset_paths.sh
	tests/unit/run_core.sh
	tests/unit/run_mgmt.sh

# Clock gate enables stuck at 1, stuck at 0 or short of a term, load
# conditions kept in front of gated registers left out, and read-and-clear
# faults, in copies of the RTL; about 40 minutes with one build job, since
# every core fault builds the whole block
unit-planted:
	tests/unit/run_planted.sh
	tests/unit/run_mgmt_planted.sh

# Run clk_core at the period that design.json gives the sign-off's bench
bench:
	period=$$(python3 -c 'import json; print(next(clock["period_ns"] for clock in json.load(open("design.json"))["clocks"] if clock["port"] == "clk_core"))') && \
	  echo "bench: clk_core period $$period ns" && PERIOD_NS=$$period tb/run_bench.sh

# Testbench, coverage and mutants under the sign-off command
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

ci: model unit bench-signoff flow-ci check-floorplan early

# Full sign-off from a clean build: the frozen layout and the kit-update ECO
# to GDS, the project's own scripts for what the command does not measure,
# and the sign-off command on both
.PHONY: signoff signoff-frozen signoff-eco release xcheck
SIGNOFF_FLAGS ?= --record
xcheck:
	$(XCHECK)

signoff:
	rm -rf $(BUILD) $(ECO)
	$(MAKE) gds
	$(MAKE) signoff-frozen
	$(MAKE) eco
	$(MAKE) signoff-eco
	$(MAKE) check-handoff

signoff-frozen: $(FINAL)/$(TOP).gds
	$(MAKE) check-floorplan outline scan-sim xcheck sram-paths
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-eco: $(ECO_FINAL)/$(TOP).gds
	$(MAKE) eco-check sram-paths-eco
	signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release bars on both, after a whole sign-off
release:
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/release
	signoff run signoff/$(TOP)_eco.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release-eco

# Congestion map at global route for runs/
.PHONY: congestion-picture
congestion-picture: $(call layout_db,9_route_global) flow/congestion_picture.tcl
	DEF=$(BUILD)/layout/9_route_global.def IMAGE=$(abspath $(BUILD))/$(TOP)_congestion_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/congestion_picture.tcl
	convert $(BUILD)/$(TOP)_congestion_full.png -resize 720x -colors 64 runs/$(TOP)_congestion.png

# Small picture of the routed layout for runs/ and the README
.PHONY: routed-picture
routed-picture: $(FINAL)/$(TOP).def flow/picture.tcl
	DEF=$< IMAGE=$(BUILD)/$(TOP)_routed_full.png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl
	convert $(BUILD)/$(TOP)_routed_full.png -resize 720x -colors 64 runs/$(TOP)_routed.png
