# Floorplan

source flow/settings.tcl
set_thread_count $::env(THREADS)

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design dharana_qm
read_sdc $::env(SDC)

# Make the die and the rows
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# Find the macros
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
proc sram_named {pattern} {
  foreach inst $::srams {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no SRAM matches $pattern"
}
set north_row [lmap pattern {*u_link_ram0.u_macro *u_link_ram1.u_macro *u_link_ram2.u_macro *u_link_ram3.u_macro *u_state_ram0.u_macro} { sram_named $pattern }]
set south_row [lmap pattern {*u_link_ram4.u_macro *u_link_ram5.u_macro *u_link_ram6.u_macro *u_link_ram7.u_macro *u_state_ram1.u_macro} { sram_named $pattern }]
set hold_ram [sram_named *u_hold_ram.u_macro]
puts "floorplan: [llength $srams] SRAMs, north [llength $north_row], south [llength $south_row], hold 1"

# Pick orientations by where the pins land
# Each candidate is tried at the origin, and the one that puts the centre of
# the named pins nearest the wanted side of the outline wins.
proc facing_orientation {inst pattern side candidates} {
  set best ""
  foreach orient $candidates {
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
      }
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    switch $side {
      north { set distance [expr {[$box yMax] - $y}] }
      south { set distance [expr {$y - [$box yMin]}] }
      west { set distance [expr {$x - [$box xMin]}] }
      east { set distance [expr {[$box xMax] - $x}] }
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $orient
      set best_distance $distance
    }
  }
  return $best
}
set south_orient [facing_orientation [lindex $south_row 0] dout1* north {R0 MY MX R180}]
set north_orient [facing_orientation [lindex $north_row 0] dout1* south {R0 MY MX R180}]
set hold_orient [facing_orientation $hold_ram din0* west {R90 R270 MXR90 MYR90}]
puts "floorplan: south row $south_orient, north row $north_orient, hold RAM $hold_orient"

# Align macro tops to the routing grid
# A macro whose top edge lies 0.8 um above a multiple of 6.9 um routes clean
# next to its neighbours; other offsets overflowed at the pins.
proc aligned_top {top direction} {
  set base [expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8}]
  if {$direction eq "up" && $base < $top - 1e-6} {
    set base [expr {$base + 6.9}]
  }
  return [expr {round($base * 200) / 200.0}]
}

# Place the two rows along the north and south edges
set master [[lindex $north_row 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set row_width [expr {5 * $macro_width + 4 * $macro_gap}]
set row_left [expr {$core_left + round(($core_right - $core_left - $row_width) / 2 / $site_width) * $site_width}]
set strip_height [expr {$strip_rows * $row_height}]
set south_y [expr {[aligned_top [expr {$core_bottom + $strip_height + $macro_height}] up] - $macro_height}]
set north_y [expr {[aligned_top [expr {$core_top - $strip_height}] down] - $macro_height}]
foreach north $north_row south $south_row index {0 1 2 3 4} {
  set x [expr {$row_left + $index * ($macro_width + $macro_gap)}]
  place_macro -macro_name [$north getName] -location [list $x $north_y] -orientation $north_orient -exact
  place_macro -macro_name [$south getName] -location [list $x $south_y] -orientation $south_orient -exact
}

# Place the holding FIFO at the west end of the channel
set channel_bottom [expr {$south_y + $macro_height}]
set channel_top $north_y
set hold_x [expr {$core_left + round($hold_ram_west_space / $site_width) * $site_width}]
set hold_top [aligned_top [expr {($channel_bottom + $channel_top + $macro_width) / 2}] down]
set hold_y [expr {$hold_top - $macro_width}]
place_macro -macro_name [$hold_ram getName] -location [list $hold_x $hold_y] -orientation $hold_orient -exact
puts [format "floorplan: rows at y %.2f and %.2f, channel %.2f um, hold RAM at %.2f %.2f" \
  $south_y $north_y [expr {$channel_top - $channel_bottom}] $hold_x $hold_y]

# Hold the port-0 registers in the strips
# Every port-0 pin faces the die edge (west for the holding FIFO), so each
# wrapper's port-0 register stage is held between its macro and the edge.
proc strip_region {sram x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set wrapper [string range [$sram getName] 0 end-[string length .u_macro]]
  set region [odb::dbRegion_create $block $wrapper.strip]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $wrapper.port0]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $wrapper.g_port0_stage.* [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "floorplan: no port-0 registers found for $wrapper"
  }
  puts "floorplan: $count port-0 registers of $wrapper held in its strip"
}
foreach north $north_row south $south_row {
  set x [expr {[[$north getBBox] xMin] / double($dbu)}]
  strip_region $north $x [expr {$north_y + $macro_height + $macro_halo_y}] [expr {$x + $macro_width}] $core_top
  strip_region $south $x $core_bottom [expr {$x + $macro_width}] [expr {$south_y - $macro_halo_y}]
}
strip_region $hold_ram [expr {$hold_x - $hold_strip_width}] $hold_y [expr {$hold_x - $macro_halo_x}] $hold_top

# Keep logic out of the macro gaps
# The gaps carry the port-0 and edge-pin wiring, so global placement keeps
# out of them; repair buffers may still land there.
foreach row [list $north_row $south_row] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set box_left [$left getBBox]
    set box_right [$right getBBox]
    create_blockage -soft -region [list \
      [expr {[$box_left xMax] / double($dbu) + $macro_halo_x}] [expr {[$box_left yMin] / double($dbu)}] \
      [expr {[$box_right xMin] / double($dbu) - $macro_halo_x}] [expr {[$box_left yMax] / double($dbu)}]]
  }
}

