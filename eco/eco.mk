# Kit-update ECO

# The update is derived from the installed kit into the build, and the ECO
# edits the frozen routed database, which make builds first.
ECO ?= build/eco
ECO_KIT := $(ECO)/kit
ECO_FINAL := $(ECO)/final
ECO_LIB_SLOW := $(ECO_KIT)/$(notdir $(LIB_SLOW))
ECO_LIB_FAST := $(ECO_KIT)/$(notdir $(LIB_FAST))
ECO_KIT_SOURCES := $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST) $(PLATFORM_DIR)/setRC.tcl \
  $(foreach rules,max nom min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rules).calibre)
ECO_KIT_FILES := $(ECO_KIT)/banned.txt $(ECO_KIT)/banned_kinds.txt $(ECO_KIT)/set_rc.tcl \
  $(ECO_LIB_SLOW) $(ECO_KIT)/$(notdir $(LIB_TYPICAL)) $(ECO_LIB_FAST) \
  $(foreach rules,max nom min,$(ECO_KIT)/rules.openrcx.sky130A.$(rules).calibre)

.PHONY: eco-kit eco eco-check eco-check-banned eco-tests eco-kit-test eco-check-banned-test eco-edits-test \
  eco-tristate-test equivalence-eco eco-frozen eco-frozen-except
eco-kit: $(ECO_KIT)/banned.txt
$(ECO)/stamps/kit.sha: FORCE
	$(call stamp,eco/derive_kit.py $(ECO_KIT_SOURCES))
$(ECO_KIT_FILES) &: $(ECO)/stamps/kit.sha
	python3 eco/derive_kit.py --pdk-root $(PDK_ROOT) --platform $(PLATFORM_DIR) --out $(ECO_KIT) 2>&1 | tee $(ECO)/kit.log

# ECO on the frozen layout
eco: $(ECO_FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).gds
$(ECO)/stamps/eco.sha: $(FINAL)/$(TOP).def $(ECO_KIT_FILES) FORCE
	$(call stamp,$(FINAL)/$(TOP).odb $(ECO_KIT_FILES) flow/eco_kit.tcl eco/edits.tcl flow/extract.tcl tools/snapshot.tcl \
	  flow/settings.tcl flow/scenes.tcl flow/reports.tcl $(SDC) $(SRAM_LIB) $(SRAM_LIB_FAST),$(DONT_USE))
$(ECO_FINAL)/$(TOP).def: $(ECO)/stamps/eco.sha
	@mkdir -p $(ECO_FINAL) $(ECO)/logs
	INPUT=$(FINAL)/$(TOP).odb KIT=$(ECO_KIT) LIB_SLOW=$(ECO_LIB_SLOW) LIB_FAST=$(ECO_LIB_FAST) \
	  OUTPUT=$(ECO_FINAL)/$(TOP) REPORTS=$(ECO)/reports WORK=$(ECO)/work \
	  bash -c 'time $(LAYOUT) flow/eco_kit.tcl' 2>&1 | tee $(ECO)/logs/eco_kit.log
$(ECO_FINAL)/$(TOP).v: $(ECO_FINAL)/$(TOP).def ;
$(ECO_FINAL)/$(TOP).gds: $(ECO_FINAL)/$(TOP).def flow/gds.py $(SRAM_LEF)
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ -rd top=$(TOP) \
	  -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(TECH_LEF) $(CELL_LEF) $(abspath $(SRAM_LEF))" \
	  -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" 2>&1 | tee $(ECO)/logs/gds.log

# Write the cells that the ECO changed into the frozen table's exceptions
# The names follow the frozen layout, so run this on the final one and
# commit the configuration with it.
eco-frozen-except: $(ECO_FINAL)/$(TOP).def
	python3 eco/frozen_except.py --changes $(ECO)/reports/eco_kit_changes.rpt --config signoff/$(TOP)_eco.toml

# No banned cell in the ECO netlist
eco-check-banned: $(ECO_FINAL)/$(TOP).v $(ECO_KIT)/banned.txt
	python3 eco/check_banned.py --banned $(ECO_KIT)/banned.txt $<

# Equivalence of the ECO netlist with the RTL
equivalence-eco: $(ECO_FINAL)/$(TOP).v
	@mkdir -p $(ECO)/logs
	TOP=$(TOP) NETLIST=$< STAGES=$(BUILD)/synth/stages WORK=$(ECO)/equivalence $(EQUIVALENCE) 2>&1 | tee $(ECO)/logs/equivalence.log

# Worst paths from and into the SRAMs on the ECO layout
# The updated kit's cells at the slow and fast corners, with the ECO's own
# extraction on the updated rules.
.PHONY: sram-paths-eco
sram-paths-eco: $(ECO_FINAL)/$(TOP).def $(ECO_KIT_FILES)
	@mkdir -p $(ECO)/logs $(ECO)/reports
	INPUT=$(ECO_FINAL)/$(TOP).odb SPEF_STEM=$(ECO_FINAL)/$(TOP) REPORTS=$(ECO)/reports \
	  LIB_SLOW=$(ECO_LIB_SLOW) LIB_FAST=$(ECO_LIB_FAST) \
	  $(LAYOUT) flow/report_sram.tcl 2>&1 | tee $(ECO)/logs/sram_paths.log

