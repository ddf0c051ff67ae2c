# Floorplan and scan check

source flow/settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
proc fail {message} {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "check_floorplan: pass $message"
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Outline within 7.0 mm2 and about twice as wide as tall
set width [um [$die dx]]
set height [um [$die dy]]
set area [expr {$width * $height / 1e6}]
set aspect [expr {$width / $height}]
if {$area > 7.0 || $aspect < 1.9 || $aspect > 2.1} {
  fail [format "die %.1f x %.1f um, %.3f mm2, aspect %.3f (at most 7.0 mm2, aspect 1.9 to 2.1)" $width $height $area $aspect]
} else {
  pass [format "die %.1f x %.1f um, %.3f mm2, aspect %.3f" $width $height $area $aspect]
}

# Utilization of the core by cells, taps and macros
# Up to 65% at placement leaves the tree and repair their usual 7 to 10
# points below the 74% at which such a die no longer routed.
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {$utilization > 65.0} {
  fail [format "utilization %.1f%% (at most 65%%)" $utilization]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# Macro rows and orientations
# Port 1 (dout1) of every row macro faces the channel, and port 0 (din0) of
# the holding FIFO faces west.
proc pin_centre {inst pattern} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
proc macro_named {pattern} {
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  fail "no macro matches $pattern"
  return ""
}
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
set failures_before $failures
set north_row [lmap pattern {*u_link_ram0.u_macro *u_link_ram1.u_macro *u_link_ram2.u_macro *u_link_ram3.u_macro *u_state_ram0.u_macro} { macro_named $pattern }]
set south_row [lmap pattern {*u_link_ram4.u_macro *u_link_ram5.u_macro *u_link_ram6.u_macro *u_link_ram7.u_macro *u_state_ram1.u_macro} { macro_named $pattern }]
set hold_ram [macro_named *u_hold_ram.u_macro]
if {[llength $macros] != 11} {
  fail "[llength $macros] macros (11 expected)"
}
foreach row [list $north_row $south_row] side {north south} {
  set previous ""
  foreach inst $row {
    if {$inst eq ""} {
      continue
    }
    set box [$inst getBBox]
    lassign [pin_centre $inst dout1*] x y
    set box_middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set inward [expr {$side eq "north" ? $y < $box_middle : $y > $box_middle}]
    set placed [expr {$side eq "north" ? [$box yMin] > $die_middle : [$box yMax] < $die_middle}]
    if {!$inward || !$placed} {
      fail "[$inst getName] ([$inst getOrient]) is not in the $side row with port 1 toward the channel"
    }
    set top [um [$box yMax]]
    set offset [expr {fmod($top - 0.8, 6.9)}]
    if {$offset > 0.01 && $offset < 6.89} {
      fail [format "[$inst getName] top edge %.2f um is not 0.8 um above a multiple of 6.9 um" $top]
    }
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {abs($gap - $macro_gap) > 1.0} {
        fail [format "gap of %.1f um west of [$inst getName] (%.1f um expected)" $gap $macro_gap]
      }
    }
    set previous $inst
  }
}
if {$hold_ram ne ""} {
  set box [$hold_ram getBBox]
  lassign [pin_centre $hold_ram din0*] x y
  if {$x > ([$box xMin] + [$box xMax]) / 2.0 || [$box yMin] < [[[lindex $south_row 0] getBBox] yMax] || [$box yMax] > [[[lindex $north_row 0] getBBox] yMin]} {
    fail "[$hold_ram getName] ([$hold_ram getOrient]) is not in the channel with port 0 toward the west"
  }
}
if {$failures == $failures_before} {
  pass "macro rows, orientations, gaps and the 6.9 um grid checked"
}

# Keep-outs: no cell within the halo of a macro, soft blockages in the gaps
set halo_x [expr {round($macro_halo_x * $dbu) - 1}]
set halo_y [expr {round($macro_halo_y * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within the halo of [$macro getName]"
      }
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < 8} {
  fail "$soft soft blockages (one in each of the 8 row gaps expected)"
}
if {$intruders == 0 && $soft >= 8} {
  pass "no cell in a macro halo, $soft soft blockages"
}

# Port-0 registers between their macro and the die edge
set astray 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*)\.g_port0_stage\.} [$inst getName] -> wrapper]} {
    continue
  }
  set macro [$block findInst $wrapper.u_macro]
  set box [$inst getBBox]
  set keep [$macro getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$macro getOrient] in {R90 R270 MXR90 MYR90}} {
    set inside [expr {$x < [$keep xMin] && $y >= [$keep yMin] && $y <= [$keep yMax]}]
  } elseif {[$keep yMin] > $die_middle} {
    set inside [expr {$y > [$keep yMax] && $x >= [$keep xMin] && $x <= [$keep xMax]}]
  } else {
    set inside [expr {$y < [$keep yMin] && $x >= [$keep xMin] && $x <= [$keep xMax]}]
  }
  if {!$inside} {
    incr astray
    if {$astray <= 5} {
      fail "[$inst getName] is not between its macro and the die edge"
    }
  }
}
if {$astray == 0} {
  pass "every port-0 register lies in its strip"
}