# Place the pins where release 1.0 has them
# The pin placer follows the netlist, and release 1.1's gated netlist moved
# 117 of the 170 signal pins within their edges. The pins, their order and
# their layers are part of the block's interface, so they are copied from
# release 1.0's floorplan (flow/pin_table.py wrote the table). That layout
# put each edge's pins in the regions below: west and east in the channel,
# the scheduler pins over the two northern gaps nearest the state bank, and
# the south pins in the gaps of the south row, clk_core in the clock gap.
source flow/pins_release_1_0.tcl
set tech [ord::get_db_tech]
set placed_pins 0
foreach {name layer x1 y1 x2 y2 status} $release_pins {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: pin table names $name, which the netlist lacks"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  # The database writes FIRM as DEF's FIXED
  $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
  incr placed_pins
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    error "floorplan: [$bterm getName] has no row in the pin table"
  }
}
puts "floorplan: $placed_pins pins placed from release 1.0's table"

# Hold a set of registers in a region of their own
# The legalizer keeps other cells out of the region, and the repair stage
# fixes the registers where they are and dissolves the group.
proc hold_registers {name pattern x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "floorplan: no registers found for $name"
  }
  puts [format "floorplan: %d registers of %s held at x %.1f to %.1f, y %.1f to %.1f" $count $name $x1 $x2 $y1 $y2]
}

# Hold the east port and skid registers at the east pins
# The holding FIFO that feeds the east port lies at the west end of the
# channel, and placed between the two the port registers took 2.3 ns of
# wire to their pins, against the 4.0 ns that the east budget leaves at
# 9.0 ns. At the pins, the long wire lies ahead of the registers, where it
# has a whole cycle.
set east_low 1e9
set east_high -1e9
foreach bterm [$block getBTerms] {
  if {[string match cm_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set east_low [expr {min($east_low, [$box yMin] / double($dbu))}]
    set east_high [expr {max($east_high, [$box yMax] / double($dbu))}]
  }
}
hold_registers u_east_out.port {^u_east_out\.(cm_|skid_|port_last_q|cell_sent)} \
  [expr {$core_right - $east_port_width}] [expr {$east_low - $east_port_reach}] $core_right [expr {$east_high + $east_port_reach}]

# Hold the west port registers at the west pins
# The west port's 32 data wires switch with almost every word.
# Left to the placer, qm_cell_in followed the core 1.4 mm east of its pins,
# and the repair drove those wires with 202 inverters, 0.91 mW of the
# sign-off's power on the workload (a layout of commit 1998365). At the
# pins the wires are short, and the crossing's line side follows the port
# west.
set west_low 1e9
set west_high -1e9
foreach bterm [$block getBTerms] {
  if {[string match cin_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set west_low [expr {min($west_low, [$box yMin] / double($dbu))}]
    set west_high [expr {max($west_high, [$box yMax] / double($dbu))}]
  }
}
hold_registers u_cell_in.port {^u_cell_in\.} \
  $core_left [expr {$west_low - $west_port_reach}] [expr {$core_left + $west_port_width}] [expr {$west_high + $west_port_reach}]

# Hold the holding FIFO's port-1 read registers beside its data pins
# Port 1 returns its data after the falling edge. With the east port at the
# east pins, its word register and the command register followed it 2.6 mm
# from the pins, a wire that half a cycle cannot carry. Beside the pins the
# wire lies behind the registers, in a whole cycle.
set low 1e9
set high -1e9
foreach iterm [$hold_ram getITerms] {
  if {[string match dout1* [[$iterm getMTerm] getName]]} {
    set box [$iterm getBBox]
    set low [expr {min($low, [$box yMin] / double($dbu))}]
    set high [expr {max($high, [$box yMax] / double($dbu))}]
    set edge [expr {[$box xMax] / double($dbu)}]
  }
}
hold_registers u_hold_fifo.read {^(u_east_out\.word_data_q|u_mgmt\.command_q)} \
  [expr {$edge + $macro_halo_x}] $low [expr {$edge + $macro_halo_x + $hold_read_width}] $high

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Save
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
