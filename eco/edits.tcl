# Kit-update edits

# Read the banned cells and the kind of rule that bans each
proc read_banned_kinds {file_name} {
  set kinds {}
  set handle [open $file_name]
  foreach line [split [string trim [read $handle]] "\n"] {
    dict set kinds [lindex $line 0] [lindex $line 1]
  }
  close $handle
  if {![dict size $kinds]} {
    error "eco_kit: $file_name lists no banned cell"
  }
  return $kinds
}

# Count the instances of each banned cell
proc count_banned {kinds stage} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $kinds $master]} {
      dict incr found $master
    }
  }
  set total 0
  foreach master [lsort [dict keys $found]] {
    puts "eco_kit: $stage: [dict get $found $master] $master ([dict get $kinds $master])"
    incr total [dict get $found $master]
  }
  puts "eco_kit: $stage: $total banned instances"
  return $total
}

# List the tri-state drivers
proc find_tristates {kinds} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $kinds $master] && [dict get $kinds $master] eq "tristate"} {
      lappend found "[$inst getName] ($master)"
    }
  }
  return $found
}

# Swap each banned AOI and OAI for the next larger drive of its function
# Returns the names of the swapped instances.
proc swap_drives {kinds log} {
  set db [ord::get_db]
  set swapped {}
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $kinds $master] || [dict get $kinds $master] ne "drive"} {
      continue
    }
    if {[$inst isDoNotTouch]} {
      error "eco_kit: [$inst getName] ($master) is banned and dont_touch"
    }
    regexp {^(.*)_([0-9]+)$} $master -> family drive
    set larger ""
    foreach size {0 1 2 4 8 12 16} {
      set candidate ${family}_$size
      if {$size > $drive && ![dict exists $kinds $candidate] && [$db findMaster $candidate] ne "NULL"} {
        set larger $candidate
        break
      }
    }
    if {$larger eq ""} {
      error "eco_kit: $master of [$inst getName] has no larger drive of its function"
    }
    if {![replace_cell [$inst getName] $larger]} {
      error "eco_kit: [$inst getName] could not be changed to $larger"
    }
    dict incr pairs "$master $larger"
    lappend swapped [$inst getName]
    puts $log "swap [$inst getName] $master $larger"
  }
  dict for {pair count} $pairs {
    puts "eco_kit: swapped $count [lindex $pair 0] for [lindex $pair 1]"
  }
  return $swapped
}

# Give the drive-0 drivers of the swapped cells drive 1
# A swapped cell's inputs load about twice as much as the banned one's,
# and on release 1.3's layout 73 single-load nets from o21ai_0 and
# a21boi_0 then broke the slew limit; mending them by repair afterwards
# cost the comparison tree 0.5 ns. Returns the names of the changed cells.
proc strengthen_drivers {swapped kinds log} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set strengthened {}
  set pairs {}
  foreach name $swapped {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach source [[$iterm getNet] getITerms] {
        set driver [$source getInst]
        set master [[$driver getMaster] getName]
        if {![$source isOutputSignal] || [$driver isDoNotTouch] || ![regexp {^(.*)_0$} $master -> family]} {
          continue
        }
        set stronger ${family}_1
        if {[dict exists $kinds $stronger] || [$db findMaster $stronger] eq "NULL"} {
          continue
        }
        if {![replace_cell [$driver getName] $stronger]} {
          error "eco_kit: [$driver getName] could not be changed to $stronger"
        }
        dict incr pairs "$master $stronger"
        lappend strengthened [$driver getName]
        puts $log "strengthen [$driver getName] $master $stronger"
      }
    }
  }
  dict for {pair count} $pairs {
    puts "eco_kit: strengthened $count [lindex $pair 0] to [lindex $pair 1], drivers of swapped cells"
  }
  return $strengthened
}

