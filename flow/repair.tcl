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

# Buffer the ports
# Every switching port gets its own buffer next to the pin.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Repair slew, load and fanout, then setup at the slow corner
repair_design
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
