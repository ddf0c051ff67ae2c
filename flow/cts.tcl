# Clock tree

source flow/settings.tcl
source flow/reports.tcl
set_thread_count $::env(THREADS)
source flow/scenes.tcl
read_db $::env(INPUT)
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Build the trees
# The SRAM clock pins stay on clk_core, so that the builder takes them as
# sinks of the register tree and balances them with the registers. Taken
# off and hung on the nearest leaves afterwards, the port-1 pins at the ends
# of the channel, up to 850 um from any register, came 0.9 ns late. Every
# gated branch behind the clock gates gets a tree of its own, balanced with
# the rest. The skew bound keeps the builder from spending skew on timing.
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew
file mkdir $::env(REPORTS)
report_cts -out_file $::env(REPORTS)/cts.rpt

# Give a buffer to every gated clock that drives registers directly
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      insert_buffer -net [$net getName] -buffer_cell $clock_buffer -buffer_name [$inst getName].tree -net_name [$net getName].tree
      puts "cts: [$inst getName] drove its registers directly and got a buffer"
      break
    }
  }
}
puts "cts: $gates clock gates"

# Time the ports against the built tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Repair limits, then setup and hold in both modes
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
foreach scene {func_slow func_fast} {
  report_clock_latency -scenes $scene
  report_clock_skew -scenes $scene
}
report_scene_slack $::env(REPORTS)/cts_slack.rpt
report_clock_arrivals $::env(REPORTS)/cts_arrivals.rpt
report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS)/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $::env(REPORTS)/cts_hold.rpt
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} > $::env(REPORTS)/cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/cts_electrical.rpt
report_limit_violations
report_design_area

# Save
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
