# Flat port timing of the block

# Read the netlist and one corner's parasitics
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# Check that every driven net has parasitics
# Drivers whose net has no load (unused carry and SRAM outputs) are left
# out of the SPEF and need none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $annotation \n] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr missing
    puts "flat: no parasitics for the net of [get_full_name $pin]"
  }
}
if {$missing} {
  error "flat: $missing loaded nets lack parasitics in $::env(SPEF)"
}
puts "flat: every loaded net of $::env(NETLIST) has parasitics"

# Read one mode's constraints on the routed tree
# The project SDC takes its mode from SIGNOFF_MODE and its port references
# from the sign-off command's helper; a view's SDC has both written in.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(CONSTRAINTS)
foreach clock [all_clocks] {
  puts "flat: [get_name $clock] period [get_property $clock period] ns, propagated [get_property $clock is_propagated]"
}
report_worst_slack -max
report_worst_slack -min

# Record the mean clock arrival that the project's SDC counts from
# The helper measures it in this session's one corner; the SDC views have
# it written in as a number, which the view check compares with this.
if {[info commands mean_clock_arrival] ne ""} {
  set clocks [open $::env(REPORT).clocks w]
  foreach clock {clk_core clk_line} {
    set mean [mean_clock_arrival $clock]
    puts $clocks [format "%s %.6f" $clock $mean]
    puts [format "flat: %s mean register arrival %.4f ns" $clock $mean]
  }
  close $clocks
}

source chip/port_slacks.tcl
write_port_slacks $::env(REPORT)
