# Late kit update on the routed layout

source flow/settings.tcl
source flow/reports.tcl
source eco/edits.tcl
source tools/snapshot.tcl
set_thread_count $::env(THREADS)

# Read the frozen layout on the updated kit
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
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set kinds [read_banned_kinds $::env(KIT)/banned_kinds.txt]
puts "eco_kit: [dict size $kinds] cells banned by the update"
set_dont_use [concat $::env(DONT_USE) [dict keys $kinds]]
file mkdir $::env(REPORTS) $::env(WORK) [file dirname $::env(OUTPUT)]

# Extract each scene as the sign-off does
source flow/extract.tcl

# Count failing endpoints and limit violations
proc failing_endpoints {stage} {
  set failing 0
  foreach scene $::scenes {
    foreach delay {max min} {
      incr failing [llength [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
    }
  }
  report_limit_violations
  puts "eco_kit: $stage: $failing failing endpoints, [limit_violations] limit violations"
  return [expr {$failing + [limit_violations]}]
}

# Record each signal net's pins with their cells and places
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Destroy the wires of nets whose pins changed or moved
proc destroy_changed_wires {before} {
  set count 0
  dict for {name list} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $list} {
      continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::rerouted $name 1
    incr count
  }
  return $count
}

# Lock placed cells but those named
proc lock_cells {movable} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc release_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Add the cells that may give way to the named ones
# The frozen rows are packed, and with every other cell locked the wider
# cells found room only a median 30 um away (up to 250 um), which broke
# setup by 6 ns. Combinational neighbours may therefore give way by a few
# microns. Flops, the clock tree, taps, diodes, macros and the dont_touch
# spare gates and tie cells stay locked.
proc with_neighbours {movable} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getName] in [list $::diode_cell $::tap_cell] || [$inst isDoNotTouch]} {
      continue
    }
    set clock_driver 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_driver 1
      }
    }
    if {!$clock_driver} {
      dict set movable [$inst getName] 1
    }
  }
  return $movable
}

# Route the changed nets, then repair antennas and route again
# Rerouted long nets can break antenna rules again, and a route that leaves
# violations goes on from its wires, so both repeat up to four rounds.
proc route_changes {before stage} {
  set count [destroy_changed_wires $before]
  puts "eco_kit: $stage: $count nets to reroute"
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/eco_kit_congestion.rpt
  detailed_route -output_drc $::env(REPORTS)/eco_kit_${stage}_drc.rpt -verbose 1
  for {set round 1} {$round <= 4} {incr round} {
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $::env(REPORTS)/eco_kit_${stage}_antennas.rpt]
    puts "eco_kit: $stage: route $round left $violations router and $antennas antenna violations"
    if {$violations == 0 && $antennas == 0} {
      break
    }
    if {$antennas} {
      set locked [lock_cells {}]
      repair_antennas $::diode_cell -ratio_margin $::antenna_margin
      detailed_placement
      release_cells $locked
    }
    detailed_route -output_drc $::env(REPORTS)/eco_kit_${stage}_drc.rpt -verbose 1
  }
}

# Record the cells of the frozen layout
set start_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set ::rerouted {}
set changes [open $::env(REPORTS)/eco_kit_changes.rpt w]

# Count the banned cells of the frozen layout
count_banned $kinds frozen

# Stop on a tri-state driver
# The update bans every tri-state driver, and a bus cannot be rebuilt from
# plain cells in the layout: the RTL must drop it.
set tristates [find_tristates $kinds]
if {[llength $tristates]} {
  puts "eco_kit: ERROR: [llength $tristates] tri-state drivers, which the update bans and this ECO cannot replace: [lrange $tristates 0 19]"
  exit 1
}

# Time the frozen layout on the updated kit
extract_scenes $::env(WORK)/frozen
report_scene_slack $::env(REPORTS)/eco_kit_slack_frozen.rpt
failing_endpoints frozen

# Take out fill and decap, whose room the edits need
set removed_fill 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
puts "eco_kit: $removed_fill fill and decap cells removed"

# Replace the banned cells
set before [net_pins]
global_route -start_incremental
set movable {}
set swapped [swap_drives $kinds $changes]
foreach name $swapped {
  dict set movable $name 1
}
foreach name [strengthen_drivers $swapped $kinds $changes] {
  dict set movable $name 1
}
foreach name [split_xor3 $kinds $changes] {
  dict set movable $name 1
}
global_connect

# Place the changed cells, their neighbours giving way
set locked [lock_cells [with_neighbours $movable]]
detailed_placement
release_cells $locked
check_placement -verbose
if {[count_banned $kinds replaced]} {
  puts "eco_kit: ERROR: banned cells remain after the replacement"
  exit 1
}

# Route the replacement and time it
route_changes $before replace
global_connect
extract_scenes $::env(WORK)/replaced
report_scene_slack $::env(REPORTS)/eco_kit_slack_replaced.rpt
failing_endpoints replaced
write_db $::env(WORK)/replaced.odb

