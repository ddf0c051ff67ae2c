# Scan chain stitching

source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back to its clock port
# The walk goes up through clock gates, buffers and inverters; before the
# clock tree those are the only cells on a clock net.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[info exists ::clock_of_net([$net getName])]} {
      return $::clock_of_net([$net getName])
    }
    set visited [$net getName]
    set found ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set found [$bterm getName]
      }
    }
    if {$found ne ""} {
      set ::clock_of_net($visited) $found
      return $found
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Sort the scan flops by domain
set domains {clk_line {} clk_core {}}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', not from a clock port"
  }
  dict lappend domains $clock $inst
}

# Order each domain along the strips and a serpentine
# The south strip runs west to east, then the channel in 100 um columns that
# go south to north and back, then the north strip east to west. Each chain
# is so one compact piece of the die, and strip registers link to their
# neighbours in the strip rather than through the macro gaps.
proc serpentine {insts} {
  set block [ord::get_db_block]
  set column_width [expr {100.0 * [$block getDbUnitsPerMicron]}]
  set south_top 0
  set north_bottom [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R0 MX MY R180}} {
      set box [$inst getBBox]
      if {[$box yMin] > [[$block getDieArea] yMax] / 2} {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
      } else {
        set south_top [expr {max($south_top, [$box yMax])}]
      }
    }
  }
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$y >= $north_bottom} {
      lappend keyed [list 2 0 [expr {-$x}] $inst]
    } elseif {$y < $south_top} {
      lappend keyed [list 0 0 $x $inst]
    } else {
      set column [expr {int($x / $column_width)}]
      lappend keyed [list 1 $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
  return [lmap item $sorted { lindex $item 3 }]
}

# Cut a domain's order into chains of equal length
# No chain may end on a synchronizer's first stage, whose output must feed
# only the second stage in mission mode: such an end swaps places with the
# flop before it.
proc cut_chains {ordered count} {
  set total [llength $ordered]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set chain [lrange $ordered $first $last]
    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && [string match *.stage1_q* [[lindex $chain end] getName]]} {
      set moved [lindex $chain end]
      set chain [lreplace $chain end end]
      set chain [linsert $chain $end-1 $moved]
      incr end -1
    }
    if {[string match *.stage1_q* [[lindex $chain end] getName]]} {
      error "scan_stitch: chain $i ends on a synchronizer first stage"
    }
    lappend chains $chain
  }
  return $chains
}

set line_chains [cut_chains [serpentine [dict get $domains clk_line]] $line_scan_chains]
set core_chains [cut_chains [serpentine [dict get $domains clk_core]] [expr {$scan_chains - $line_scan_chains}]]

# Remove a scan output's old driver
# The RTL ties the scan outputs low; once a port leaves its net, the buffers
# and tie cell that fed only that port are removed.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_dead_driver $input
      }
    }
  }
  odb::dbNet_destroy $net
}

# Join a chain from its scan input to its scan output
proc net_of_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName].scan]
    $q connect $net
  }
  return $net
}
proc stitch {chain index} {
  set previous [net_of_port "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  set port [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL"} {
    remove_dead_driver $old
  }
}

set index 0
foreach chain [concat $line_chains $core_chains] {
  stitch $chain $index
  set clock [expr {$index < $line_scan_chains ? "clk_line" : "clk_core"}]
  puts "scan_stitch: chain $index ($clock) holds [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr index
}

# Save
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
