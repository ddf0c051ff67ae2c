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
SRAM_LIB := $(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(BUILD)/views/$(SRAM).lef

# Design sources
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC := constraints/$(TOP).sdc

# Cells kept out of the design: probe and low-power cells, enable flops
# (whose scan twins are slow), and the cells that the late kit update bans
DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* \
  sky130_fd_sc_hd__xor3_* sky130_fd_sc_hd__xnor3_* \
  sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_* \
  sky130_fd_sc_hd__a2111oi_0 sky130_fd_sc_hd__a211oi_1 sky130_fd_sc_hd__a221oi_1 sky130_fd_sc_hd__a222oi_1 \
  sky130_fd_sc_hd__a22oi_1 sky130_fd_sc_hd__a2bb2oi_1 sky130_fd_sc_hd__a311oi_1 sky130_fd_sc_hd__a31oi_1 \
  sky130_fd_sc_hd__a32oi_1 sky130_fd_sc_hd__a41oi_1 sky130_fd_sc_hd__o2111ai_1 sky130_fd_sc_hd__o211ai_1 \
  sky130_fd_sc_hd__o221ai_1 sky130_fd_sc_hd__o22ai_1 sky130_fd_sc_hd__o2bb2ai_1 sky130_fd_sc_hd__o311ai_0 \
  sky130_fd_sc_hd__o31ai_1 sky130_fd_sc_hd__o32ai_1 sky130_fd_sc_hd__o41ai_1

export TOP THREADS PLATFORM_DIR TECH_LEF CELL_LEF LIB_SLOW SRAM_LIB SRAM_LEF SDC DONT_USE RTL_FILES

# Stage outputs
NETLIST := $(BUILD)/synth/$(TOP).v
LAYOUT_STAGES := 1_floorplan 2_scan 3_power 4_global 5_stitch 6_repair 7_place
layout_db = $(BUILD)/layout/$(1).odb
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

.PHONY: all views synth floorplan place check-floorplan picture clean $(LAYOUT_STAGES) FORCE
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
views: $(SRAM_LIB) $(SRAM_LEF)
$(STAMPS)/views.sha: FORCE
	$(call stamp,flow/sram_views.py $(KIT_SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib $(KIT_SRAM_DIR)/lef/$(SRAM).lef)
$(SRAM_LIB) $(SRAM_LEF) &: $(STAMPS)/views.sha
	@mkdir -p $(dir $@)
	python3 flow/sram_views.py --lib $(KIT_SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_LIB) \
	  --lef $(KIT_SRAM_DIR)/lef/$(SRAM).lef $(SRAM_LEF)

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
	$$(call stamp,$$(filter-out FORCE,$$^) flow/$(2).tcl flow/settings.tcl $(SDC) $(SRAM_LIB) $(SRAM_LEF))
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

floorplan: 3_power
place: 7_place
$(BUILD)/layout/%.def: $(BUILD)/layout/%.odb ;

# Floorplan and scan check on the placed design
PLACED_DEF ?= $(BUILD)/layout/7_place.def
check-floorplan: $(if $(filter $(BUILD)/%,$(PLACED_DEF)),$(PLACED_DEF))
	DEF=$(PLACED_DEF) $(LAYOUT) flow/check_floorplan.tcl

# Picture of the placed design
picture: $(BUILD)/$(TOP)_placed.png
$(BUILD)/$(TOP)_placed.png: $(PLACED_DEF) flow/picture.tcl
	DEF=$(PLACED_DEF) IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

clean:
	rm -rf $(BUILD)
