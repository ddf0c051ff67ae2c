# Hand-off view check

set failures 0
proc fail {message} {
  puts "check_views: FAIL $message"
  incr ::failures
}

# Read the abstract
read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF)/$::env(TOP).lef
set master [[ord::get_db] findMaster $::env(TOP)]
if {$master eq "NULL"} {
  error "check_views: no macro $::env(TOP) in the abstract"
}

# Count its signal and supply pins
set signal_pins 0
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    set met5_shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "met5"} {
          incr met5_shapes
        }
      }
    }
    puts "check_views: abstract supply [$mterm getName] $type, $met5_shapes met5 shapes"
    if {$met5_shapes == 0} {
      fail "supply [$mterm getName] has no met5 pin"
    }
  } else {
    incr signal_pins
  }
}
set obstructions [llength [$master getObstructions]]
puts "check_views: abstract [$master getWidth] x [$master getHeight] dbu, $signal_pins signal pins, $obstructions obstructions"
if {$obstructions == 0} {
  fail "abstract has no obstructions"
}

# Read each timing model and compare it with the abstract
foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
  set library [file rootname [file tail $liberty]]
  set cell [get_lib_cells -quiet $library/$::env(TOP)]
  if {$cell eq ""} {
    fail "$liberty has no cell $::env(TOP)"
    continue
  }

  # Count bits, since the pattern finds each bus and each of its bits
  set bits 0
  foreach port [get_lib_pins $library/$::env(TOP)/*] {
    if {![$port is_bus]} {
      incr bits
    }
  }

  # Sort the arcs by role and show one of each kind
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    set from [$arc_set from]
    if {![dict exists $roles $role] && $from ne "NULL"} {
      puts "check_views: $library arc [$from name] -> [[$arc_set to] name] ($role)"
    }
    dict incr roles $role
  }
  set setup [expr {[dict exists $roles setup] ? [dict get $roles setup] : 0}]
  set outputs [expr {[dict exists $roles {Reg Clk to Q}] ? [dict get $roles {Reg Clk to Q}] : 0}]
  puts "check_views: $library $bits pins, $setup setup arcs, $outputs clock-to-output arcs"
  if {$bits != $signal_pins} {
    fail "$library has $bits pins and the abstract $signal_pins"
  }
  if {$setup == 0 || $outputs == 0} {
    fail "$library lacks setup or clock-to-output arcs"
  }
}

if {$failures} {
  error "check_views: $failures failures"
}
puts "check_views: views load"
