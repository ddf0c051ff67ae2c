# Synthesis of dharana_qm

set_thread_count $::env(THREADS)

# Read the slow corner first, since it sets the units, and the SRAM view last
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
set_dont_use $::env(DONT_USE)
read_lef $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL and the flow constraints
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# Build and report
synthesize -stages $::env(SYNTH_DIR)/stages
report_cell_usage -flat
report_design_area
report_wns
report_tns
report_checks -path_count 5 -format end
report_checks -path_count 1

write_netlist -flat $::env(NETLIST)
