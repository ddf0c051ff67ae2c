# Reset and scan enable trees

# Cells and limits
# A leaf takes a cluster of sinks within a span, the half perimeter of its
# box. The first level above takes clusters of leaves within the upper
# span, and each level after doubles it, so that far buffers join only near
# the top. A buffer left alone in its cluster moves up a level unchanged,
# rather than drive one other buffer.
set tree_leaf_cell sky130_fd_sc_hd__buf_8
set tree_cell sky130_fd_sc_hd__buf_16
set tree_leaf_sinks 40
set tree_leaf_span 250.0
set tree_fanout 8
set tree_span 600.0
set tree_reach 300.0
set tree_strip_span 600.0
set tree_end_room 60.0
set tree_least 100

# Split points into clusters of at most limit points within span
# A point is {x y item}. Each cut halves the points along the longer side
# of their box, so clusters stay compact and about equal in size.
proc split_points {points limit span} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] == 1 || ([llength $points] <= $limit && $width + $height <= $span)} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_points [lrange $sorted $half end] $limit $span]]
}

# Find where a cluster's buffer goes
# The buffer goes at the middle of its cluster, so that each wire runs
# from the middle outwards and the path down the tree never doubles back.
# Where the middle falls on a macro, the sink nearest the middle takes it.
proc middle_point {points} {
  set count [llength $points]
  set middle_x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]] / $count}]
  set middle_y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]] / $count}]
  set blocked 0
  foreach box $::tree_blocks {
    lassign $box x1 y1 x2 y2
    if {$middle_x > $x1 && $middle_x < $x2 && $middle_y > $y1 && $middle_y < $y2} {
      set blocked 1
    }
  }
  if {!$blocked} {
    return [list $middle_x $middle_y]
  }
  set best ""
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $middle_x) + abs([lindex $point 1] - $middle_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return [lrange $best 0 1]
}

# Place a tree buffer at a point and move the given input pins onto its output
proc tree_buffer {name cell x y loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_out]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return [$inst findITerm A]
}

# Report the location of an instance pin in microns
proc pin_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Name the zone of a point
# The port-0 strips lie below the south SRAM row and above the north one,
# and the channel between the rows holds the rest, the holding FIFO's strip
# included.
proc zone_of {x y} {
  if {$y < $::tree_south} {
    return south
  } elseif {$y > $::tree_north} {
    return north
  }
  return channel
}

# Find the SRAMs, their rows and the openings between the strips and the channel
# A margin of 10 um round each SRAM keeps buffers off its halo. A strip
# reaches the channel through the gaps of its row and past the row's ends,
# and each opening is kept as its middle and the channel end's height. The
# clock gap is left out in both rows, because the clock trunk, its strip
# taps and the port-0 wiring already fill its ends, and tree wires there
# overflowed the strips' tracks.
proc find_zones {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  set ::tree_blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      lappend macros $edges
      lassign $edges x1 y1 x2 y2
      lappend ::tree_blocks [list [expr {$x1 - 10}] [expr {$y1 - 10}] [expr {$x2 + 10}] [expr {$y2 + 10}]]
    }
  }
  set ::tree_south [tcl::mathfunc::min {*}[lmap box $macros { lindex $box 1 }]]
  set ::tree_north [tcl::mathfunc::max {*}[lmap box $macros { lindex $box 3 }]]

  set core [$block getCoreArea]
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_right [expr {[$core xMax] / double($dbu)}]
  set ::tree_openings {}
  foreach zone {north south} {
    if {$zone eq "north"} {
      set row [lsort -real -index 0 [lmap box $macros { if {abs([lindex $box 3] - $::tree_north) > 1} continue; set box }]]
      set mouth [expr {[lindex $row 0 1] - 15}]
    } else {
      set row [lsort -real -index 0 [lmap box $macros { if {abs([lindex $box 1] - $::tree_south) > 1} continue; set box }]]
      set mouth [expr {[lindex $row 0 3] + 15}]
    }
    set openings {}
    if {[lindex $row 0 0] - $core_left >= $::tree_end_room} {
      lappend openings [list [expr {[lindex $row 0 0] - $::tree_end_room / 2}] $mouth]
    }
    set gap 0
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
      incr gap
      if {$gap != $::clock_gap} {
        lappend openings [list [expr {([lindex $left 2] + [lindex $right 0]) / 2}] $mouth]
      }
    }
    if {$core_right - [lindex $row end 2] >= $::tree_end_room} {
      lappend openings [list [expr {[lindex $row end 2] + $::tree_end_room / 2}] $mouth]
    }
    dict set ::tree_openings $zone $openings
  }
}

