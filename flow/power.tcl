# Power grid

source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(INPUT)

# Join every supply pin
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes
# Widths and pitches follow from the 3% static drop with the supply fed at
# the met5 strap ends on the west and east edges (the derivation is in the
# plan). The met5 pairs are kept close, so that one pair runs over each
# port-0 strip, and the pitch is trimmed so the rest divide the height
# between those two evenly.
set met4_width 1.6
set met4_pitch 110.4
set met5_width 3.2
set met5_spacing 12.0
set met5_target_pitch 100.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set strip_centre [expr {$strip_rows * $row_height / 2}]
set met5_pair [expr {2 * $met5_width + $met5_spacing}]
set met5_offset [expr {$strip_centre - $met5_pair / 2 + $met5_width / 2}]
set met5_span [expr {$core_height - 2 * $met5_offset - $met5_pair}]
set met5_pitch [expr {round($met5_span / round($met5_span / $met5_target_pitch) * 100) / 100.0}]
puts [format "power: met4 %.2f um every %.2f um, met5 %.2f um every %.2f um from %.2f um" \
  $met4_width $met4_pitch $met5_width $met5_pitch $met5_offset]

# Find the turned holding FIFO's ring
# Turned a right angle, its met4 ring runs east-west beside the met5 straps
# and meets none of them. Two more met5 pairs of the core grid are laid
# right over the ring's short sides, so that they join it there and the
# core's met4 straps in the channel.
set turned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend turned $inst
  }
}
if {[llength $turned] != 1} {
  error "power: expected one turned SRAM, found [llength $turned]"
}
set hold_ram [lindex $turned 0]
set transform [$hold_ram getTransform]
set ring {}
foreach net_name {vccd1 vssd1} {
  foreach mpin [[[$hold_ram getMaster] findMTerm $net_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "met4"} {
        set box [$shape getBox]
        $transform apply $box
        lappend ring [list [expr {([$box yMin] + [$box yMax] - 2 * [$core yMin]) / 2.0 / $dbu}] [expr {[$box dy] / double($dbu)}] $net_name]
      }
    }
  }
}
set ring [lsort -real -index 0 $ring]
lassign [lindex $ring 0] low_centre ring_width low_net
lassign [lindex $ring 1] low_second
lassign [lindex $ring 2] high_centre
set ring_spacing [expr {$low_second - $low_centre - $ring_width}]
set low_first [expr {$low_net eq "vccd1" ? "POWER" : "GROUND"}]
set high_first [expr {$low_net eq "vccd1" ? "GROUND" : "POWER"}]
puts [format "power: ring pairs %.2f um wide, %.2f um apart, at %.2f and %.2f um" $ring_width $ring_spacing $low_centre $high_centre]

# Core grid
# Strap offsets are to the strap centres.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset [expr {$met4_pitch / 4}]
add_pdn_stripe -grid core -layer met5 -width $met5_width -spacing $met5_spacing -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $ring_width -spacing $ring_spacing -pitch $core_height \
  -offset $low_centre -starts_with $low_first -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $ring_width -spacing $ring_spacing -pitch $core_height \
  -offset $high_centre -starts_with $high_first -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the macros' met4 rings to the met5 straps that cross them
# The core straps run up to the macro edges (no grid halo), so that the
# rails of the rows cut nearest a macro still reach a strap.
define_pdn_grid -name sram -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# Feed the supply at the met5 strap ends
# Each strap gets a pin at its west and east end only, which is where the
# chip joins the block, so that the drop is judged from those points.
proc edge_pins {net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set net [$block findNet $net_name]
  set layer [[ord::get_db_tech] findLayer met5]
  set term [odb::dbBTerm_create $net $net_name]
  $term setIoType INOUT
  $term setSigType [$net getSigType]
  set depth [expr {round(4.0 * $dbu)}]
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $layer || [$wire isVia]} {
        continue
      }
      foreach {edge x1 x2} [list west [$die xMin] [expr {[$die xMin] + $depth}] east [expr {[$die xMax] - $depth}] [$die xMax]] {
        if {[$wire xMin] <= $x1 && [$wire xMax] >= $x2} {
          set pin [odb::dbBPin_create $term]
          odb::dbBox_create $pin $layer $x1 [$wire yMin] $x2 [$wire yMax]
          $pin setPlacementStatus FIRM
          incr count
        }
      }
    }
  }
  puts "power: $count feed pins on $net_name"
  if {$count == 0} {
    error "power: no met5 strap of $net_name reaches the die edge"
  }
}
edge_pins VDD
edge_pins VSS

# Save
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
