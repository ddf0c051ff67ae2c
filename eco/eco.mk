# Kit-update ECO

# The update is derived from the installed kit into the build, and the ECO
# reads the frozen routed database without rebuilding it.
ECO ?= build/eco
ECO_KIT := $(ECO)/kit
ECO_FINAL := $(ECO)/final
ECO_LIB_SLOW := $(ECO_KIT)/$(notdir $(LIB_SLOW))
ECO_LIB_FAST := $(ECO_KIT)/$(notdir $(LIB_FAST))
ECO_KIT_SOURCES := $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST) $(PLATFORM_DIR)/setRC.tcl \
  $(foreach rules,max nom min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rules).calibre)

.PHONY: eco-kit eco
eco-kit: $(ECO_KIT)/banned.txt
$(ECO)/stamps/kit.sha: FORCE
	$(call stamp,eco/derive_kit.py $(ECO_KIT_SOURCES))
$(ECO_KIT)/banned.txt: $(ECO)/stamps/kit.sha
	python3 eco/derive_kit.py --pdk-root $(PDK_ROOT) --platform $(PLATFORM_DIR) --out $(ECO_KIT)

eco: $(ECO_FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).gds
$(ECO)/stamps/eco.sha: $(ECO_KIT)/banned.txt FORCE
	$(call stamp,$(FINAL_STAGE).odb $(ECO_KIT)/banned.txt $(ECO_LIB_SLOW) $(ECO_LIB_FAST) flow/eco_kit.tcl \
	  flow/settings.tcl flow/scenes.tcl flow/reports.tcl $(SDC) $(SRAM_LIB) $(SRAM_LIB_FAST),$(DONT_USE))
$(ECO_FINAL)/$(TOP).def: $(ECO)/stamps/eco.sha
	@mkdir -p $(ECO_FINAL) $(ECO)/logs
	INPUT=$(FINAL_STAGE).odb KIT=$(ECO_KIT) LIB_SLOW=$(ECO_LIB_SLOW) LIB_FAST=$(ECO_LIB_FAST) \
	  OUTPUT=$(ECO_FINAL)/$(TOP) REPORTS=$(ECO)/reports bash -c 'time $(LAYOUT) flow/eco_kit.tcl' 2>&1 | tee $(ECO)/logs/eco_kit.log
$(ECO_FINAL)/$(TOP).v: $(ECO_FINAL)/$(TOP).def ;
$(ECO_FINAL)/$(TOP).gds: $(ECO_FINAL)/$(TOP).def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ -rd top=$(TOP) \
	  -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(TECH_LEF) $(CELL_LEF) $(abspath $(SRAM_LEF))" \
	  -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" 2>&1 | tee $(ECO)/logs/gds.log

# The ECO's layout against the frozen one
# The sign-off's frozen check refuses a start equal to the final layout, which
# is what an ECO that needs no repair gives; this comparison stands in then.
.PHONY: eco-frozen
eco-frozen: $(ECO_FINAL)/$(TOP).def $(FINAL)/$(TOP).def
	@if cmp -s $(FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).def; then \
	  echo "eco-frozen: PASS, the ECO layout is the frozen layout unchanged"; \
	else \
	  echo "eco-frozen: FAIL, the ECO layout differs from the frozen one; the sign-off's frozen check judges it"; \
	  exit 1; \
	fi