# Find the opening of a strip nearest a point
proc nearest_opening {zone x} {
  set best 0
  set index 0
  foreach opening [dict get $::tree_openings $zone] {
    set distance [expr {abs([lindex $opening 0] - $x)}]
    if {$index == 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Build the levels of one zone's tree
# Leaves take clusters of sinks, and each level above takes clusters of the
# level below until one buffer is left. Returns that buffer's point and the
# fan-out of each level from the top down.
proc build_levels {points prefix {leaf_span ""}} {
  set level 0
  set limit $::tree_leaf_sinks
  set span [expr {$leaf_span eq "" ? $::tree_leaf_span : $leaf_span}]
  set cell $::tree_leaf_cell
  set shape {}
  while {$level == 0 || [llength $points] > 1} {
    set next {}
    set sizes {}
    foreach cluster [split_points $points $limit $span] {
      if {$level > 0 && [llength $cluster] == 1} {
        lappend next [lindex $cluster 0]
        continue
      }
      lassign [middle_point $cluster] x y
      set input [tree_buffer ${prefix}_${level}_[llength $sizes] $cell $x $y [lmap point $cluster { lindex $point 2 }]]
      lappend next [list $x $y $input]
      lappend sizes [llength $cluster]
    }
    if {[llength $sizes]} {
      lappend shape [format "%d (%d to %d)" [llength $sizes] \
        [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes]]
    }
    set points $next
    set limit $::tree_fanout
    set span [expr {$level == 0 ? $::tree_span : 2 * $span}]
    set cell $::tree_cell
    incr level
  }
  return [list [lindex $points 0] [lreverse $shape]]
}

# Build a buffer tree on a net
# The channel's sinks get a tree, and a root buffer beside the driver feeds
# its top when that lies far from the driver. Nets with few sinks are left
# to repair.
proc build_tree {net_name prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set driver ""
  set zones {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_point $iterm]
    } elseif {[$iterm isInputSignal]} {
      set point [pin_point $iterm]
      dict lappend zones [zone_of {*}$point] [concat $point [list $iterm]]
      incr sinks
    }
  }
  if {$driver eq ""} {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set driver [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  if {$sinks < $::tree_least} {
    puts "tree: $net_name, $sinks sinks, left to repair"
    return
  }

  # Feed each strip's sinks through their nearest opening
  # A wire along a strip past a gap meets the clock and port-0 wiring that
  # crowds the gap, and the router then sends it down the gap, along the
  # channel and back. Each opening's group gets a small tree whose top
  # stands at the opening, and the channel's tree feeds that top as one of
  # its sinks at the channel end of the opening.
  set channel {}
  if {[dict exists $zones channel]} {
    set channel [dict get $zones channel]
  }
  foreach zone {north south} {
    if {![dict exists $zones $zone]} {
      continue
    }
    set groups {}
    foreach point [dict get $zones $zone] {
      dict lappend groups [nearest_opening $zone [lindex $point 0]] $point
    }
    foreach index [lsort -integer [dict keys $groups]] {
      set points [dict get $groups $index]
      lassign [lindex [dict get $::tree_openings $zone] $index] opening_x mouth_y
      lassign [build_levels $points ${prefix}_${zone}_$index $::tree_strip_span] top shape
      set input [lindex $top 2]
      set strip_y [expr {[::tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
      [$input getInst] setLocation [expr {round($opening_x * $dbu)}] [expr {round($strip_y * $dbu)}]
      lappend channel [list $opening_x $mouth_y $input]
      puts [format "tree: %s, %s opening at x %.0f, %d sinks, buffers from the top: %s" \
        $net_name $zone $opening_x [llength $points] [join $shape {, }]]
    }
  }

  # Build the channel's tree
  lassign [build_levels $channel ${prefix}_channel] top shape
  puts "tree: $net_name, channel, [llength $channel] sinks and openings, buffers from the top: [join $shape {, }]"

  # Feed the top from a root buffer beside a far driver
  lassign $top x y input
  if {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1]) > $::tree_reach} {
    set input [tree_buffer ${prefix}_root $::tree_cell {*}$driver [list $input]]
  }
  $input connect $net
  puts "tree: $net_name, $sinks sinks"

  # Keep the tree's cells as built
  # Repair otherwise shrinks them once it has cut the upper wires with
  # repeaters, down to clkbuf_1 on some upper nets.
  set_dont_touch [lmap inst [$block getInsts] {
    if {![string match ${prefix}_* [$inst getName]]} continue
    $inst getName
  }]
}

# List the nets and buffers of a tree below its driver's net
proc tree_objects {net_name} {
  set nets {}
  set buffers {}
  set pending [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
        continue
      }
      lappend buffers [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list $nets $buffers]
}

# Find the reset nets
# Each reset synchronizer's last stage feeds a test-mode multiplexer, whose
# output is the reset that the registers see.
proc reset_nets {} {
  set nets {}
  foreach register [get_cells -quiet *reset_sync.stage2_q*] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $register]/Q]] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set select [get_pins -quiet [get_full_name $cell]/S]
      if {$select eq "" || [get_full_name [get_nets -of_objects $select]] ne "test_mode"} {
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend nets [list [get_full_name $register] [get_full_name [get_nets -of_objects $output]]]
    }
  }
  return $nets
}