# Find the worst slack over the scenes
proc worst_slack {delay} {
  set worst 1e30
  foreach scene $::scenes {
    foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Repair timing and limits on the updated kit
# Setup is repaired where it fails, by sizing alone, and aims 0.25 ns past
# zero, since routing the sized cells took back up to 0.17 ns of what the
# repair saw. Hold is repaired only where it fails, since the frozen layout
# meets it. Only new and resized cells move in detailed placement: letting
# neighbours give way here too rerouted some 300 nets for a repair of
# three, and setup fell by half a nanosecond. New nets are timed on
# estimates until they are routed, so a round that leaves anything broken
# is followed by another, up to four.
set setup_aim 0.25
set clock_sized 0

# Check slew against the limit less a margin
# The margin dates from the router's own extraction, which read up to 7%
# less slew than the sign-off's on 37 pins of release 1.0. On release 1.1
# a 7% margin made 209 nets to mend, and the buffers that mended them
# strung a chain of seven on a gate-enable path (-1.5 ns); with 3% the
# repair mended 95 and the sign-off's electrical check passed. The limit is
# set back for the reports.
set slew_limit [sta::max_slew_check_limit]
set repair_slew_limit [expr {0.97 * $slew_limit}]
puts [format "eco_kit: slew repaired to %.3f ns against a limit of %.3f ns" $repair_slew_limit $slew_limit]
foreach mode {func shift flow} {
  set_mode $mode
  set_max_transition $repair_slew_limit [current_design]
}
set_mode func

# Price area low against slack
# Cell area hardly counts in an ECO on a core with room, and at the default
# price setup repair took back every step on a 58 ps miss. The default is
# set again after the repair, since the database keeps the setting.
set_opt_config -area_per_period 20

# Keep the weakest buffers out of the repair
# A buf_1 that limit repair put on a late path cost 0.16 ns of setup, and
# setup repair, sizing alone, left it in place.
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}

# Size up the drivers of the nets over their limits
# The swapped cells load their drivers more, and design repair mended the
# resulting slew faults by buffering and resizing across 900 nets, which
# cost the comparison tree 0.13 ns. Each driver of a net over its slew or
# load limit takes the next drive of its function first, and design repair
# mends what is left.
proc size_limit_drivers {kinds log} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set sized 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential] || [string match *clk* $master]
        || ![regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
      continue
    }
    foreach size {1 2 4 8 12 16} {
      set candidate ${family}_$size
      if {$size > $drive && ![dict exists $kinds $candidate] && [$db findMaster $candidate] ne "NULL"} {
        replace_cell $name $candidate
        incr sized
        break
      }
    }
  }
  puts "eco_kit: $sized drivers of [dict size $drivers] nets over their limits sized up"
}

