# Hand-off views

# The abstract and each corner's timing model come from the routed layout,
# one session apiece. The flow extracts no typical corner, so the typical
# session extracts it with the kit's nominal rules.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RULES_NOMINAL ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
MODEL_SDC := $(BUILD)/views/$(TOP)_model.sdc
corner_lib_ss_100C_1v60 := $(LIB_SLOW)
corner_lib_tt_025C_1v80 := $(LIB_TYPICAL)
corner_lib_ff_n40C_1v95 := $(LIB_FAST)
corner_sram_ss_100C_1v60 := $(SRAM_LIB)
corner_sram_tt_025C_1v80 := $(SRAM_LIB_TYPICAL)
corner_sram_ff_n40C_1v95 := $(SRAM_LIB_FAST)
corner_spef_ss_100C_1v60 := $(FINAL)/$(TOP).slow.spef
corner_spef_tt_025C_1v80 := $(HANDOFF)/$(TOP).typical.spef
corner_spef_ff_n40C_1v95 := $(FINAL)/$(TOP).fast.spef
corner_rules_tt_025C_1v80 := $(RULES_NOMINAL)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
HANDOFF_COPIES := $(addprefix $(HANDOFF)/$(TOP),.gds .v .slow.spef .fast.spef .sdc)

.PHONY: handoff check-handoff
handoff: $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBS) $(HANDOFF_COPIES)

$(STAMPS)/handoff.sha: $(FINAL)/$(TOP).def FORCE
	$(call stamp,$(FINAL)/$(TOP).odb $(FINAL)/$(TOP).slow.spef $(FINAL)/$(TOP).fast.spef flow/handoff.tcl \
	  $(SDC) $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST) $(SRAM_LIB) $(SRAM_LIB_TYPICAL) $(SRAM_LIB_FAST),$(HANDOFF_CORNERS) $(RULES_NOMINAL))

# Drop the input drivers from the models' SDC
$(MODEL_SDC): $(SDC)
	@mkdir -p $(dir $@)
	sed '/^set_driving_cell /d' $< > $@

$(HANDOFF)/$(TOP).lef: $(STAMPS)/handoff.sha
	@mkdir -p $(dir $@) $(LOGS)
	INPUT=$(FINAL)/$(TOP).odb ABSTRACT=$@ bash -c 'time $(LAYOUT) flow/handoff.tcl' 2>&1 | tee $(LOGS)/handoff_lef.log

$(HANDOFF)/$(TOP)_%.lib: $(STAMPS)/handoff.sha | $(MODEL_SDC)
	@mkdir -p $(dir $@) $(LOGS)
	INPUT=$(FINAL)/$(TOP).odb CORNER=$* CORNER_LIB=$(corner_lib_$*) CORNER_SRAM_LIB=$(corner_sram_$*) SPEF=$(corner_spef_$*) \
	  $(if $(corner_rules_$*),RULES=$(corner_rules_$*)) MODEL_SDC=$(MODEL_SDC) LIBERTY=$@ \
	  bash -c 'time $(LAYOUT) flow/handoff.tcl' 2>&1 | tee $(LOGS)/handoff_$*.log
$(HANDOFF)/$(TOP).typical.spef: $(HANDOFF)/$(TOP)_tt_025C_1v80.lib ;

# Copy the signed-off views beside them
$(HANDOFF)/$(TOP).gds: $(FINAL)/$(TOP).gds
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).slow.spef $(HANDOFF)/$(TOP).fast.spef: $(HANDOFF)/%: $(FINAL)/%
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/$(TOP).sdc: $(SDC)
	@mkdir -p $(dir $@)
	sed '1a # Set SIGNOFF_MODE to func or shift before reading this file; without it the flow mode is read.' $< > $@

# Views load in the open timer
check-handoff: handoff
	HANDOFF=$(HANDOFF) LIBERTY_FILES="$(HANDOFF_LIBS)" openroad -no_init -no_splash -exit flow/check_views.tcl 2>&1 | tee $(LOGS)/check_handoff.log

