# Timing ECO on the routed layout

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

# Extract each scene with its corner's rules
# The slow scenes take the kit's maximum rules and the fast ones its
# minimum rules, both derived from the foundry's deck as sign-off takes
# them. Each extraction is written as SPEF and read back for its scenes.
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

# Time the routed layout
file mkdir $::env(REPORTS)
extract_scenes $::env(OUTPUT)
report_scene_slack $::env(REPORTS)/eco_slack_before.rpt
set failing 0
foreach scene $::scenes {
  foreach delay {max min} {
    incr failing [llength [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
  }
}
puts "eco: $failing failing endpoints on the routed layout"
report_limit_violations
incr failing [limit_violations]
source flow/margins.tcl
hold_group_margins
set short [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $setup_margin]]
puts "eco: $short endpoints within their setup margins"

# Release the reset and test enable trees
# The repair stage holds them against setup repair. Released here, the
# ECO's design repair can mend a tree net that routed long, and the router
# rewires a held net whose pins moved, where it patched the old wire into
# loops. The test controls reach the multiplexers and clock gates through
# port buffers, so each tree's root is found by tracing back through them.
source flow/reset_tree.tcl
proc source_net {net} {
  while 1 {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq "" || ![regexp {__(buf|clkbuf)_} [get_property [get_cells -of_objects $driver] ref_name]]} {
      return $net
    }
    set net [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $driver]]/A]]
  }
}
set tree_roots {scan_en}
foreach register [get_cells *reset_sync.stage2_q*] {
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $register]/Q]] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set select [get_pins -quiet [get_full_name $cell]/S]
    if {$select ne "" && [get_full_name [source_net [get_nets -of_objects $select]]] eq "test_mode"} {
      lappend tree_roots [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    }
  }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *] -filter "name == SCE"] {
  lappend tree_roots [get_full_name [source_net [get_nets -of_objects $pin]]]
}
set tree_nets {}
set tree_buffers {}
foreach net [lsort -unique $tree_roots] {
  lassign [tree_objects $net] nets buffers
  lappend tree_nets {*}$nets
  lappend tree_buffers {*}$buffers
}
unset_dont_touch [get_nets $tree_nets]
unset_dont_touch [get_cells $tree_buffers]
puts "eco: [llength $tree_nets] tree nets and [llength $tree_buffers] tree buffers released"

# Repair what still fails or lacks the setup margin, and route the changes
# The margin is kept for the kit-update ECO, which costs the worst paths
# about 0.4 ns. The repair extracts with the maximum rules alone, so hold
# at the fast corner is read slightly optimistic there; the hold margin
# covers that until the layout is extracted again at both corners below.
# Fill and decap are taken out first: with them the rows are full, and the
# repair could neither size up nor buffer (it read the core 98.3% full and
# left 205 endpoints short of the margin). The rows are filled again after
# it, and routed again if a fill cell crowds a wire.
if {$failing || $short} {
  set removed_fill 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
      odb::dbInst_destroy $inst
      incr removed_fill
    }
  }
  puts "eco: $removed_fill fill and decap cells taken out for the repair"
  # The repair stopped short of the margin with its default price of area
  # (1% of the period judged worth 2.4% of area); the layout is 60% full,
  # so area is priced as in the kit-update ECO.
  set_opt_config -area_per_period 20
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules_max] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    -route_args [list -output_drc $::env(REPORTS)/eco_drc.rpt]
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -check_only -output_drc $::env(REPORTS)/eco_drc.rpt
  if {[detailed_route_num_drvs]} {
    puts "eco: fill: [detailed_route_num_drvs] router violations, routing again"
    detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -verbose 1
  }
  extract_scenes $::env(OUTPUT)
}
release_group_margins

# Mend the limits that the routed repair left
# The routed repair undoes a round that brings router violations, and on
# one layout that left a net 10% over the slew limit. Design repair on the
# incremental route, with the fill taken out again, mends it, and the
# router wires the changed nets.
if {[limit_violations]} {
  report_limit_violations
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
      odb::dbInst_destroy $inst
    }
  }
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -verbose 1
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -check_only -output_drc $::env(REPORTS)/eco_drc.rpt
  if {[detailed_route_num_drvs]} {
    puts "eco: fill: [detailed_route_num_drvs] router violations, routing again"
    detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -verbose 1
  }
  extract_scenes $::env(OUTPUT)
}

# Check the route
detailed_route -check_only -output_drc $::env(REPORTS)/eco_drc.rpt
set violations [detailed_route_num_drvs]
puts "eco: $violations router violations"
check_antennas -report_file $::env(REPORTS)/eco_antennas.rpt
puts "eco: [check_wiring] wiring faults"
puts "eco: routed [design_is_routed -verbose]"

# Report timing on the extracted layout
report_scene_slack $::env(REPORTS)/eco_slack.rpt
report_clock_arrivals $::env(REPORTS)/eco_arrivals.rpt
foreach scene $::scenes {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format end > $::env(REPORTS)/eco_setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format end > $::env(REPORTS)/eco_hold_$scene.rpt
}
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} > $::env(REPORTS)/eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/eco_electrical.rpt
report_limit_violations
report_design_area

# Save the layout, a flat netlist without the physical cells, and SPEF
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog -remove_cells $physical_cells $::env(OUTPUT).v
