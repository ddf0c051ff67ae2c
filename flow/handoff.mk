# Hand-off views

# Three sets of views are built from routed layouts: metal, from the
# metal-only ECO of release 1.2, which is what goes to the chip, eco, from
# the kit-update ECO under it, and frozen, from the signed-off frozen
# layout. Each set holds the GDS, the abstract, a timing model per corner,
# the netlist, the SPEF per corner and the SDC per mode. The two ECO sets
# are timed on the updated kit's cell libraries and extracted with its
# rules; the SRAM views are the same in all.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_SETS := metal eco frozen
ECO ?= build/eco
METAL ?= build/metal
MODEL_SDC := $(HANDOFF)/$(TOP)_model.sdc
STATIC_TIMER ?= sta -no_init -no_splash -exit
OPEN_LAYOUT ?= openroad -no_init -no_splash -exit

# Inputs of each set
frozen_layout := $(FINAL)
frozen_kit := $(KIT_LIB_DIR)
frozen_rules := $(PDK_ROOT)/sky130A/libs.tech/openlane
frozen_ready := $(FINAL)/$(TOP).def $(FINAL)/$(TOP).gds
eco_layout := $(ECO)/final
eco_kit := $(ECO)/kit
eco_rules := $(ECO)/kit
eco_ready := $(ECO)/kit/banned.txt $(ECO)/final/$(TOP).def $(ECO)/final/$(TOP).gds
metal_layout := $(METAL)/final
metal_kit := $(ECO)/kit
metal_rules := $(ECO)/kit
metal_ready := $(ECO)/kit/banned.txt $(METAL)/final/$(TOP).def $(METAL)/final/$(TOP).gds

# Corners
# Slow is extracted with the maximum rules, fast with the minimum and
# typical with the nominal ones.
corner_sram_ss_100C_1v60 := $(SRAM_LIB)
corner_sram_tt_025C_1v80 := $(SRAM_LIB_TYPICAL)
corner_sram_ff_n40C_1v95 := $(SRAM_LIB_FAST)
corner_spef_ss_100C_1v60 := slow
corner_spef_ff_n40C_1v95 := fast
corner_rc_ss_100C_1v60 := max
corner_rc_tt_025C_1v80 := nom
corner_rc_ff_n40C_1v95 := min
corner_cells = $($(1)_kit)/sky130_fd_sc_hd__$(2).lib
corner_rules = $($(1)_rules)/rules.openrcx.sky130A.$(corner_rc_$(2)).calibre

view_files = $(addprefix $(HANDOFF)/$(1)/$(TOP),.gds .lef .v _insertion.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))
view_sdc = $(HANDOFF)/$(1)/$(TOP)_$(2)_$(3).sdc

.PHONY: handoff check-handoff handoff-trial $(foreach set,$(HANDOFF_SETS),handoff-$(set) check-handoff-$(set) trial-$(set))
handoff: $(foreach set,$(HANDOFF_SETS),handoff-$(set))
check-handoff: $(foreach set,$(HANDOFF_SETS),check-handoff-$(set)) check-handoff-planted
handoff-trial: $(foreach set,$(HANDOFF_SETS),trial-$(set))

# Drop the input drivers from the models' SDC
$(MODEL_SDC): $(SDC)
	@mkdir -p $(dir $@)
	sed '/^set_driving_cell /d' $< > $@

# Timing model of one corner
# The flow extracts no typical corner, so that session extracts it with the
# set's nominal rules and writes its SPEF.
define model_recipe
	@mkdir -p $(dir $@) $(HANDOFF)/logs $(HANDOFF)/work/$(1)
	INPUT=$($(1)_layout)/$(TOP).odb CORNER=$* CORNER_LIB=$(call corner_cells,$(1),$*) CORNER_SRAM_LIB=$(corner_sram_$*) \
	  SPEF=$(HANDOFF)/$(1)/$(TOP)_$*.spef $(2) MODEL_SDC=$(MODEL_SDC) LIBERTY=$@ INSERTION=$(HANDOFF)/work/$(1)/$*.insertion \
	  bash -c 'time $(LAYOUT) flow/handoff.tcl' 2>&1 | tee $(HANDOFF)/logs/$(1)_$*.log
endef

define view_rules
handoff-$(1): $(call view_files,$(1))

$(HANDOFF)/stamps/$(1).sha: $($(1)_ready) FORCE
	$$(call stamp,$($(1)_layout)/$(TOP).odb $($(1)_layout)/$(TOP).v $($(1)_layout)/$(TOP).slow.spef \
	  $($(1)_layout)/$(TOP).fast.spef $(foreach corner,$(HANDOFF_CORNERS),$(call corner_cells,$(1),$(corner)) \
	  $(corner_sram_$(corner))) $(call corner_rules,$(1),tt_025C_1v80) flow/handoff.tcl $(SDC),$(HANDOFF_CORNERS) $(HANDOFF_MODES))

