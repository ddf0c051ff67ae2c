# Release 1.2: read and clear as a metal-only ECO

# The functional change is a set of patches to copies of rtl/, tb/ and
# model/, so that rtl/ and tb/ keep building release 1.1's base.
METAL ?= build/metal
METAL_SOURCE := $(METAL)/source
METAL_PATCHES := $(sort $(wildcard eco/read_clear_*.patch))
METAL_COPIED := rtl tb model tests design.json

.PHONY: metal-source bench-metal model-metal
metal-source: $(METAL)/design.json

# Copy and patch
$(METAL)/stamps/source.sha: FORCE
	$(call stamp,eco/metal_design.py $(METAL_PATCHES) $(shell find $(METAL_COPIED) -type f | sort))
$(METAL)/design.json: $(METAL)/stamps/source.sha
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r $(METAL_COPIED) $(METAL_SOURCE)/
	for patch in $(METAL_PATCHES); do \
	  echo "metal: applying $$patch"; \
	  patch -p1 -d $(METAL_SOURCE) --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	python3 eco/metal_design.py --source $(METAL_SOURCE) --out $@

# Testbench and reference model on the patched copy
bench-metal: $(METAL)/design.json
	BUILD_DIR=$(abspath $(METAL))/bench $(METAL_SOURCE)/tb/run_bench.sh

model-metal: $(METAL)/design.json
	cd $(METAL_SOURCE) && model/run_checks.sh

# Unit tests of the management unit and of the core on the patched copy
# The patch cannot carry a file mode, so the new script is run through bash.
.PHONY: unit-metal
unit-metal: $(METAL)/design.json
	RTL_DIR=$(abspath $(METAL_SOURCE))/rtl BUILD_DIR=$(abspath $(METAL))/unit_mgmt \
	  bash $(METAL_SOURCE)/tests/unit/run_mgmt.sh
	RTL_DIR=$(abspath $(METAL_SOURCE))/rtl BUILD_DIR=$(abspath $(METAL))/unit_core \
	  $(METAL_SOURCE)/tests/unit/run_core.sh

# Planted read-and-clear faults that the management unit test must catch
# Each fault is made in a copy of the patched RTL; about 2 minutes.
.PHONY: unit-metal-planted
unit-metal-planted: $(METAL)/design.json
	cd $(METAL_SOURCE) && BUILD_DIR=$(abspath $(METAL))/unit_mgmt_planted bash tests/unit/run_mgmt_planted.sh

# Synthesis of the patched RTL, the reference of the metal ECO's checks
METAL_NETLIST := $(METAL)/synth/$(TOP).v
.PHONY: metal-synth metal equivalence-metal
metal-synth: $(METAL_NETLIST)
$(METAL_NETLIST): $(METAL)/design.json $(SRAM_LIB) $(SRAM_LEF) $(SDC) tools/synth.tcl
	@mkdir -p $(METAL)/synth $(METAL)/logs
	rm -rf $(METAL)/synth/stages
	RTL_FILES="$$(ls $(METAL_SOURCE)/rtl/*.sv | sort)" SYNTH_DIR=$(METAL)/synth NETLIST=$@ \
	  bash -c 'time $(SYNTHESIZE)' 2>&1 | tee $(METAL)/logs/synth.log

# ECO on the kit-update layout
METAL_FINAL := $(METAL)/final
metal: $(METAL_FINAL)/$(TOP).def $(METAL_FINAL)/$(TOP).gds
$(METAL)/stamps/metal.sha: $(ECO_FINAL)/$(TOP).def $(ECO_KIT_FILES) FORCE
	$(call stamp,$(ECO_FINAL)/$(TOP).odb $(ECO_KIT_FILES) flow/eco_metal.tcl eco/read_clear.tcl flow/extract.tcl \
	  flow/settings.tcl flow/scenes.tcl flow/reports.tcl $(SDC) $(SRAM_LIB) $(SRAM_LIB_FAST))