# Count what a round is judged by
proc round_figures {} {
  lassign [count_limit_violators] limits clock_limits
  set failing 0
  foreach scene $::scenes {
    foreach delay {max min} {
      incr failing [llength [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
    }
  }
  return [dict create setup [worst_slack max] hold [worst_slack min] failing $failing limits $limits clock_limits $clock_limits]
}
proc violations {figures} {
  return [expr {[dict get $figures failing] + [dict get $figures limits] + [dict get $figures clock_limits]}]
}
proc round_line {round figures} {
  return [format "repair round %d: worst setup %.3f ns, worst hold %.3f ns, %d failing endpoints, %d limit violations, %d on clock nets" \
    $round [dict get $figures setup] [dict get $figures hold] [dict get $figures failing] [dict get $figures limits] [dict get $figures clock_limits]]
}

# Keep the replaced layout as round 0
# A round is dropped, and the layout goes back to the best round so far,
# when it leaves more violations than that round or lowers its worst setup
# slack (to the picosecond). A round that clears violations may spend setup
# slack as long as setup still holds, or loses at most round_setup_give
# where it already fails: limit repair on release 1.3's layout cleared 330
# of 371 slew misses for 8 ps on an endpoint that failed by 41 ps, and
# dropping that round left them all. The repair would only do the same
# again from the best round, so the rounds stop there.
set round_setup_give 0.02
set best [round_figures]
set best_round 0
set best_rerouted $::rerouted
set best_clock_sized $clock_sized
save_layout eco_best
puts "eco_kit: [round_line 0 $best], kept"
for {set round 1} {1} {incr round} {
  if {![dict get $best limits] && !([dict get $best clock_limits] && !$clock_sized) \
      && [dict get $best setup] >= 0 && [dict get $best hold] >= 0} {
    break
  }
  if {$round > 4} {
    puts "eco_kit: repair left violations after four rounds"
    break
  }
  set before [net_pins]
  global_route -start_incremental
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Clock nets once, then other nets, setup and hold
  set round_log [open $::env(WORK)/eco_kit_round.rpt w]
  if {[dict get $best clock_limits] && !$clock_sized} {
    size_clock_drivers $round_log
    set clock_sized 1
  }
  if {[dict get $best limits]} {
    size_limit_drivers $kinds $round_log
    if {[limit_violations]} {
      repair_design -cap_margin $cap_margin
    }
  }
  # Size cells alone for setup: buffering on extracted wires was taken back
  # by the repair's own timing in full, every step with it.
  if {[worst_slack max] < 0} {
    repair_timing -setup -setup_margin $setup_aim -sequence size
  }
  if {[worst_slack min] < 0} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
  }

  # Place the new and resized cells, and route them
  set movable {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      dict set movable $name 1
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set movable $name 1
      puts $round_log "resize $name [dict get $masters $name] [[$inst getMaster] getName]"
    }
  }
  dict for {name master} $masters {
    if {[$block findInst $name] eq "NULL"} {
      puts $round_log "repair_removed $name $master"
    }
  }
  close $round_log
  if {![dict size $movable]} {
    global_route -end_incremental
    puts "eco_kit: repair round $round changed nothing, stopping"
    break
  }
  set locked [lock_cells $movable]
  detailed_placement
  release_cells $locked
  check_placement -verbose
  route_changes $before repair$round
  global_connect
  extract_scenes $::env(WORK)/repaired
  report_scene_slack $::env(REPORTS)/eco_kit_slack_repair$round.rpt

  # Keep the round, or go back to the best one
  set figures [round_figures]
  set fewer [expr {[violations $figures] < [violations $best]}]
  set slower [expr {round(1000 * [dict get $figures setup]) < round(1000 * [dict get $best setup])}]
  set close [expr {[dict get $figures setup] >= 0 || [dict get $best setup] - [dict get $figures setup] <= $round_setup_give}]
  if {[violations $figures] > [violations $best] || ($slower && !($fewer && $close))} {
    puts "eco_kit: [round_line $round $figures], dropped for round $best_round"
    restore_layout eco_best
    set ::rerouted $best_rerouted
    set clock_sized $best_clock_sized
    set restored [round_figures]
    puts "eco_kit: restored [round_line $best_round $restored]"
    if {abs([dict get $restored setup] - [dict get $best setup]) > 0.001 || [violations $restored] != [violations $best]} {
      puts "eco_kit: ERROR: the restored layout does not time as round $best_round did"
      exit 1
    }
    break
  }
  puts "eco_kit: [round_line $round $figures], kept"
  set round_log [open $::env(WORK)/eco_kit_round.rpt]
  puts -nonewline $changes [read $round_log]
  close $round_log
  set best $figures
  set best_round $round
  set best_rerouted $::rerouted
  set best_clock_sized $clock_sized
  save_layout eco_best
}
puts "eco_kit: repair ends on round $best_round"

set_opt_config -area_per_period 1.2
foreach mode {func shift flow} {
  set_mode $mode
  set_max_transition $slew_limit [current_design]
}
set_mode func
unset_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}

# Fill the rows again
# Fill goes in after the route here, so check the route with it and route
# again if a decap cell crowds a wire. The tie cells' padding is dropped
# first, as in the frozen flow's fill, since fill may abut them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $::env(REPORTS)/eco_kit_drc.rpt
if {[detailed_route_num_drvs]} {
  puts "eco_kit: fill: [detailed_route_num_drvs] router violations, routing again"
  detailed_route -output_drc $::env(REPORTS)/eco_kit_drc.rpt -verbose 1
}

# Count what changed against the frozen layout
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
    puts $changes "added $name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $start_cells $name] start_master start_location start_orient
  if {$start_master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$start_location ne [$inst getLocation] || $start_orient ne [$inst getOrient]} {
    incr moved
    puts $changes "moved $name $start_master"
  }
}
set removed 0
dict for {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    puts $changes "removed $name [lindex $entry 0]"
  }
}
close $changes
set rerouted_file [open $::env(REPORTS)/eco_kit_rerouted.rpt w]
puts $rerouted_file [join [lsort [dict keys $::rerouted]] "\n"]
close $rerouted_file
puts "eco_kit: against the frozen layout: $added cells added, $removed removed, $resized resized, $moved moved, [dict size $::rerouted] nets rerouted"
set final_banned [count_banned $kinds final]

# Check the route
extract_scenes $::env(OUTPUT)
detailed_route -check_only -output_drc $::env(REPORTS)/eco_kit_drc.rpt
puts "eco_kit: [detailed_route_num_drvs] router violations"
puts "eco_kit: [check_antennas -report_file $::env(REPORTS)/eco_kit_antennas.rpt] antenna violations"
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
failing_endpoints final
report_design_area
if {$final_banned} {
  puts "eco_kit: ERROR: $final_banned banned instances in the final layout"
  exit 1
}

# Save the layout, a flat netlist without the physical cells, and SPEF
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog -remove_cells $physical_cells $::env(OUTPUT).v