# Split each three-input XOR and XNOR into two two-input cells
# The first cell adds the two inputs with the most setup slack onto a new
# net, and the second adds the third input and drives the old output, so
# that the critical input still passes a single gate. The pair takes the
# old cell's place, the second cell right of the first. Returns the names
# of the new instances.
proc split_xor3 {kinds log} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set added {}
  set first_master [$db findMaster sky130_fd_sc_hd__xor2_1]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $kinds $master] || [dict get $kinds $master] ni {xor3 xnor3}} {
      continue
    }
    set name [$inst getName]
    set kind [dict get $kinds $master]
    regexp {_([0-9]+)$} $master -> drive

    # Order the inputs by setup slack, least last
    set inputs {}
    foreach pin {A B C} {
      if {[catch {get_property [get_pins $name/$pin] slack_max} slack] || ![string is double -strict $slack]} {
        set slack 1e30
      }
      lappend inputs [list $pin $slack [[$inst findITerm $pin] getNet]]
    }
    set inputs [lsort -real -decreasing -index 1 $inputs]
    set output [[$inst findITerm X] getNet]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]

    # Build the pair on a new net
    if {$kind eq "xor3"} {
      set second_master [$db findMaster sky130_fd_sc_hd__xor2_$drive]
      set second_output X
    } else {
      set second_master [$db findMaster sky130_fd_sc_hd__xnor2_$drive]
      set second_output Y
    }
    if {$second_master eq "NULL"} {
      error "eco_kit: no two-input cell of drive $drive for $name ($master)"
    }
    set middle [odb::dbNet_create $block eco_kit_${name}_ab]
    odb::dbInst_destroy $inst
    set first [odb::dbInst_create $block $first_master eco_kit_${name}_a]
    set second [odb::dbInst_create $block $second_master eco_kit_${name}_b]
    [$first findITerm A] connect [lindex $inputs 0 2]
    [$first findITerm B] connect [lindex $inputs 1 2]
    [$first findITerm X] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm B] connect [lindex $inputs 2 2]
    [$second findITerm $second_output] connect $output
    $first setOrient $orient
    $first setLocation $x $y
    $first setPlacementStatus PLACED
    $second setOrient $orient
    $second setLocation [expr {$x + [$first_master getWidth]}] $y
    $second setPlacementStatus PLACED
    lappend added [$first getName] [$second getName]
    puts $log "split $name $master [$first getName] [$first_master getName] [$second getName] [$second_master getName] [$middle getName] inputs [lmap input $inputs {format %s:%s [lindex $input 0] [lindex $input 1]}]"
  }
  puts "eco_kit: split [expr {[llength $added] / 2}] three-input XOR and XNOR cells"
  return $added
}

# List the pins over a slew, load or fanout limit, with their nets
# Returns pairs of pin name and net, the net NULL for a port.
proc limit_violators {} {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set violators {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      continue
    }
    set net NULL
    if {[regexp {^(.+)/([^/]+)$} $pin -> name mterm]} {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst ne "NULL" && [$inst findITerm $mterm] ne "NULL"} {
        set net [[$inst findITerm $mterm] getNet]
      }
    }
    lappend violators [list $pin $net]
  }
  return $violators
}

# Count the limit violations on clock nets and on the others
proc count_limit_violators {} {
  set clock 0
  set data 0
  foreach violator [limit_violators] {
    set net [lindex $violator 1]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      incr clock
    } else {
      incr data
    }
  }
  return [list $data $clock]
}

# Size up the drivers of clock nets over a limit
# Repair of limits leaves clock nets alone, and the raised wire capacitance
# can lift a tree's slew past the limit. Each driver in the tree takes the
# next drive of its own cell. Returns the names of the resized instances.
proc size_clock_drivers {log} {
  set db [ord::get_db]
  set drivers {}
  foreach violator [limit_violators] {
    set net [lindex $violator 1]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set resized {}
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} {
      puts "eco_kit: clock driver $name ($master) over its limit is dont_touch, left as it is"
      continue
    }
    if {![regexp {^(sky130_fd_sc_hd__(?:clkbuf|clkinv|buf|inv))_([0-9]+)$} $master -> family drive]} {
      puts "eco_kit: clock driver $name ($master) over its limit is no buffer, left as it is"
      continue
    }
    set larger ""
    foreach size {1 2 4 6 8 12 16} {
      if {$size > $drive && [$db findMaster ${family}_$size] ne "NULL"} {
        set larger ${family}_$size
        break
      }
    }
    if {$larger eq "" || ![replace_cell $name $larger]} {
      puts "eco_kit: clock driver $name ($master) has no larger drive"
      continue
    }
    puts $log "clock $name $master $larger"
    lappend resized $name
  }
  puts "eco_kit: [llength $resized] clock drivers sized up"
  return $resized
}
