# Power of every instance on the workload

# Read the routed netlist and its typical parasitics
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# Read the port loads and the workload's activity of every pin
# No clock is defined, as in the sign-off's power session, so that each pin
# keeps the activity that the workload gave it, gated clocks included.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS_SDC)
namespace eval ::so {}
source $::env(ACTIVITY)
set scene [sta::cmd_scene]

# Find the clock nets
# They are the nets of the clock ports and those driven by the instances
# that the sign-off's own timing session found to carry a clock.
set clock_nets {}
set clock_cells 0
set groups [open $::env(CLOCK_GROUPS)]
while {[gets $groups line] >= 0} {
  lassign $line kind class name
  if {$kind eq "CLOCK"} {
    # A port's net carries the port's name in the flat netlist
    set net [get_nets -quiet $class]
    if {[get_ports -quiet $class] eq "" || $net eq ""} {
      error "power_breakdown: no clock port and net $class"
    }
    dict set clock_nets [get_full_name $net] 1
  } elseif {$kind eq "GROUP" && $class eq "clock"} {
    set inst [sta::find_instance $name]
    if {$inst eq "NULL"} {
      error "power_breakdown: clock cell $name is not in the netlist"
    }
    incr clock_cells
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set net [$pin net]
      if {$net ne "NULL"} {
        dict set clock_nets [get_full_name $net] 1
      }
    }
  }
}
close $groups
puts "power_breakdown: [dict size $clock_nets] clock nets from $clock_cells clock cells"
if {$clock_cells == 0} {
  error "power_breakdown: no clock cell in $::env(CLOCK_GROUPS)"
}

# Check that the workload set every pin
set pins 0
set unset 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    error "power_breakdown: [get_full_name $inst] has no Liberty cell"
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr unset
      puts "power_breakdown: no workload activity on [get_full_name $pin]"
    }
  }
}
puts "power_breakdown: $pins pins, $unset without the workload's activity"
if {$unset} {
  error "power_breakdown: $unset pins lack the workload's activity"
}

# Stop the data in the clock session
# Every pin off a clock net, and every input port but the clocks, gets a
# density of zero with the workload's duty, so that state-dependent power
# and leakage are weighed as on the workload.
# All duties are read before the first is set, because every change makes
# the next read propagate the activities again.
if {$::env(SESSION) eq "clock"} {
  set duties {}
  set kept 0
  foreach pin [get_pins -hierarchical *] {
    set net [$pin net]
    if {$net ne "NULL" && [dict exists $clock_nets [get_full_name $net]]} {
      incr kept
      continue
    }
    lappend duties $pin [lindex [get_property $pin activity] 1]
  }
  set port_duties {}
  foreach port [get_ports *] {
    if {[dict exists $clock_nets [get_full_name $port]] || [get_property $port direction] ne "input"} {
      continue
    }
    lappend port_duties $port [lindex [get_property $port activity] 1]
  }
  foreach {pin duty} $duties {
    sta::set_power_pin_activity $pin 0.0 $duty
  }
  foreach {port duty} $port_duties {
    sta::set_power_input_port_activity $port 0.0 $duty
  }
  puts "power_breakdown: [expr {[llength $duties] / 2}] pins and [expr {[llength $port_duties] / 2}] input ports stopped, $kept pins on clock nets keep their activity"
} elseif {$::env(SESSION) ne "workload"} {
  error "power_breakdown: unknown session $::env(SESSION)"
}

# Write the power of each instance
set table [open $::env(REPORT).new w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
  incr count
}
close $table
file rename -force $::env(REPORT).new $::env(REPORT)
puts "power_breakdown: $::env(SESSION) session wrote $count instances to $::env(REPORT)"
