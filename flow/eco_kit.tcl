# Late kit update on the routed layout

source flow/settings.tcl
source flow/reports.tcl
set_thread_count $::env(THREADS)

# Read the updated kit
# LIB_SLOW and LIB_FAST name the updated Liberty here, so the scenes are
# those of the frozen flow on the new libraries.
source flow/scenes.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_modes
source $::env(KIT)/set_rc.tcl
set rules_max $::env(KIT)/rules.openrcx.sky130A.max.calibre
set rules_min $::env(KIT)/rules.openrcx.sky130A.min.calibre
set_routing_layers -signal $signal_layers -clock $clock_layers
set banned_file [open $::env(KIT)/banned.txt]
set banned [split [string trim [read $banned_file]] "\n"]
close $banned_file
puts "eco_kit: [llength $banned] cells banned by the update"
set_dont_use [concat $::env(DONT_USE) $banned]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Count instances of banned cells
proc check_banned {stage} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::banned} {
      dict incr found $master
    }
  }
  dict for {master count} $found {
    puts "eco_kit: $stage: $count instances of banned $master"
  }
  puts "eco_kit: $stage: [dict size $found] banned cells in the layout"
  if {[dict size $found]} {
    puts "eco_kit: banned cells remain, stopping"
    exit 1
  }
}

check_banned frozen

# Extract each scene with its corner's updated rules
proc extract_scenes {stem} {
  foreach {rules corner} [list $::rules_max slow $::rules_min fast] {
    extract_parasitics -ext_model_file $rules
    write_spef $stem.$corner.spef
    foreach scene [concat $::scenes flow_slow] {
      if {[string match *_$corner $scene]} {
        read_spef -corner $scene $stem.$corner.spef
      }
    }
  }
}

# Time the frozen layout on the updated kit
file mkdir $::env(REPORTS) [file dirname $::env(OUTPUT)]
extract_scenes $::env(OUTPUT)
report_scene_slack $::env(REPORTS)/eco_kit_slack_before.rpt
set failing 0
foreach scene $::scenes {
  foreach delay {max min} {
    incr failing [llength [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
  }
}
puts "eco_kit: $failing failing endpoints on the updated kit"
report_limit_violations
incr failing [limit_violations]

# Repair what fails and route the changes
if {$failing} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules_max] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    -route_args [list -output_drc $::env(REPORTS)/eco_kit_drc.rpt]
  global_connect
  extract_scenes $::env(OUTPUT)
  check_banned repaired
}
puts "eco_kit: repair [expr {$failing ? {ran} : {not needed}}]"

# Check the route
detailed_route -check_only -output_drc $::env(REPORTS)/eco_kit_drc.rpt
puts "eco_kit: [detailed_route_num_drvs] router violations"
check_antennas -report_file $::env(REPORTS)/eco_kit_antennas.rpt
puts "eco_kit: [check_wiring] wiring faults"
puts "eco_kit: routed [design_is_routed -verbose]"

# Report timing on the updated kit
report_scene_slack $::env(REPORTS)/eco_kit_slack.rpt
foreach scene $::scenes {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format end > $::env(REPORTS)/eco_kit_setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format end > $::env(REPORTS)/eco_kit_hold_$scene.rpt
}
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} > $::env(REPORTS)/eco_kit_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/eco_kit_electrical.rpt
report_limit_violations
report_design_area

# Save the layout, a flat netlist without the physical cells, and SPEF
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog -remove_cells $physical_cells $::env(OUTPUT).v
