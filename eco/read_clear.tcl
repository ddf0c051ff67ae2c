# Read and clear from spare cells

# Find an instance by its name without the DEF escapes
proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "read_clear: no instance $name"
}

# Index the management unit's registers by their RTL names
# Synthesis adds a suffix after a dollar sign to a register's name.
set ::registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_mgmt.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set plain [lindex [split [string map {\\ ""} [$inst getName]] \$] 0]
    dict set ::registers $plain $inst
  }
}
proc find_register {name} {
  if {![dict exists $::registers $name]} {
    error "read_clear: no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "read_clear: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the free spares by kind
# A spare is free while its output is unconnected and its inputs are tied.
proc spare_pool {} {
  set pool {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      dict lappend pool [[$inst getMaster] getName] $inst
    }
  }
  return $pool
}

# Take the free spare of a kind nearest to a point
proc take_spare {kind point} {
  set master sky130_fd_sc_hd__$kind
  if {![dict exists $::spare_pool $master] || ![llength [dict get $::spare_pool $master]]} {
    error "read_clear: no free spare $kind"
  }
  lassign $point x y
  set best ""
  set best_distance 1e30
  foreach inst [dict get $::spare_pool $master] {
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set ::spare_pool $master [lsearch -all -inline -not -exact [dict get $::spare_pool $master] $best]
  lappend ::spares_used [list [$best getName] $kind [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  return $best
}

# Move a pin from its net to another
# Tie nets and spares are dont_touch, so that repair leaves them alone;
# the ECO lifts that for the pins it moves.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# Build a gate from a spare: inputs by pin, output onto a new net
proc spare_gate {kind point inputs name} {
  set inst [take_spare $kind $point]
  $inst setDoNotTouch 0
  dict for {pin net} $inputs {
    move_pin [$inst findITerm $pin] $net
  }
  set output [odb::dbNet_create [ord::get_db_block] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $inst setDoNotTouch 1
  return $output
}

# Follow a net through buffers to the pins it finally reaches
proc leaf_loads {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match sky130_fd_sc_hd__buf_* [$master getName]] || [string match sky130_fd_sc_hd__clkbuf_* [$master getName]]} {
      set out [[$iterm getInst] findITerm X]
      if {[$out getNet] ne "NULL"} {
        lappend leaves {*}[leaf_loads [$out getNet]]
        continue
      }
    }
    lappend leaves $iterm
  }
  return $leaves
}

# List the response register bits whose inputs a gate reaches
# The search goes through the gate and at most one more.
proc response_bits {inst depth} {
  set bits {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    foreach load [[$out getNet] getITerms] {
      if {[dict exists $::response_inputs $load]} {
        lappend bits [dict get $::response_inputs $load]
      } elseif {$depth > 0 && [$load isInputSignal] && ![[[$load getInst] getMaster] isSequential]} {
        lappend bits {*}[response_bits [$load getInst] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $bits]
}

# Trace a net back through buffers and inverters to the gate that makes it
# Returns that gate's net and whether it has the same polarity.
proc chain_source {net} {
  set polarity 1
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set name [[[$driver getInst] getMaster] getName]
    if {[regexp {__(buf|bufbuf|clkbuf|dlygate|dlymetal)} $name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[regexp {__(inv|clkinv)_} $name]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set polarity [expr {!$polarity}]
    } else {
      break
    }
  }
  return [list $net $polarity]
}

set ::spare_pool [spare_pool]
set ::spares_used {}
set block [ord::get_db_block]

# Registers and gates of the management unit
set opcode {}
foreach bit {28 29 30 31} {
  dict set opcode $bit [find_register "u_mgmt.command_q\[$bit\]"]
}
set gather_gate [find_cell u_mgmt.u_gather_gate.u_gate]
set counter_gates [dict create dropped [find_cell u_mgmt.u_dropped_gate.u_gate] pushed_out [find_cell u_mgmt.u_pushed_out_gate.u_gate]]
set near_opcode [centre [dict get $opcode 30]]

# Decode opcode 4 into what the decoders see
# Opcode 4 is taken as 3 by every decoder of the command register, which
# makes it a read in the state read, the gather and its clock gate. The
# response keeps the command as received, and the scan chain its order, so
# their pins stay on the register outputs. With q for the register bits,
# the decoders see bit 30 as q30 & (q31 | q29 | q28), bit 29 as
# q29 | (q30 & ~q31 & ~q28) and bit 28 as q28 | (q30 & ~q31 & ~q29), in
# two or three gates.
set q {}
foreach bit {28 29 30 31} {
  dict set q $bit [pin_net [dict get $opcode $bit] Q]
}

# Find the decoders of each bit before any gate is added
# A load on the response's data path reaches its own bit of the response
# register alone; a decoder reaches every bit through the gather.
set ::response_inputs {}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set ::response_inputs [[find_register "u_mgmt.response_command_q\[$bit\]"] findITerm D] $bit
}
set decoders {}
foreach bit {28 29 30} {
  dict set decoders $bit {}
  foreach load [leaf_loads [dict get $q $bit]] {
    set inst [$load getInst]
    if {[[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[response_bits $inst 1] ne [list $bit]} {
      dict lappend decoders $bit $load
    }
  }
}

# Decode beside the command register
# The decode gates sit at the register's spares, on short wires from its
# outputs, and a buffer beside each decoded bit drives the long wire to its
# decoders. Bit 30 also reaches the clear at the gather, through a buffer
# of its own.
set q_n {}
foreach bit {28 29 30} {
  dict set q_n $bit [spare_gate inv_2 [centre [dict get $opcode $bit]] [dict create A [dict get $q $bit]] eco_read_clear_q${bit}_n]
}
set high_zero [spare_gate nor2_1 $near_opcode [dict create A [dict get $q 31] B [dict get $q 29]] eco_read_clear_q31_q29_zero]
set upper_zero [spare_gate nor2_1 $near_opcode [dict create A [dict get $q 31] B [dict get $q 28]] eco_read_clear_q31_q28_zero]
set four_28 [spare_gate nand2_1 $near_opcode [dict create A [dict get $q 30] B $high_zero] eco_read_clear_four_not28]
set four_29 [spare_gate nand2_1 $near_opcode [dict create A [dict get $q 30] B $upper_zero] eco_read_clear_four_not29]
set decoded [dict create \
  30 [spare_gate a21oi_1 $near_opcode [dict create A1 $high_zero A2 [dict get $q_n 28] B1 [dict get $q_n 30]] eco_read_clear_opcode30_gate] \
  29 [spare_gate nand2_1 $near_opcode [dict create A [dict get $q_n 29] B $four_29] eco_read_clear_opcode29_gate] \
  28 [spare_gate nand2_1 $near_opcode [dict create A [dict get $q_n 28] B $four_28] eco_read_clear_opcode28_gate]]
set q30_buffered [spare_gate buf_4 [centre [dict get $opcode 30]] [dict create A [dict get $q 30]] eco_read_clear_q30]
set decoders_moved 0
dict for {bit gate} $decoded {
  set seen [spare_gate buf_4 $near_opcode [dict create A $gate] eco_read_clear_opcode$bit]
  foreach load [dict get $decoders $bit] {
    move_pin $load $seen
    incr decoders_moved
  }
}
puts "read_clear: $decoders_moved decoder pins of opcode bits 28 to 30 moved to the decoded opcode"

# Clear strobe
# A gather is a read or a read and clear, and only opcode 4 has bit 30 set.
# The gather's clock gate enable comes through a buffer chain that feeds
# the response registers, so the clear is taken from the chain's source.
# Both go through a buffer beside them, which takes the long wires to the
# counters.
# Any net of the chain serves: the one whose driver lies nearest to a free
# spare of the gate needed is taken, since the chain's source has no spare
# tile within 70 um and a small gate there read 0.61 ns of slew.
lassign [chain_source [pin_net $gather_gate GATE]] gather_source source_polarity
proc chain_nets {net polarity} {
  set nets [list [list $net $polarity]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[regexp {__(buf|bufbuf|clkbuf)_} $name]} {
      set inverted 0
    } elseif {[regexp {__(inv|clkinv)_} $name]} {
      set inverted 1
    } else {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets {*}[chain_nets [$out getNet] [expr {$inverted ? !$polarity : $polarity}]]
      }
    }
  }
  return $nets
}
proc nearest_spare {kind point} {
  lassign $point x y
  set best 1e30
  foreach inst [dict get $::spare_pool sky130_fd_sc_hd__$kind] {
    lassign [centre $inst] spare_x spare_y
    set best [expr {min($best, abs($spare_x - $x) + abs($spare_y - $y))}]
  }
  return $best
}
set best_distance 1e30
foreach entry [chain_nets $gather_source $source_polarity] {
  lassign $entry net polarity
  set point [centre [[$net getFirstOutput] getInst]]
  set distance [nearest_spare [expr {$polarity ? "and2_1" : "or2_1"}] $point]
  if {$distance < $best_distance} {
    set best_distance $distance
    set gather $net
    set gather_polarity $polarity
    set near_gather $point
  }
}
puts [format "read_clear: the clear's gate is %.1f um from its chain net" [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
# The gather's source is a small gate, so it drives one new gate only,
# with a buffered output stage (AND or OR), and the other sense of the
# clear is made beside it; a NOR gate there read 0.60 ns of slew.
if {$gather_polarity} {
  set clear_gate [spare_gate and2_1 $near_gather [dict create A $gather B $q30_buffered] eco_read_clear_clear_gate]
  set clear_n_gate [spare_gate inv_2 [centre [[$clear_gate getFirstOutput] getInst]] [dict create A $clear_gate] eco_read_clear_clear_n_gate]
} else {
  set q30_n [spare_gate inv_2 $near_gather [dict create A $q30_buffered] eco_read_clear_q30_n_gather]
  set clear_n_gate [spare_gate or2_1 $near_gather [dict create A $gather B $q30_n] eco_read_clear_clear_n_gate]
  set clear_gate [spare_gate inv_2 [centre [[$clear_n_gate getFirstOutput] getInst]] [dict create A $clear_n_gate] eco_read_clear_clear_gate]
}
set clear [spare_gate buf_4 [centre [[$clear_gate getFirstOutput] getInst]] [dict create A $clear_gate] eco_read_clear_clear]
set clear_root [spare_gate buf_4 [centre [[$clear_n_gate getFirstOutput] getInst]] [dict create A $clear_n_gate] eco_read_clear_clear_n]
puts "read_clear: the clear is taken from [$gather getName], [expr {$gather_polarity ? "the gather" : "its complement"}]"

# Counters
# Bit 0 takes the event in the clear's cycle, the other bits go to 0, and
# each gate also opens on the clear. The inverted clear reaches the 62 AND
# gates through four buffers, one for each quarter of the two counters.
set counter_bits {}
dict for {counter gate} $counter_gates {
  set event [pin_net $gate GATE]
  set enable [spare_gate or2_1 [centre $gate] [dict create A $event B $clear] eco_read_clear_${counter}_enable]
  move_pin [$gate findITerm GATE] $enable
  set flop [find_register "u_mgmt.${counter}_q\[0\]"]
  set bit0 [spare_gate mux2_1 [centre $flop] [dict create A0 [pin_net $flop D] A1 $event S $clear] eco_read_clear_${counter}_bit0]
  move_pin [$flop findITerm D] $bit0
  for {set bit 1} {$bit < 32} {incr bit} {
    lappend counter_bits [list $counter $bit [find_register "u_mgmt.${counter}_q\[$bit\]"]]
  }
}

# Give each counter bit an AND gate
# Each gate should sit nearer the gate that makes its bit than the
# register, since those gates are small and the spare's input is their
# load. The pairs of bit and free AND spare are taken shortest first, so
# that no bit takes a spare that a bit with no other near spare needs.
set targets {}
foreach entry $counter_bits {
  lassign $entry counter bit flop
  lassign [centre $flop] flop_x flop_y
  lassign [centre [[[pin_net $flop D] getFirstOutput] getInst]] driver_x driver_y
  dict set targets "$counter $bit" [list [expr {(2 * $driver_x + $flop_x) / 3}] [expr {(2 * $driver_y + $flop_y) / 3}]]
}
# The pairs are matched so that the longest distance is the least that
# allows every bit a gate (a search over the distances, with augmenting
# paths for each), and each bit tries its nearest spares first.
set ands [dict get $::spare_pool sky130_fd_sc_hd__and2_1]
set choices {}
set distances {}
dict for {key point} $targets {
  lassign $point x y
  set list {}
  foreach spare $ands {
    lassign [centre $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    lappend list [list $distance $spare]
    lappend distances $distance
  }
  dict set choices $key [lsort -integer -index 0 $list]
}
proc augment {key limit} {
  foreach choice [dict get $::choices $key] {
    lassign $choice distance spare
    if {$distance > $limit} {
      return 0
    }
    if {[dict exists $::visited $spare]} {
      continue
    }
    dict set ::visited $spare 1
    if {![dict exists $::owner $spare] || [augment [dict get $::owner $spare] $limit]} {
      dict set ::owner $spare $key
      return 1
    }
  }
  return 0
}
proc match_within {limit} {
  set ::owner {}
  foreach key [dict keys $::targets] {
    set ::visited {}
    if {![augment $key $limit]} {
      return 0
    }
  }
  return 1
}
set distances [lsort -integer -unique $distances]
set low 0
set high [expr {[llength $distances] - 1}]
if {![match_within [lindex $distances $high]]} {
  error "read_clear: too few AND spares for [dict size $targets] counter bits"
}
while {$low < $high} {
  set middle [expr {($low + $high) / 2}]
  if {[match_within [lindex $distances $middle]]} {
    set high $middle
  } else {
    set low [expr {$middle + 1}]
  }
}
match_within [lindex $distances $low]
set assigned {}
dict for {spare key} $::owner {
  dict set assigned $key $spare
}
puts [format "read_clear: counter bits matched to AND spares within %.1f um of their aims" \
  [expr {[lindex $distances $low] / double([$block getDbUnitsPerMicron])}]]

# Split the AND gates into quarters by place, one buffer each for the clear
set counter_bits [lsort -command {apply {{a b} {
  lassign [centre [dict get $::assigned "[lindex $a 0] [lindex $a 1]"]] ax ay
  lassign [centre [dict get $::assigned "[lindex $b 0] [lindex $b 1]"]] bx by
  expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}
}}} $counter_bits]
set quarter [expr {([llength $counter_bits] + 3) / 4}]
for {set part 0} {$part < 4} {incr part} {
  set bits [lrange $counter_bits [expr {$part * $quarter}] [expr {($part + 1) * $quarter - 1}]]
  set sum_x 0
  set sum_y 0
  foreach entry $bits {
    lassign [centre [dict get $assigned "[lindex $entry 0] [lindex $entry 1]"]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle [list [expr {$sum_x / [llength $bits]}] [expr {$sum_y / [llength $bits]}]]
  set clear_n [spare_gate buf_4 $middle [dict create A $clear_root] eco_read_clear_clear_n$part]
  foreach entry $bits {
    lassign $entry counter bit flop
    set kept [spare_gate and2_1 [centre [dict get $assigned "$counter $bit"]] [dict create A [pin_net $flop D] B $clear_n] eco_read_clear_${counter}_bit$bit]
    # The report gives the gate's distance from its aim, not from itself
    lassign [centre [dict get $assigned "$counter $bit"]] spare_x spare_y
    lassign [dict get $targets "$counter $bit"] x y
    lset ::spares_used end 2 [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / double([$block getDbUnitsPerMicron])}]
    move_pin [$flop findITerm D] $kept
  }
}

# Report the spares taken
set report [open $::env(REPORTS)/eco_metal_spares.rpt w]
foreach entry $::spares_used {
  puts $report [format "%-32s %-8s %7.1f um from its loads" {*}$entry]
}
close $report
puts "read_clear: [llength $::spares_used] spares used"
