# Timing-driven repair

source flow/settings.tcl
set_thread_count $::env(THREADS)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Fix the port-0 registers in their strips
# The strip groups have placed them. The legalizer keeps every other cell
# out of a group's region, so the registers are legalized and fixed where
# they are, and the groups are dissolved to let repair buffer the macro
# pins inside the strips.
detailed_placement
set block [ord::get_db_block]
set fixed 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $inst setPlacementStatus FIRM
    incr fixed
  }
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}
puts "repair: $fixed port-0 registers fixed in their strips"

# Give each constant load its own tie cell
# Synthesis maps each constant to one tie cell. With release 1.1's clock
# gates, the state write registers' unused bits load a constant, and one
# conb_1 drove 100 register inputs across 1 mm: 0.71 pF, 0.517 ns of slew
# with the sign-off's extraction at ss, while repair leaves tie nets alone.
# A tie cell next to each load removes the long net.
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# Build the reset and test enable trees
# Repair buffers a net of thousands of sinks as chains of slew buffers, up
# to 30 deep on the core reset, which then binds the reset bound in shift
# mode. Each such net gets a tree of strong buffers over clusters of its
# sinks instead, and repair finds little left to do on it.
source flow/reset_tree.tcl
find_zones
set tree_roots {}
set core_reset_sinks 0
foreach item [reset_nets] {
  lassign $item register net
  if {[string match u_core_reset_sync.* $register]} {
    set core_reset_sinks [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
  }
  build_tree $net [string map {. _} [regsub {\.stage2_q.*} $register {}]]_tree
  lappend tree_roots $net
}

# Stop if the core reset's clears were not found
# Synthesis may map the test-mode multiplexer inverting, and the net found
# behind it then holds only the cells in front of the clears.
if {$core_reset_sinks < 1000} {
  error "repair: the core reset net found behind u_core_reset_sync has $core_reset_sinks sinks"
}
build_tree scan_en scan_en_tree
lappend tree_roots scan_en
set gates [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *]
set enables [lsort -unique [lmap pin [get_pins -of_objects $gates -filter "name == SCE"] {
  get_full_name [get_nets -of_objects $pin]
}]]
foreach net $enables {
  build_tree $net test_enable_tree
  lappend tree_roots $net
}

# Leave the paths from the test controls untimed
# Both are static in the sign-off modes, and the stages from the clock tree
# on leave them untimed too. Timed from test_mode, the core reset would
# bind setup repair here, which would then rebuild the tree.
set_false_path -from [get_ports {test_mode scan_en}]

# Buffer the ports
# Every switching port gets its own buffer next to the pin.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Repair slew, load and fanout, then setup at the slow corner
repair_design

# Hold the trees
# Setup repair sizes and buffers the whole design together, and left to
# itself it hung over 500 buffers under the core reset's leaves and as many
# under the scan enable's. Released after this stage, the core reset got
# 600 more in the global route stage. The trees' nets and buffers, with
# the repeaters that design repair has just added, stay held to the end.
set tree_nets {}
set tree_buffers {}
foreach net $tree_roots {
  lassign [tree_objects $net] nets buffers
  lappend tree_nets {*}$nets
  lappend tree_buffers {*}$buffers
}

# Strengthen design repair's repeaters on the trees and their drivers
# Held, they keep the size that repair chose from placement, and routed
# wires then broke the slew limit behind a buf_4 repeater in a strip
# (1.40 ns against 0.50).
set strong [[ord::get_db] findMaster $tree_cell]
set strengthened 0
foreach name $tree_buffers {
  if {[string match *_tree_* $name]} {
    continue
  }
  set repeater [$block findInst $name]
  set drivers [list $repeater]
  foreach iterm [[[$repeater findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *_tree_* [[$iterm getInst] getName]]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    if {[$inst getMaster] ne $strong} {
      $inst setDoNotTouch 0
      $inst swapMaster $strong
      incr strengthened
    }
  }
}
set_dont_touch [get_nets $tree_nets]
set_dont_touch [get_cells $tree_buffers]
puts "repair: [llength $tree_nets] tree nets and [llength $tree_buffers] tree buffers held, $strengthened made $tree_cell"
estimate_parasitics -placement
repair_timing -setup

# Repair again after legalization
# Repair places new cells between their pins, often over a macro, and
# legalization then moves them out by up to a few hundred microns.
detailed_placement
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup
report_wns
report_tns

# Save
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
