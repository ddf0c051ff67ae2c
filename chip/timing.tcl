# Integration trial timing at one corner

set_thread_count $::env(THREADS)

# Read the corner's cells, the block's model and the routed top
read_liberty $::env(CELL_LIB)
read_liberty $::env(BLOCK_LIB)
read_db $::env(INPUT)

# Extract the top's wires with the corner's rules
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(OUTPUT).spef
read_spef $::env(OUTPUT).spef

# Read the block's insertion delays and the trial constraints
source $::env(INSERTION)
set ::corner $::env(CORNER)
read_sdc chip/trial.sdc

# Report the clock at the block's pins and the worst paths
foreach clock {clk_core clk_line} {
  report_clock_latency -clock $clock
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min

source chip/port_slacks.tcl
write_port_slacks $::env(OUTPUT).tsv