# Abstract
$(HANDOFF)/$(1)/$(TOP).lef: $(HANDOFF)/stamps/$(1).sha
	@mkdir -p $$(dir $$@) $(HANDOFF)/logs
	INPUT=$($(1)_layout)/$(TOP).odb ABSTRACT=$$@ bash -c 'time $$(LAYOUT) flow/handoff.tcl' 2>&1 | tee $(HANDOFF)/logs/$(1)_lef.log

# Layout, netlist and the flow's SPEF, copied under the corner's name
$(HANDOFF)/$(1)/$(TOP).gds: $($(1)_layout)/$(TOP).gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@
$(HANDOFF)/$(1)/$(TOP).v: $(HANDOFF)/stamps/$(1).sha
	@mkdir -p $$(dir $$@)
	cp $($(1)_layout)/$(TOP).v $$@
$(HANDOFF)/$(1)/$(TOP)_ss_100C_1v60.spef $(HANDOFF)/$(1)/$(TOP)_ff_n40C_1v95.spef: $(HANDOFF)/$(1)/$(TOP)_%.spef: $(HANDOFF)/stamps/$(1).sha
	@mkdir -p $$(dir $$@)
	cp $($(1)_layout)/$(TOP).$$(corner_spef_$$*).spef $$@

# Timing models
$(HANDOFF)/$(1)/$(TOP)_ss_100C_1v60.lib $(HANDOFF)/$(1)/$(TOP)_ff_n40C_1v95.lib: $(HANDOFF)/$(1)/$(TOP)_%.lib: \
  $(HANDOFF)/$(1)/$(TOP)_%.spef $(HANDOFF)/stamps/$(1).sha $(MODEL_SDC)
	$$(call model_recipe,$(1))
$(HANDOFF)/$(1)/$(TOP)_tt_025C_1v80.lib: $(HANDOFF)/$(1)/$(TOP)_%.lib: $(HANDOFF)/stamps/$(1).sha $(MODEL_SDC)
	$$(call model_recipe,$(1),RULES=$(call corner_rules,$(1),tt_025C_1v80))
$(HANDOFF)/$(1)/$(TOP)_tt_025C_1v80.spef: $(HANDOFF)/$(1)/$(TOP)_tt_025C_1v80.lib ;

# Clock insertion delays, gathered from the model sessions
$(HANDOFF)/$(1)/$(TOP)_insertion.tcl: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(TOP)_$(corner).lib)
	{ echo '# $(TOP) clock insertion delays'; echo '#'; \
	  echo '# Generated by flow/handoff.tcl from the routed layout, in the sessions that'; \
	  echo '# write the timing models: the mean clock arrival at the registers in ns,'; \
	  echo '# midway between early and late, from an undriven edge at the clock pin.'; \
	  cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/work/$(1)/$(corner).insertion); } > $$@

endef

# Constraints of one mode at one corner
# Each is written in a session of its own with that corner alone loaded,
# and counts every budget from the mean clock arrival measured there.
define sdc_rule
$(call view_sdc,$(1),$(2),$(3)): $(HANDOFF)/stamps/$(1).sha $(HANDOFF)/$(1)/$(TOP)_$(3).spef flow/handoff_sdc.tcl
	@mkdir -p $$(dir $$@) $(HANDOFF)/logs
	INPUT=$($(1)_layout)/$(TOP).odb MODE=$(2) CORNER=$(3) CORNER_LIB=$(call corner_cells,$(1),$(3)) \
	  CORNER_SRAM_LIB=$(corner_sram_$(3)) SPEF=$(HANDOFF)/$(1)/$(TOP)_$(3).spef SDC_VIEW=$$@ \
	  bash -c 'time $$(LAYOUT) flow/handoff_sdc.tcl' 2>&1 | tee $(HANDOFF)/logs/$(1)_$(2)_$(3)_sdc.log
endef

$(foreach set,$(HANDOFF_SETS),$(eval $(call view_rules,$(set))))
$(foreach set,$(HANDOFF_SETS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call sdc_rule,$(set),$(mode),$(corner))))))