# Clock arrival by trunk tap and clock gate on the ECO, on the updated kit
.PHONY: clock-taps-eco
clock-taps-eco: $(ECO_FINAL)/$(TOP).def $(ECO_KIT_FILES)
	@mkdir -p $(ECO)/logs $(ECO)/reports
	INPUT=$(ECO_FINAL)/$(TOP).odb SPEF_STEM=$(ECO_FINAL)/$(TOP) REPORTS=$(ECO)/reports \
	  LIB_SLOW=$(ECO_LIB_SLOW) LIB_FAST=$(ECO_LIB_FAST) \
	  $(LAYOUT) flow/report_clock_taps.tcl 2>&1 | tee $(ECO)/logs/clock_taps.log

# The ECO's own checks, with the tests of its scripts
eco-check: eco-tests eco-check-banned equivalence-eco
eco-tests: eco-kit-test eco-check-banned-test eco-tristate-test eco-edits-test

# The sign-off recipe's name for the ECO's own checks
eco-frozen: eco-check

# Expected failures
# Each test passes only when its script fails on the planted case and names
# the fault.

eco-kit-test:
	@rm -rf $(ECO)/kit_test && mkdir -p $(ECO)/kit_test/sky130A/libs.ref/sky130_fd_sc_hd/lib
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  ln -s $(abspath tests/cases/kit_without_xnor3.lib) $(ECO)/kit_test/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib; \
	done
	@if python3 eco/derive_kit.py --pdk-root $(ECO)/kit_test --platform $(PLATFORM_DIR) --out $(ECO)/kit_test/out \
	    > $(ECO)/kit_test/derive.log 2>&1; then \
	  cat $(ECO)/kit_test/derive.log; echo "eco-kit-test: FAIL, the kit update was derived from a kit without a three-input XNOR"; exit 1; \
	fi
	@cat $(ECO)/kit_test/derive.log
	@grep -q "the rule 'three-input XNOR' matches no cell" $(ECO)/kit_test/derive.log || \
	  { echo "eco-kit-test: FAIL, the derivation failed for another reason"; exit 1; }
	@echo "eco-kit-test: PASS, the derivation stops when a rule matches no cell"

eco-check-banned-test: $(ECO_KIT)/banned.txt
	@mkdir -p $(ECO)/logs
	@if python3 eco/check_banned.py --banned $< tests/cases/eco_banned_cell.v > $(ECO)/logs/check_banned_test.log 2>&1; then \
	  cat $(ECO)/logs/check_banned_test.log; echo "eco-check-banned-test: FAIL, the planted banned cell passed"; exit 1; \
	fi
	@cat $(ECO)/logs/check_banned_test.log
	@grep -q "planted is a banned sky130_fd_sc_hd__xor3_1" $(ECO)/logs/check_banned_test.log || \
	  { echo "eco-check-banned-test: FAIL, the planted instance was not named"; exit 1; }
	@echo "eco-check-banned-test: PASS, the planted banned cell is found"

# Split of planted three-input XOR and XNOR cells
# The frozen layout has none, so a chain of two-input cells is merged into
# each, split again by the ECO's own procedure, and the netlist proved
# equal to the RTL.
ECO_EDITS_TEST := $(ECO)/edits_test
$(ECO_EDITS_TEST)/split.v $(ECO_EDITS_TEST)/tristate.odb &: $(FINAL)/$(TOP).def $(ECO_KIT_FILES) eco/edits.tcl eco/test_edits.tcl
	@mkdir -p $(ECO_EDITS_TEST)
	INPUT=$(FINAL)/$(TOP).odb KIT=$(ECO_KIT) LIB_SLOW=$(ECO_LIB_SLOW) WORK=$(ECO_EDITS_TEST) \
	  $(LAYOUT) eco/test_edits.tcl 2>&1 | tee $(ECO_EDITS_TEST)/test_edits.log
eco-edits-test: $(ECO_EDITS_TEST)/split.v
	TOP=$(TOP) NETLIST=$< STAGES=$(BUILD)/synth/stages WORK=$(ECO_EDITS_TEST)/equivalence $(EQUIVALENCE) 2>&1 | \
	  tee $(ECO_EDITS_TEST)/equivalence.log

# The ECO stage stops on a planted tri-state driver
eco-tristate-test: $(ECO_EDITS_TEST)/tristate.odb
	@if INPUT=$< KIT=$(ECO_KIT) LIB_SLOW=$(ECO_LIB_SLOW) LIB_FAST=$(ECO_LIB_FAST) OUTPUT=$(ECO_EDITS_TEST)/tristate \
	    REPORTS=$(ECO_EDITS_TEST)/reports WORK=$(ECO_EDITS_TEST)/work $(LAYOUT) flow/eco_kit.tcl > $(ECO_EDITS_TEST)/tristate.log 2>&1; then \
	  echo "eco-tristate-test: FAIL, the ECO stage ran on with a tri-state driver"; exit 1; \
	fi
	@grep 'eco_kit: ERROR' $(ECO_EDITS_TEST)/tristate.log || true
	@grep -q "eco_kit: ERROR: 1 tri-state drivers.*planted_tristate (sky130_fd_sc_hd__ebufn_1)" $(ECO_EDITS_TEST)/tristate.log || \
	  { echo "eco-tristate-test: FAIL, the ECO stage failed for another reason"; exit 1; }
	@echo "eco-tristate-test: PASS, the ECO stage stops on a tri-state driver"
