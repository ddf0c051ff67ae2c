# Detailed placement

source flow/settings.tcl
set_thread_count $::env(THREADS)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
# Clocks are still ideal here. The derates and uncertainty of the SDC apply.
estimate_parasitics -placement
file mkdir $::env(REPORTS)
set report [open $::env(REPORTS)/place_timing.rpt w]
foreach clock {clk_core clk_line} {
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  puts $report [format "%s wns %s tns %.3f failing_endpoints %d" $clock $worst $total $failing]
}
close $report
puts [exec cat $::env(REPORTS)/place_timing.rpt]
report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS)/place_endpoints.rpt
report_checks -path_delay max -path_group clk_core -fields {slew cap fanout} > $::env(REPORTS)/place_worst_core.rpt
report_checks -path_delay max -path_group clk_line -fields {slew cap fanout} > $::env(REPORTS)/place_worst_line.rpt
report_design_area
report_cell_usage > $::env(REPORTS)/place_cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/place_electrical.rpt

# Save
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
