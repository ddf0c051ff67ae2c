# Spare cells

# Each tile holds the gates that a late change in a control unit needs, one
# tie cell for their inputs and two flops on clk_core. The gates are
# dont_touch. The flops are left free, because the tree builder stops on a
# dont_touch sink, and they are plain flops outside the scan chains: a chain
# keeps its length and order from the base, so that a metal ECO that takes
# a spare flop never has to restitch a chain.
set spare_tile {
  sky130_fd_sc_hd__and2_1 6
  sky130_fd_sc_hd__nand2_1 2
  sky130_fd_sc_hd__nor2_1 2
  sky130_fd_sc_hd__or2_1 2
  sky130_fd_sc_hd__xor2_1 1
  sky130_fd_sc_hd__inv_2 2
  sky130_fd_sc_hd__buf_4 2
  sky130_fd_sc_hd__mux2_1 2
  sky130_fd_sc_hd__a21oi_1 1
  sky130_fd_sc_hd__o21ai_1 1
  sky130_fd_sc_hd__dfrtp_1 2
}

# Tiles near the control units, spread over the cells named
# The management unit's share is sized for the read-and-clear change of
# release 1.2 (about 63 two-input AND gates on the event counters' inputs,
# and an opcode decode at the command register), the others for a change
# of a few dozen gates each. Each group's cells are split into as many
# clusters as it has tiles, and a tile sits at each cluster's centre, so
# that the gates lie beside the registers that a change would gate.
set spare_groups {
  mgmt {u_mgmt.dropped_q* u_mgmt.pushed_out_q*} 12
  command {u_mgmt.command_q*} 2
  admit {u_admit.*} 4
  pushout {u_pushout.*} 4
  dequeue {u_dequeue.*} 4
  east {u_east_out.*} 4
}
# Tile centres snap to a grid of this pitch, so that tiles do not overlap
set spare_group_pitch {30 16}

# Tiles everywhere else, on a grid over the logic band
set spare_grid_pitch 300
set spare_grid_rows 3
set spare_grid_clearance 100
set spare_macro_halo 20

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Find the logic band between the south and north macro rows
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [$core yMax]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } elseif {[$box yMax] < ([$core yMin] + [$core yMax]) / 2} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Tell whether a tile at a point clears the macros and the core's edge
proc spare_place_free {x y} {
  set halo [expr {$::spare_macro_halo * $::dbu}]
  set core [$::block getCoreArea]
  if {$x < [$core xMin] + $halo || $x > [$core xMax] - $halo || $y < [$core yMin] + $halo || $y > [$core yMax] - $halo} {
    return 0
  }
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
      return 0
    }
  }
  return 1
}

