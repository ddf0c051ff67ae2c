# Mean clock arrival under one set of conditions

read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# Read the func mode on the routed tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CONSTRAINTS)

# Take the derates off where asked, to show their share
if {!$::env(DERATE)} {
  unset_timing_derate
}

set row [list $::env(LABEL)]
foreach clock {clk_core clk_line} {
  lappend row [format %.4f [mean_clock_arrival $clock]]
}
puts "clock_parts: [join $row \t]"
set table [open $::env(REPORT) w]
puts $table [join $row \t]
close $table
