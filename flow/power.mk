# Power by unit and class

# The sign-off's own netlist, parasitics, port loads and workload activity
# are timed twice: once as the sign-off did, and once with every pin off a
# clock net held still, which leaves each register its clock pin's power.
SIGNOFF_DIR ?= build/signoff/$(TOP)
POWER_BREAKDOWN ?= $(BUILD)/power_breakdown
POWER_TIMER ?= sta -no_init -no_splash -exit

power_session = CELL_LIB=$(LIB_TYPICAL) SRAM_LIB=$(SIGNOFF_DIR)/power/macro0.lib NETLIST=$(SIGNOFF_DIR)/layout/final.v \
  TOP=$(TOP) SPEF=$(SIGNOFF_DIR)/parasitics/tt_025C_1v80.spef PORTS_SDC=$(SIGNOFF_DIR)/power/ports.sdc \
  ACTIVITY=$(SIGNOFF_DIR)/activity/activity.tcl CLOCK_GROUPS=$(SIGNOFF_DIR)/power/clocks.log SESSION=$(1) \
  REPORT=$(POWER_BREAKDOWN)/$(1).tsv $(POWER_TIMER) flow/power_breakdown.tcl 2>&1 | tee $(POWER_BREAKDOWN)/$(1).log

.PHONY: power-breakdown
power-breakdown: $(SRAM_LIB_TYPICAL) flow/power_breakdown.tcl flow/power_breakdown.py
	@mkdir -p $(POWER_BREAKDOWN)
	$(call power_session,workload)
	$(call power_session,clock)
	python3 flow/power_breakdown.py --signoff $(SIGNOFF_DIR) --sessions $(POWER_BREAKDOWN) \
	  --limits signoff/$(TOP).limits.toml --cell-lib $(LIB_TYPICAL) --sram-view $(SRAM_LIB_TYPICAL) \
	  --out $(POWER_BREAKDOWN) 2>&1 | tee $(POWER_BREAKDOWN)/breakdown.log
