# Global route

source flow/settings.tcl
source flow/reports.tcl
set_thread_count $::env(THREADS)
source flow/scenes.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Take capacity off the lower layers
# The cells' pins crowd met1 and met2, so global routing is held back there
# and leaves the detailed router room to reach them.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
file mkdir $::env(REPORTS)
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose

# Protect long nets into gates and SRAM inputs
# The SRAM view carries a gate area on every input, so its nets are judged
# as well.
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
check_antennas -report_file $::env(REPORTS)/route_global_antennas.rpt

# Repair timing on the global routes
estimate_parasitics -global_routing
report_scene_slack $::env(REPORTS)/route_global_slack_before.rpt
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
estimate_parasitics -global_routing
source flow/margins.tcl
hold_group_margins
repair_timing -setup -setup_margin $setup_margin
release_group_margins
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion.rpt

# Report
estimate_parasitics -global_routing
report_scene_slack $::env(REPORTS)/route_global_slack.rpt
report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS)/route_global_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $::env(REPORTS)/route_global_hold.rpt
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} > $::env(REPORTS)/route_global_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/route_global_electrical.rpt
report_limit_violations
report_wire_length -summary -global_route
report_design_area

# Save
write_guides $::env(OUTPUT).guide
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
