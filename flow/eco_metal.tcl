# Metal-only ECO on the kit-update layout

source flow/settings.tcl
source flow/reports.tcl
set_thread_count $::env(THREADS)

# Read the kit-update layout on the updated kit
source flow/scenes.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_modes
source $::env(KIT)/set_rc.tcl
set rules_max $::env(KIT)/rules.openrcx.sky130A.max.calibre
set rules_min $::env(KIT)/rules.openrcx.sky130A.min.calibre
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $::env(REPORTS) $::env(WORK) [file dirname $::env(OUTPUT)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract each scene as the sign-off does
source flow/extract.tcl

# Record every cell with its place, fill included
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# Record each signal net's pins
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      lappend list [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

set start_cells [cell_places]
set start_pins [net_pins]
puts "eco_metal: [dict size $start_cells] cells and [dict size $start_pins] signal nets in the kit-update layout"

# Keep antenna diodes out of the route, since they would be new cells
set_dont_use sky130_fd_sc_hd__diode_*

# Make the change from spare cells
global_route -start_incremental
source eco/read_clear.tcl

# Destroy the wires of the nets whose pins changed
set rerouted {}
dict for {name list} [net_pins] {
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $list} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "eco_metal: [llength $rerouted] nets to route"

# Route them
# No cell may be added, so antenna faults are not repaired with diodes;
# the check below fails the stage on any that the route leaves.
global_route -end_incremental -congestion_report_file $::env(REPORTS)/eco_metal_congestion.rpt
detailed_route -output_drc $::env(REPORTS)/eco_metal_drc.rpt -verbose 1

# Check that no cell was added, removed, moved or changed
set faults 0
set end_cells [cell_places]
dict for {name entry} $start_cells {
  if {![dict exists $end_cells $name]} {
    puts "eco_metal: ERROR: $name was removed"
    incr faults
  } elseif {[dict get $end_cells $name] ne $entry} {
    puts "eco_metal: ERROR: $name changed from $entry to [dict get $end_cells $name]"
    incr faults
  }
}
dict for {name entry} $end_cells {
  if {![dict exists $start_cells $name]} {
    puts "eco_metal: ERROR: $name was added"
    incr faults
  }
}
puts "eco_metal: $faults cells added, removed, moved or changed"

# Report the new wires
set longest 0
set longest_net ""
set report [open $::env(REPORTS)/eco_metal_wires.rpt w]
foreach name [lsort $rerouted] {
  set wire [[$block findNet $name] getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
  puts $report [format "%-40s %8.1f um" $name $length]
  if {$length > $longest} {
    set longest $length
    set longest_net $name
  }
}
close $report
puts [format "eco_metal: %d nets routed, the longest %s at %.1f um" [llength $rerouted] $longest_net $longest]

# Check the route
detailed_route -check_only -output_drc $::env(REPORTS)/eco_metal_drc.rpt
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS)/eco_metal_antennas.rpt]
set wiring [check_wiring]
puts "eco_metal: $violations router violations, $antennas antenna violations, $wiring wiring faults"
puts "eco_metal: routed [design_is_routed -verbose]"

# Time it
extract_scenes $::env(OUTPUT)
report_scene_slack $::env(REPORTS)/eco_metal_slack.rpt
foreach scene $::scenes {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format end > $::env(REPORTS)/eco_metal_setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format end > $::env(REPORTS)/eco_metal_hold_$scene.rpt
}
report_checks -path_delay max -through [get_nets eco_read_clear_*] -group_path_count 5 -fields {slew cap fanout} > $::env(REPORTS)/eco_metal_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/eco_metal_electrical.rpt
report_limit_violations
set limits [limit_violations]

# Save the layout, a flat netlist without the physical cells, and SPEF
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog -remove_cells $physical_cells $::env(OUTPUT).v
if {$faults || $violations || $antennas || $wiring || $limits} {
  puts "eco_metal: ERROR: the change is not metal-only, not routed clean or over a slew, load or fanout limit"
  exit 1
}