# Flat port timing of a set's netlist and SPEF
# One session per mode and corner, with the project's SDC through the
# sign-off command's helper as sign-off reads it, or with the view's own.
define flat_rule
$(HANDOFF)/check/$(1)/$(2)_$(3)_$(4).tsv: $(HANDOFF)/$(1)/$(TOP).v $(HANDOFF)/$(1)/$(TOP)_$(4).spef \
  $(if $(filter view,$(2)),$(call view_sdc,$(1),$(3),$(4)),$(SDC)) chip/flat.tcl chip/port_slacks.tcl
	@mkdir -p $$(dir $$@) $(HANDOFF)/logs
	@echo "check-handoff: $(1) netlist, $(3) mode at $(4) with the $(2) SDC"
	CELL_LIB=$(call corner_cells,$(1),$(4)) SRAM_LIB=$(corner_sram_$(4)) NETLIST=$(HANDOFF)/$(1)/$(TOP).v \
	  SPEF=$(HANDOFF)/$(1)/$(TOP)_$(4).spef MODE=$(3) CONSTRAINTS=$(if $(filter view,$(2)),$(call view_sdc,$(1),$(3),$(4)),$(SDC)) \
	  REPORT=$$@ $(STATIC_TIMER) chip/flat.tcl > $(HANDOFF)/logs/$(1)_flat_$(2)_$(3)_$(4).log 2>&1
endef
flat_tables = $(foreach kind,project view,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/check/$(1)/$(kind)_$(mode)_$(corner).tsv)))

# Integration trial of a set
# A small top holds the block as its only macro, joins its supply from a
# grid of its own and routes to its pins, then times the ports with the
# block's timing model at every corner.
define trial_rules
$(HANDOFF)/trial/$(1)/1_floorplan.odb: $(HANDOFF)/$(1)/$(TOP).lef chip/floorplan.tcl chip/dharana_qm_trial.v
	@mkdir -p $$(dir $$@) $(HANDOFF)/logs
	BLOCK_LEF=$(HANDOFF)/$(1)/$(TOP).lef OUTPUT=$(HANDOFF)/trial/$(1)/1_floorplan \
	  bash -c 'time $$(LAYOUT) chip/floorplan.tcl' 2>&1 | tee $(HANDOFF)/logs/$(1)_trial_floorplan.log
$(HANDOFF)/trial/$(1)/2_route.odb: $(HANDOFF)/trial/$(1)/1_floorplan.odb chip/route.tcl
	INPUT=$$< OUTPUT=$(HANDOFF)/trial/$(1)/2_route REPORTS=$(HANDOFF)/trial/$(1) \
	  bash -c 'time $$(LAYOUT) chip/route.tcl' 2>&1 | tee $(HANDOFF)/logs/$(1)_trial_route.log
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/trial/$(1)/$(corner).tsv): $(HANDOFF)/trial/$(1)/%.tsv: \
  $(HANDOFF)/trial/$(1)/2_route.odb $(HANDOFF)/$(1)/$(TOP)_%.lib $(HANDOFF)/$(1)/$(TOP)_insertion.tcl \
  chip/trial.sdc chip/timing.tcl chip/port_slacks.tcl
	CELL_LIB=$$(call corner_cells,$(1),$$*) BLOCK_LIB=$(HANDOFF)/$(1)/$(TOP)_$$*.lib INPUT=$(HANDOFF)/trial/$(1)/2_route.odb \
	  RULES=$$(call corner_rules,$(1),$$*) INSERTION=$(HANDOFF)/$(1)/$(TOP)_insertion.tcl CORNER=$$* \
	  OUTPUT=$(HANDOFF)/trial/$(1)/$$* bash -c 'time $$(LAYOUT) chip/timing.tcl' 2>&1 | tee $(HANDOFF)/logs/$(1)_trial_$$*.log

trial-$(1): $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/trial/$(1)/$(corner).tsv \
  $(HANDOFF)/check/$(1)/project_func_$(corner).tsv)
	python3 chip/compare.py trial --flat $(HANDOFF)/check/$(1) --trial $(HANDOFF)/trial/$(1) \
	  --corners $(HANDOFF_CORNERS) --out $(HANDOFF)/trial/$(1)/ports.rst 2>&1 | tee $(HANDOFF)/logs/$(1)_trial.log
endef

# View checks of a set
# The abstract, the models and the SDC views load in the open tools and
# agree on the pins, and the view's SDC times every port of the flat block
# as the project's SDC does at every corner and mode.
define check_rules
check-handoff-$(1): handoff-$(1) $(call flat_tables,$(1))
	VIEWS=$(HANDOFF)/$(1) LIBERTY_FILES="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(TOP)_$(corner).lib)" \
	  SDC_FILES="$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call view_sdc,$(1),$(mode),$(corner))))" \
	  $(OPEN_LAYOUT) flow/check_views.tcl 2>&1 | tee $(HANDOFF)/logs/$(1)_check_views.log
	python3 chip/compare.py views --dir $(HANDOFF)/check/$(1) --views $(HANDOFF)/$(1) --top $(TOP) \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  2>&1 | tee $(HANDOFF)/logs/$(1)_check_sdc.log