# Pin sides
proc edge_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    clk_line - cin_* { set wanted west }
    cm_* { set wanted east }
    sch_* { set wanted north }
    default { set wanted south }
  }
  set edge [edge_of $bterm]
  if {$edge ne $wanted} {
    incr misplaced
    fail "pin $name is on the $edge edge ($wanted expected)"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 4} {
        incr misplaced
        fail "pin $name is on [[$box getTechLayer] getName]"
      }
    }
  }
  if {[string match sch_* $name]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set over_gap 0
    foreach left [lrange $north_row 0 end-1] right [lrange $north_row 1 end] {
      if {[$box xMin] >= [[$left getBBox] xMax] && [$box xMax] <= [[$right getBBox] xMin]} {
        set over_gap 1
      }
    }
    if {!$over_gap} {
      incr misplaced
      fail "pin $name is not over a gap of the north row"
    }
  }

  # South pins under the gaps of the south row, clk_core under its own gap
  if {$wanted eq "south"} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set under_gap ""
    set gap 0
    foreach left [lrange $south_row 0 end-1] right [lrange $south_row 1 end] {
      if {[$box xMin] >= [[$left getBBox] xMax] && [$box xMax] <= [[$right getBBox] xMin]} {
        set under_gap $gap
      }
      incr gap
    }
    if {$under_gap eq ""} {
      incr misplaced
      fail "pin $name is not under a gap of the south row"
    } elseif {$name eq "clk_core" && $under_gap != $clock_gap} {
      incr misplaced
      fail "clk_core is under south gap $under_gap (gap $clock_gap expected)"
    }
  }
}
if {$misplaced == 0} {
  pass "every pin on its edge, sch_ pins over north gaps, south pins under south gaps, clk_core under gap $clock_gap"
}

# Supply feed at the met5 strap ends on the west and east edges
foreach net_name {VDD VSS} {
  set feeds 0
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set edge_box [expr {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]}]
        if {[[$box getTechLayer] getName] ne "met5" || !$edge_box} {
          fail "$net_name has a pin away from the west and east met5 strap ends"
        }
        incr feeds
      }
    }
  }
  if {$feeds == 0} {
    fail "$net_name has no feed pin"
  }
}

# Routing layers
# Signals stay on met1 to met4, and met5 carries nothing but the grid.
if {$signal_layers ne "met1-met4"} {
  fail "the flow routes signals on $signal_layers (met1-met4 expected)"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > 4} {
        fail "signal net [$net getName] has a special wire on [[$wire getTechLayer] getName]"
      }
    }
  }
}
pass "signal layers $signal_layers"

# Scan chains
# Each chain runs from scan_in[i] to scan_out[i] through SCD and Q, across
# buffers and inverters, and holds the registers of one clock domain.
proc is_repeater {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && ![[$inst getMaster] isSequential]}]
}
proc scan_successors {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chain_failures 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set expected [expr {$index < $line_scan_chains ? "clk_line" : "clk_core"}]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    fail "scan_in\[$index\] is missing"
    incr chain_failures
    continue
  }
  set next [scan_successors [$port getNet]]
  set length 0
  set last ""
  set ended ""
  while {1} {
    if {[llength $next] != 1} {
      fail "chain $index branches or stops after $length flops ([llength $next] successors)"
      incr chain_failures
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set ended $item
      break
    }
    set clock [clock_port $item]
    if {$clock ne $expected} {
      fail "chain $index ($expected) holds [$item getName] of $clock"
      incr chain_failures
      break
    }
    incr length
    set last $item
    set next [scan_successors [[$item findITerm Q] getNet]]
    if {$length > $scan_flops} {
      fail "chain $index loops"
      incr chain_failures
      break
    }
  }
  if {$ended ne "" && $ended ne "scan_out\[$index\]"} {
    fail "chain $index ends at $ended"
    incr chain_failures
  }
  if {$last ne "" && [string match *.stage1_q* [$last getName]]} {
    fail "chain $index ends on the synchronizer first stage [$last getName]"
    incr chain_failures
  }
  incr chained $length
  puts "check_floorplan: chain $index ($expected) holds $length flops"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are in a chain"
} elseif {$chain_failures == 0} {
  pass "$scan_chains chains hold all $scan_flops scan flops, each in one clock domain"
}

# Verdict
if {$failures} {
  puts "check_floorplan: $failures failures in $::env(DEF)"
  exit 1
}
puts "check_floorplan: all checks passed on $::env(DEF)"
