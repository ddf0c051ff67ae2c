# Flow checks on the routed layout

source flow/settings.tcl
set_thread_count $::env(THREADS)
source flow/scenes.tcl
read_db $::env(INPUT)

set failures 0
proc fail {message} {
  puts "check_flow: FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "check_flow: pass $message"
}

# Read the items that stand open in signoff/pending
# A row's key may hold * in its name and item, and a row without an item
# covers its whole check, so each key is matched both ways against the
# item that failed here.
set pending {}
set pending_file signoff/pending
if {[info exists ::env(PENDING)]} {
  set pending_file $::env(PENDING)
}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] \n] {
    set key [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {$key ne "" && ![string match #* $key]} {
      lappend pending $key
    }
  }
  close $file
}
proc listed {key} {
  foreach row $::pending {
    if {[string match $row $key] || [string match $key $row] || [string match $row:* $key]} {
      return $row
    }
  }
  return ""
}
proc fail_unless_listed {key message} {
  set row [listed $key]
  if {$row eq ""} {
    fail "$message ($key)"
  } else {
    puts "check_flow: open $message, listed as $row"
  }
}

# Constraints that match nothing
set ::clock_tree_built 1
with_output_to_variable messages { read_modes }
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|does nothing|is empty).*$} $messages]
foreach line $unmatched {
  puts "check_flow: $line"
}
if {[llength $unmatched]} {
  fail "[llength $unmatched] constraints match nothing"
} else {
  pass "every constraint matches an object in both modes"
}

# Parasitics of the routed layout
foreach scene [concat $::scenes flow_slow] {
  set corner [lindex [split $scene _] 1]
  read_spef -corner $scene $::env(SPEF_STEM).$corner.spef
}

# Unconstrained endpoints
# The timer also names an endpoint whose only path comes from an
# asynchronous input under set_max_delay; such a path is bounded, as
# sign-off counts it, and is left out.
foreach mode {func shift} {
  set_mode $mode
  with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
  set loose {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ![llength [find_timing_paths -to $pin -path_delay max -scenes ${mode}_slow]]} {
      lappend loose $name
    }
  }
  if {[llength $loose]} {
    puts "check_flow: unconstrained [join $loose {, }]"
    fail "[llength $loose] unconstrained endpoints in $mode"
  } else {
    pass "no unconstrained endpoint in $mode"
  }
}

# Negative slack in any scene
# The items are named as sign-off names them, with its corners.
set signoff_corner {slow ss_100C_1v60 fast ff_n40C_1v95}
foreach scene $::scenes {
  lassign [split $scene _] mode corner
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne "" && $worst < 0} {
      fail_unless_listed "$::env(TOP):slack:$check/$mode/[dict get $signoff_corner $corner]" [format "%s slack %.3f ns in %s" $check $worst $scene]
    } else {
      if {$worst ne ""} {
        set worst [format %.3f $worst]
      }
      pass "$check slack $worst ns in $scene"
    }
  }
}

# Unrouted nets
set faults [check_wiring]
if {$faults || ![design_is_routed]} {
  fail "$faults wiring faults, or a net is not routed"
} else {
  pass "every net routed, no wiring fault"
}

# Router violations
detailed_route -check_only -output_drc $::env(REPORTS)/check_flow_drc.rpt -verbose 0
set violations [detailed_route_num_drvs]
if {$violations} {
  fail_unless_listed "$::env(TOP):routing:router_violations" "$violations router violations"
} else {
  pass "no router violation"
}

# Macros inside the core, on the grid, fixed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set problems {}
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend problems "off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlapping [$other getName]"
    }
  }
  if {[llength $problems]} {
    incr illegal
    fail "[$inst getName] [join $problems {, }]"
  }
}
if {!$illegal} {
  pass "[llength $macros] macros inside the core, on the grid, fixed and apart"
}
with_output_to_variable report { check_placement -verbose }
if {[regexp -nocase {violation|overlap|fail} $report]} {
  puts $report
  fail "check_placement found faults"
} else {
  pass "placement legal"
}

# Supply pins on the grid
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 5} {
        puts "check_flow: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "$net_name grid: $message"
  }
}
if {$open} {
  fail "$open supply pins unconnected"
} else {
  pass "every supply pin connected, VDD and VSS grids whole"
}

# Verdict
if {$failures} {
  puts "check_flow: $failures failures on $::env(INPUT)"
  exit 1
}
puts "check_flow: all checks passed on $::env(INPUT)"