$(METAL_FINAL)/$(TOP).def: $(METAL)/stamps/metal.sha
	@mkdir -p $(METAL_FINAL) $(METAL)/logs
	INPUT=$(ECO_FINAL)/$(TOP).odb KIT=$(ECO_KIT) LIB_SLOW=$(ECO_LIB_SLOW) LIB_FAST=$(ECO_LIB_FAST) \
	  OUTPUT=$(METAL_FINAL)/$(TOP) REPORTS=$(METAL)/reports WORK=$(METAL)/work \
	  bash -c 'time $(LAYOUT) flow/eco_metal.tcl' 2>&1 | tee $(METAL)/logs/eco_metal.log
$(METAL_FINAL)/$(TOP).v: $(METAL_FINAL)/$(TOP).def ;
$(METAL_FINAL)/$(TOP).gds: $(METAL_FINAL)/$(TOP).def flow/gds.py $(SRAM_LEF)
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ -rd top=$(TOP) \
	  -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(TECH_LEF) $(CELL_LEF) $(abspath $(SRAM_LEF))" \
	  -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" 2>&1 | tee $(METAL)/logs/gds.log

# Equivalence of the metal ECO's netlist with the patched RTL
equivalence-metal: $(METAL_FINAL)/$(TOP).v $(METAL_NETLIST)
	RTL_FILES="$$(ls $(METAL_SOURCE)/rtl/*.sv | sort)" TOP=$(TOP) NETLIST=$< STAGES=$(METAL)/synth/stages \
	  WORK=$(METAL)/equivalence $(EQUIVALENCE) 2>&1 | tee $(METAL)/logs/equivalence.log

# The project's own checks on the metal ECO
.PHONY: metal-check scan-sim-metal xcheck-metal sram-paths-metal
metal-check: equivalence-metal check-banned-metal scan-sim-metal xcheck-metal sram-paths-metal

# No banned cell in the metal ECO's netlist
.PHONY: check-banned-metal
check-banned-metal: $(METAL_FINAL)/$(TOP).v $(ECO_KIT)/banned.txt
	python3 eco/check_banned.py --banned $(ECO_KIT)/banned.txt $<

# Scan shift through every chain of the metal ECO's netlist
scan-sim-metal: $(METAL_FINAL)/$(TOP).v
	python3 tests/scan/run_scan_shift.py --netlist $< --build $(METAL)/scan_sim \
	  --sram-model tb/$(SRAM).v --threads $(THREADS) 2>&1 | tee $(METAL)/logs/scan_sim.log

# Four-state check of the control outputs on the patched RTL
xcheck-metal: $(METAL)/design.json
	RTL_DIR=$(METAL_SOURCE)/rtl BUILD_DIR=$(abspath $(METAL))/xcheck $(XCHECK) 2>&1 | tee $(METAL)/logs/xcheck.log

# Worst paths from and into the SRAMs on the metal ECO, on the updated kit
sram-paths-metal: $(METAL_FINAL)/$(TOP).def $(ECO_KIT_FILES)
	INPUT=$(METAL_FINAL)/$(TOP).odb SPEF_STEM=$(METAL_FINAL)/$(TOP) REPORTS=$(METAL)/reports \
	  LIB_SLOW=$(ECO_LIB_SLOW) LIB_FAST=$(ECO_LIB_FAST) \
	  $(LAYOUT) flow/report_sram.tcl 2>&1 | tee $(METAL)/logs/sram_paths.log

# Small picture of the metal ECO's layout for runs/ and the README
.PHONY: metal-picture
metal-picture: $(METAL_FINAL)/$(TOP).def flow/picture.tcl
	DEF=$< IMAGE=$(abspath $(METAL))/$(TOP)_metal_routed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl
	convert $(METAL)/$(TOP)_metal_routed_full.png -resize 720x -colors 64 runs/$(TOP)_metal_routed_1_2.png