endef

# Parts of the clock insertion delay
# The insertion table counts from an undriven edge at the clock pin and
# with the flow's extraction, the sign-off from the SDC's driver and its own
# extraction. Each step from one to the other is measured in a session of
# its own at the slow corner, on the ECO set; SIGNOFF_PARASITICS names the
# SPEF that the ECO's sign-off extracted.
SIGNOFF_PARASITICS ?= build/signoff/$(TOP)-eco/parasitics/ss_100C_1v60.spef
CLOCK_PARTS := $(HANDOFF)/clock_parts
clock_part = CELL_LIB=$(call corner_cells,eco,ss_100C_1v60) SRAM_LIB=$(SRAM_LIB) NETLIST=$(HANDOFF)/eco/$(TOP).v TOP=$(TOP) \
  LABEL='$(1)' CONSTRAINTS=$(2) SPEF=$(3) DERATE=$(4) REPORT=$(CLOCK_PARTS)/$(5).tsv \
  $(STATIC_TIMER) chip/clock_parts.tcl > $(CLOCK_PARTS)/$(5).log 2>&1
.PHONY: clock-parts
clock-parts: $(HANDOFF)/eco/$(TOP).v $(HANDOFF)/eco/$(TOP)_ss_100C_1v60.spef $(MODEL_SDC) chip/clock_parts.tcl
	@test -f $(SIGNOFF_PARASITICS) || { echo "clock-parts: FAIL no sign-off parasitics at $(SIGNOFF_PARASITICS)"; exit 1; }
	@mkdir -p $(CLOCK_PARTS)
	$(call clock_part,no driver and the flow extraction: the insertion table,$(MODEL_SDC),$(HANDOFF)/eco/$(TOP)_ss_100C_1v60.spef,1,1_model)
	$(call clock_part,the SDC buf_4 driver on the clock port,$(SDC),$(HANDOFF)/eco/$(TOP)_ss_100C_1v60.spef,1,2_driver)
	$(call clock_part,the same without the 5% derates,$(SDC),$(HANDOFF)/eco/$(TOP)_ss_100C_1v60.spef,0,3_no_derate)
	$(call clock_part,the driver and the sign-off extraction,$(SDC),$(SIGNOFF_PARASITICS),1,4_signoff)
	@{ printf 'step\tclk_core\tclk_line\n'; cat $(CLOCK_PARTS)/[1-4]_*.tsv; } | tee $(CLOCK_PARTS)/table.tsv

# Planted faults for the view check
# Copies of the ECO set's func view at the slow corner must fail the
# check: one counting from a clk_core arrival 12 ps late in its budgets and
# its header, one 5 ps late in its budgets alone, and one whose header
# alone is 12 ps off.
PLANTED_VIEW := $(call view_sdc,eco,func,ss_100C_1v60)
PLANTED_TABLE := $(HANDOFF)/check/eco/project_func_ss_100C_1v60.tsv
.PHONY: check-handoff-planted
check-handoff-planted: $(PLANTED_VIEW) $(PLANTED_TABLE) chip/plant_view.py chip/planted_views.sh chip/compare.py
	@export PLANTED=$(HANDOFF)/planted TOP=$(TOP) MODE=func CORNER=ss_100C_1v60 VIEW_SDC=$(PLANTED_VIEW) \
	  PROJECT_TABLE=$(PLANTED_TABLE) STATIC_TIMER="$(STATIC_TIMER)" CELL_LIB=$(call corner_cells,eco,ss_100C_1v60) \
	  SRAM_LIB=$(SRAM_LIB) NETLIST=$(HANDOFF)/eco/$(TOP).v SPEF=$(HANDOFF)/eco/$(TOP)_ss_100C_1v60.spef; \
	chip/planted_views.sh late 0.012 0.012 'ps off the measured mean arrival' && \
	chip/planted_views.sh budgets 0.005 0 'with the view.s SDC' && \
	chip/planted_views.sh header 0 0.012 'ps off the measured mean arrival'

$(foreach set,$(HANDOFF_SETS),$(foreach kind,project view,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call flat_rule,$(set),$(kind),$(mode),$(corner)))))))
$(foreach set,$(HANDOFF_SETS),$(eval $(call trial_rules,$(set))) $(eval $(call check_rules,$(set))))
