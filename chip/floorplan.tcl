# Integration trial floorplan

set_thread_count $::env(THREADS)

# Read the block's abstract and the trial top
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(BLOCK_LEF)
read_verilog chip/dharana_qm_trial.v
link_design dharana_qm_trial

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst u_block]
set master [$inst getMaster]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]

# Make the die around the block
# The west and east margins hold the supply straps, and every margin the
# short wires from the top's pins to the block's. The core is the whole die,
# since the top has no rows.
set margin_x 100.0
set margin_y 40.0
set die_width [expr {$block_width + 2 * $margin_x}]
set die_height [expr {$block_height + 2 * $margin_y}]
initialize_floorplan -site unithd -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Remove the rows
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

# Place the block
place_macro -macro_name u_block -location [list $margin_x $margin_y] -orientation R0 -exact
$inst setPlacementStatus FIRM
puts [format "trial: die %.2f x %.2f um, block at %.2f %.2f" $die_width $die_height $margin_x $margin_y]

# Place each top pin on the die edge facing its block pin
# The block's pin decides the edge, the layer and the position along it,
# so that every top wire is a straight run across the margin.
set box [$inst getBBox]
set placed 0
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "trial: block pin [$mterm getName] is not connected"
  }
  set pin [$iterm getBBox]
  set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
  set centre_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set centre_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set distances [list \
    west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
    south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set width [expr {min([$pin dx], [$pin dy]) / double($dbu)}]
  switch $edge {
    west { set location [list 0 $centre_y]; set size [list 1.0 $width] }
    east { set location [list $die_width $centre_y]; set size [list 1.0 $width] }
    south { set location [list $centre_x 0]; set size [list $width 1.0] }
    north { set location [list $centre_x $die_height]; set size [list $width 1.0] }
  }
  place_pin -pin_name [$net getName] -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
  dict incr edges $edge
  incr placed
}
puts "trial: $placed top pins placed, by edge $edges"

# Join the block's supply pins
add_global_connection -net VDD -inst_pattern u_block -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_block -pin_pattern {^VSS$} -ground
global_connect

# Top supply straps
# A VDD and a VSS strap on met4 run the height of the die in each of the
# west and east margins, VDD nearer the block, and feed pins sit at both
# ends. Every met5 strap of the block is carried out of its edge on met5
# to the margin strap of its net and joined to it by a via array.
set strap_width 30.0
set strap_gap 5.0
set strap_clearance 10.0
set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set via [$tech findVia M4M5_PR]
set via_pitch 1.6
set via_met4_half 0.59
set via_met5_half 0.71
set block_left [expr {[$box xMin] / double($dbu)}]
set block_right [expr {[$box xMax] / double($dbu)}]

proc microns {value} {
  return [expr {round($value * $::dbu)}]
}

# Place a via array over the crossing of a met4 strap and a met5 stub
# The stub ends at the strap's outer edge, so the via's met5 pad, the
# larger one, sets the margin on every side.
proc via_array {swire x1 y1 x2 y2} {
  set margin [expr {max($::via_met4_half, $::via_met5_half)}]
  set columns [expr {int(floor(($x2 - $x1 - 2 * $margin) / $::via_pitch)) + 1}]
  set rows [expr {int(floor(($y2 - $y1 - 2 * $margin) / $::via_pitch)) + 1}]
  if {$columns < 1 || $rows < 1} {
    error "trial: no room for a via in [list $x1 $y1 $x2 $y2]"
  }
  set start_x [expr {($x1 + $x2) / 2.0 - ($columns - 1) * $::via_pitch / 2.0}]
  set start_y [expr {($y1 + $y2) / 2.0 - ($rows - 1) * $::via_pitch / 2.0}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      odb::dbSBox_create $swire $::via [microns [expr {$start_x + $column * $::via_pitch}]] \
        [microns [expr {$start_y + $row * $::via_pitch}]] STRIPE
    }
  }
  return [expr {$columns * $rows}]
}

set transform [$inst getTransform]
foreach net_name {VDD VSS} offset {0 1} {
  set net [$block findNet $net_name]
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  set term [odb::dbBTerm_create $net $net_name]
  $term setIoType INOUT
  $term setSigType [$net getSigType]

  # Draw the margin straps and their feed pins
  set distance [expr {$strap_clearance + $offset * ($strap_width + $strap_gap)}]
  set straps [list \
    [list [expr {$block_left - $distance - $strap_width}] [expr {$block_left - $distance}]] \
    [list [expr {$block_right + $distance}] [expr {$block_right + $distance + $strap_width}]]]
  foreach strap $straps {
    lassign $strap x1 x2
    odb::dbSBox_create $swire $met4 [microns $x1] 0 [microns $x2] [microns $die_height] STRIPE
    foreach {y1 y2} [list 0 2.0 [expr {$die_height - 2.0}] $die_height] {
      set bpin [odb::dbBPin_create $term]
      odb::dbBox_create $bpin $met4 [microns $x1] [microns $y1] [microns $x2] [microns $y2]
      $bpin setPlacementStatus FIRM
    }
  }

  # Carry each block strap out to both margin straps
  set stubs 0
  set vias 0
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne $met5} {
        continue
      }
      set pin [$shape getBox]
      $transform apply $pin
      set y1 [expr {[$pin yMin] / double($dbu)}]
      set y2 [expr {[$pin yMax] / double($dbu)}]
      lassign [lindex $straps 0] west_x1 west_x2
      lassign [lindex $straps 1] east_x1 east_x2
      odb::dbSBox_create $swire $met5 [microns $west_x1] [microns $y1] [expr {[$pin xMin] + [microns 1.0]}] [microns $y2] STRIPE
      odb::dbSBox_create $swire $met5 [expr {[$pin xMax] - [microns 1.0]}] [microns $y1] [microns $east_x2] [microns $y2] STRIPE
      incr vias [via_array $swire $west_x1 $y1 $west_x2 $y2]
      incr vias [via_array $swire $east_x1 $y1 $east_x2 $y2]
      incr stubs 2
    }
  }
  if {$stubs == 0} {
    error "trial: the block has no met5 pin of $net_name"
  }
  puts "trial: $net_name $stubs met5 stubs, $vias vias, feed pins at the strap ends"
}

# Save
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