# Split points into clusters, k-means from an even split by x
proc spare_clusters {points count} {
  set points [lsort -integer -index 0 $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set part [lrange $points [expr {$k * [llength $points] / $count}] [expr {($k + 1) * [llength $points] / $count - 1}]]
    lappend centres [spare_mean $part]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance 1e30
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset members $best [linsert [lindex $members $best] end $point]
    }
    set moved {}
    for {set k 0} {$k < $count} {incr k} {
      if {[llength [lindex $members $k]]} {
        lappend moved [spare_mean [lindex $members $k]]
      } else {
        lappend moved [lindex $centres $k]
      }
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  set sizes {}
  for {set k 0} {$k < $count} {incr k} {
    lappend sizes [list [lindex $centres $k] [llength [lindex $members $k]]]
  }
  return $sizes
}
proc spare_mean {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Place each group's tiles at its clusters, on the nearest free grid point
set centres {}
proc spare_overlaps {x y pitch_x pitch_y} {
  foreach centre $::centres {
    if {abs([lindex $centre 1] - $x) < $pitch_x && abs([lindex $centre 2] - $y) < $pitch_y} {
      return 1
    }
  }
  return 0
}
foreach {group patterns count} $spare_groups {
  set points {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  if {[llength $points] < $count} {
    error "spares: [llength $points] instances match the group $group ($patterns), fewer than its $count tiles"
  }
  lassign [spare_mean $points] centre_x centre_y
  lassign $spare_group_pitch pitch_x pitch_y
  set pitch_x [expr {round($pitch_x * $dbu)}]
  set pitch_y [expr {round($pitch_y * $dbu)}]
  # Largest clusters first, so that they get the points nearest them
  foreach cluster [lsort -integer -decreasing -index 1 [spare_clusters $points $count]] {
    lassign [lindex $cluster 0] x y
    set i0 [expr {round(double($x - $centre_x) / $pitch_x)}]
    set j0 [expr {round(double($y - $centre_y) / $pitch_y)}]
    set best ""
    set best_distance 1e30
    for {set i [expr {$i0 - 6}]} {$i <= $i0 + 6} {incr i} {
      for {set j [expr {$j0 - 6}]} {$j <= $j0 + 6} {incr j} {
        set px [expr {$centre_x + $i * $pitch_x}]
        set py [expr {$centre_y + $j * $pitch_y}]
        if {![spare_place_free $px $py] || [spare_overlaps $px $py $pitch_x $pitch_y]} {
          continue
        }
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $best_distance} {
          set best [list $i $j $px $py]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "spares: no free point near a cluster of the group $group"
    }
    lassign $best i j px py
    lappend centres [list $group $px $py]
    puts [format "spares: %-8s tile at (%.1f, %.1f) for %d cells, %.1f um from their centre" $group \
      [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] [lindex $cluster 1] [expr {$best_distance / $dbu}]]
  }
}

# Lay the grid, away from the groups
set pitch [expr {$spare_grid_pitch * $dbu}]
set clearance [expr {$spare_grid_clearance * $dbu}]
set grid_tiles 0
for {set row 0} {$row < $spare_grid_rows} {incr row} {
  set y [expr {$band_bottom + round(($row + 0.5) * ($band_top - $band_bottom) / $spare_grid_rows)}]
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {![spare_place_free $x $y]} {
      continue
    }
    set near 0
    foreach centre $centres {
      if {[lindex $centre 0] ne "grid" && hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y) < $clearance} {
        set near 1
      }
    }
    if {!$near} {
      lappend centres [list grid $x $y]
      incr grid_tiles
    }
  }
}
puts "spares: $grid_tiles grid tiles at a pitch of $spare_grid_pitch um in $spare_grid_rows rows"

# Find the clock net of the spare flops
set clock_net [[$block findBTerm clk_core] getNet]

# Build each tile in rows of about 25 um from its centre
set site_height [expr {round(2.72 * $dbu)}]
set row_width [expr {25 * $dbu}]
set tile_index 0
set spare_count 0
array set spare_mix {}
foreach centre $centres {
  lassign $centre group centre_x centre_y
  set prefix "spare_${group}_${tile_index}"
  incr tile_index

  # Tie cell
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] "${prefix}_tie"]
  set low [odb::dbNet_create $block "${prefix}_low"]
  set high [odb::dbNet_create $block "${prefix}_high"]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  $tie setDoNotTouch 1
  set placed [list $tie]

  # Gates and flops
  foreach {master_name count} $spare_tile {
    set master [$db findMaster $master_name]
    set kind [string map {sky130_fd_sc_hd__ ""} $master_name]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$k"]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin eq "RESET_B"} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
      if {![string match dfrtp* $kind]} {
        $inst setDoNotTouch 1
      }
      lappend placed $inst
      incr spare_mix($kind)
      incr spare_count
    }
  }

  $low setDoNotTouch 1
  $high setDoNotTouch 1

  # Place the tile's cells row by row around the centre
  set x [expr {$centre_x - $row_width / 2}]
  set y [expr {$centre_y - $site_height}]
  foreach inst $placed {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $centre_x + $row_width / 2} {
      set x [expr {$centre_x - $row_width / 2}]
      incr y $site_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
  }
}
global_connect

# Report the count and the mix
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "spares: %d tiles, %d spare cells and %d tie cells, %.0f um2" $tile_index $spare_count $tile_index $spare_area]
foreach kind [lsort [array names spare_mix]] {
  puts [format "spares:   %-10s %4d" $kind $spare_mix($kind)]
}
