# Setup margins for the kit-update ECO

# Margin by endpoint group
# The kit-update ECO swaps the banned one-drive AOI and OAI cells for their
# wider twins, loads their drivers more, moves neighbours and reroutes, and
# its extraction rules read 12% more capacitance. Release 1.2's frozen and
# ECO layouts, timed endpoint by endpoint, lost the most on the groups
# below (runs/speed_grade_1_3.rst gives the loss of each class). Each group
# keeps its largest loss and 0.05 ns. The comparison tree's stages lost
# 0.72 ns in release 1.3's own ECO, more than release 1.2's, since its
# winner selects drive 22 swapped multiplexer inputs each. Registers whose next state software
# can change through a management command also keep room for one spare
# gate in front of their D pins (0.50 ns for the event counters, 0.62 ns
# for the command register), for a later metal change. The first pattern
# that matches an instance gives its margin, and the rest keep
# setup_margin.
set group_margins {
  u_mgmt.command_q*    0.77
  u_mgmt.dropped_q*    0.60
  u_mgmt.pushed_out_q* 0.60
  u_depth.*            0.70
  u_hold_fifo.*        0.65
  u_max_tree.*         0.80
  u_link_mem.*         0.60
  u_east_out.*         0.50
  u_pushout.*          0.45
  u_dequeue.*          0.45
  u_free_list.*        0.45
  u_admit.*            0.45
}

# Hold each group's margin as extra setup uncertainty at its clock pins
# Repair works to one margin, so a group with more gets the difference as
# uncertainty on the clock pins of its registers and clock gates in func
# mode, and the reports go back to the SDC's own.
proc hold_group_margins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set name [$inst getName]
    foreach {pattern margin} $::group_margins {
      if {[string match $pattern $name]} {
        set pin [get_pins -quiet $name/CLK]
        if {$margin > $::setup_margin && $pin ne ""} {
          dict lappend pins $margin $pin
        }
        break
      }
    }
  }
  set_mode func
  set ::held_margin_pins {}
  dict for {margin group} $pins {
    set_clock_uncertainty -setup [expr {$::core_setup_uncertainty + $margin - $::setup_margin}] $group
    lappend ::held_margin_pins {*}$group
    puts [format "margins: %d clock pins repaired to %.2f ns of setup" [llength $group] $margin]
  }
}
proc release_group_margins {} {
  set_mode func
  unset_clock_uncertainty -setup $::held_margin_pins
}
