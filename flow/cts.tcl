# Clock tree

source flow/settings.tcl
source flow/reports.tcl
set_thread_count $::env(THREADS)
source flow/scenes.tcl
read_db $::env(INPUT)
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Find the macro rows, the gaps and the strips
set south_row {}
set north_row {}
set die_middle [expr {[um [[$block getDieArea] yMax]] / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R0 MX}} {
    if {[um [[$inst getBBox] yMin]] > $die_middle} {
      lappend north_row [list [um [[$inst getBBox] xMin]] $inst]
    } else {
      lappend south_row [list [um [[$inst getBBox] xMin]] $inst]
    }
  }
}
set south_row [lmap item [lsort -real -index 0 $south_row] { lindex $item 1 }]
set north_row [lmap item [lsort -real -index 0 $north_row] { lindex $item 1 }]
set core [$block getCoreArea]
set south_top [um [[[lindex $south_row 0] getBBox] yMax]]
set north_bottom [um [[[lindex $north_row 0] getBBox] yMin]]
set channel_middle [expr {($south_top + $north_bottom) / 2}]
set south_strip_y [expr {([um [$core yMin]] + [um [[[lindex $south_row 0] getBBox] yMin]]) / 2}]
set north_strip_y [expr {([um [$core yMax]] + [um [[[lindex $north_row 0] getBBox] yMax]]) / 2}]
set gap_xs [lmap left [lrange $south_row 0 end-1] right [lrange $south_row 1 end] {
  expr {([um [[$left getBBox] xMax]] + [um [[$right getBBox] xMin]]) / 2}
}]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set clock_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
puts [format "cts: clk_core at x %.1f, channel from y %.1f to %.1f, strips at y %.1f and %.1f" \
  $clock_x $south_top $north_bottom $south_strip_y $north_strip_y]

# Sort the sinks of clk_core into the strips and the channel
# A row macro's clk0 faces the die edge beside its port-0 registers, and its
# clk1 faces the channel.
set port_net [$block findNet clk_core]
set sinks {south {} channel {} north {}}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set box [$iterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set row_clock [expr {[[$iterm getMTerm] getName] eq "clk0" && [$inst getOrient] in {R0 MX}}]
    set zone [expr {!$row_clock ? "channel" : ($y < $die_middle ? "south" : "north")}]
  } elseif {$y < $south_top} {
    set zone south
  } elseif {$y > $north_bottom} {
    set zone north
  } else {
    set zone channel
  }
  dict lappend sinks $zone [list $x $y $iterm]
}
puts "cts: clk_core has [llength [dict get $sinks south]] sinks in the south strip,\
  [llength [dict get $sinks channel]] in the channel and [llength [dict get $sinks north]] in the north strip"

# Cut the channel into columns of sinks
# A column closes at its sink count or its width, and one too small to keep
# joins its neighbour.
set columns {}
set column {}
foreach sink [lsort -real -index 0 [dict get $sinks channel]] {
  set x [lindex $sink 0]
  if {[llength $column] && ([llength $column] >= $clock_tap_sinks || $x - $column_start > $clock_tap_span)} {
    lappend columns $column
    set column {}
  }
  if {![llength $column]} {
    set column_start $x
  }
  lappend column $sink
}
lappend columns $column
set kept {}
foreach column $columns {
  if {[llength $kept] && [llength $column] < $clock_tap_least} {
    lset kept end [concat [lindex $kept end] $column]
  } else {
    lappend kept $column
  }
}
if {[llength $kept] > 1 && [llength [lindex $kept 0]] < $clock_tap_least} {
  set kept [lreplace $kept 0 1 [concat [lindex $kept 0] [lindex $kept 1]]]
}
set columns $kept

# List the stops along the spine, a tap for each column and two feeders
# for each gap
set stops {}
foreach column $columns {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $column {
    set sum_x [expr {$sum_x + [lindex $sink 0]}]
    set sum_y [expr {$sum_y + [lindex $sink 1]}]
  }
  lappend stops [list [expr {$sum_x / [llength $column]}] [expr {$sum_y / [llength $column]}] column $column]
}
set gap_index 0
foreach x $gap_xs {
  lappend stops [list $x $channel_middle gap $gap_index]
  incr gap_index
}

# Split the spine into stretches, one for each hub, from the riser outward
set stretches {}
foreach side {west east} {
  set side_stops {}
  foreach stop [lsort -real -index 0 $stops] {
    if {($side eq "west") == ([lindex $stop 0] < $clock_x)} {
      lappend side_stops $stop
    }
  }
  if {$side eq "west"} {
    set side_stops [lreverse $side_stops]
  }
  set stretch {}
  foreach stop $side_stops {
    if {[llength $stretch] && (abs([lindex $stop 0] - $stretch_start) > $clock_hub_span || [llength $stretch] >= $clock_hub_stops)} {
      lappend stretches $stretch
      set stretch {}
    }
    if {![llength $stretch]} {
      set stretch_start [lindex $stop 0]
    }
    lappend stretch $stop
  }
  if {[llength $stretch]} {
    lappend stretches $stretch
  }
}

# Place a trunk cell and give it an output net
# The net takes a name of its own, since a net named like an instance makes
# a parasitics reader take the net's nodes for that instance's pins.
set trunk {}
proc trunk_cell {name cell x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::trunk $inst
  return $net
}
proc move_sinks {sinks net} {
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
}

# Build the trunk of clk_core
# The root inverters at the pin drive the risers up the gap, each to at most
# clock_root_hubs hubs at its top. Each hub inverter drives one stretch of
# the spine, and the two inversions cancel. Each column gets a tap buffer at its centroid. Each gap gets a
# feeder buffer on the spine for either strip, which drives the wire through
# the gap to a tap buffer in the strip, so the strips sit one level deeper
# than the channel, as their trees are smaller. On a stretch that starts far
# from the riser the column taps hang on a relay buffer at its start, so that
# the hub's wire stays within the slew limit. The relays stand evenly along
# the way, as many as keep each wire within clock_relay_distance, since a
# hub wire of 1,300 um to a single relay read 0.57 ns of slew on the frozen
# layout. The feeders stay on the hub,
# since a relay in front of them made the far strips the latest taps.
set root_count [expr {int(ceil([llength $stretches] / double($clock_root_hubs)))}]
set roots {}
for {set index 0} {$index < $root_count} {incr index} {
  lappend roots [trunk_cell clk_core_root_$index $clock_root_cell $clock_x $south_strip_y $port_net]
}
set taps {}
set hub_count 0
foreach stretch $stretches {
  set root [lindex $roots [expr {$hub_count * $root_count / [llength $stretches]}]]
  set hub [trunk_cell clk_core_hub_$hub_count $clock_hub_cell $clock_x $channel_middle $root]
  set column_driver $hub
  set start [lindex $stretch 0 0]
  set relays 0
  if {abs($start - $clock_x) > $clock_relay_distance} {
    set relays [expr {int(ceil(abs($start - $clock_x) / $clock_relay_distance))}]
  }
  for {set relay 1} {$relay <= $relays} {incr relay} {
    set relay_x [expr {$clock_x + ($start - $clock_x) * $relay / double($relays)}]
    set relay_name clk_core_relay_$hub_count[expr {$relay < $relays ? "_$relay" : ""}]
    set column_driver [trunk_cell $relay_name $clock_relay_cell $relay_x $channel_middle $column_driver]
  }
  incr hub_count
  foreach stop $stretch {
    lassign $stop x y kind data
    if {$kind eq "column"} {
      set tap [trunk_cell clk_core_tap_[llength $taps] $clock_tap_cell $x $y $column_driver]
      move_sinks $data $tap
      lappend taps $tap
      continue
    }
    foreach zone {south north} strip_y [list $south_strip_y $north_strip_y] {
      set mine {}
      foreach sink [dict get $sinks $zone] {
        set nearest [lindex [lsort -real -index 1 [lmap gap_x $gap_xs { list $gap_x [expr {abs($gap_x - [lindex $sink 0])}] }]] 0 0]
        if {$nearest == $x} {
          lappend mine $sink
        }
      }
      if {![llength $mine]} {
        continue
      }
      set feeder [trunk_cell clk_core_gap_${data}_$zone $clock_feeder_cell $x $y $hub]
      set tap [trunk_cell clk_core_${zone}_$data $clock_tap_cell $x $strip_y $feeder]
      move_sinks $mine $tap
      lappend taps $tap
    }
  }
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
foreach tap $taps {
  puts "cts: [[net_driver $tap] getName] drives [expr {[llength [$tap getITerms]] - 1}] sinks"
}
puts "cts: trunk of [llength $trunk] cells, $root_count roots, $hub_count hubs, [llength $taps] taps"
detailed_placement
foreach inst $trunk {
  $inst setPlacementStatus FIRM
}

# Keep a margin on the slew of the builder's clock nets
# The builder fills a clock net up to the slew limit by its placement
# estimate, and routed wire comes out longer: one gated branch's net ended
# 6% over the limit. Every clock cell whose input lies within the flow's
# slew margin of the limit is made one size smaller, which lightens the net
# that drives it. The trunk is left to its own design.
proc ease_clock_slews {} {
  set limit [expr {0.5 * (1 - $::slew_margin / 100.0)}]
  foreach mode {func shift flow} {
    set_mode $mode
    set_max_transition $limit [current_design]
  }
  set_mode func
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    with_output_to_variable text { report_check_types -max_slew -violators }
    set eased 0
    foreach line [split $text \n] {
      if {![regexp {^(\S+)/A\s.*VIOLATED} $line -> name]} {
        continue
      }
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || [string match clk_core_* $name] || ![sta::is_clock [get_pins $name/A]]} {
        continue
      }
      set cell [[$inst getMaster] getName]
      if {[dict exists $::clock_cell_smaller $cell]} {
        replace_cell $inst [dict get $::clock_cell_smaller $cell]
        incr eased
      }
    }
    puts "cts: $eased clock cells made smaller for slew"
    if {!$eased} {
      break
    }
  }
  read_modes
}

# Estimate the clock wires as the slow extraction will
# The wire values alone make the builder's deep trees look faster than they
# route, against the short trees of the outer taps. Evened to 0.11 ns on
# them, the west column tap came 0.27 ns before the mean at sign-off. The
# trees and the evening of the taps use the slow extraction rules, and the
# repair goes back to the wire values.
set_extraction_rules_file $rules_max

# Build the gated branches first
# The builder counts the tree behind a clock gate when it balances the gate
# against the registers beside it only if that tree already stands, so the
# gated nets get their trees in a call of their own.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -clk_nets $gated_nets -buf_list $clock_leaf_cells
puts "cts: [llength $gated_nets] gated branches"
ease_clock_slews

# Give a buffer to every gated clock that still drives registers directly
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      insert_buffer -net [$net getName] -buffer_cell $clock_buffer -buffer_name [$inst getName].tree -net_name [$net getName].tree
      puts "cts: [$inst getName] drove its registers directly and got a buffer"
      break
    }
  }
}

# Build the trees below the taps, then clk_line's
# Each tap gets a call of its own. With all taps in one call the builder
# stops with CTS-0900 (a tree that does not reach its root) on the gated
# design: clk_core_tap_3 and clk_core_tap_9 fail in that order and build in
# the other order or alone. -no_timing also builds, but drops the builder's
# timing-driven skew.
foreach tap $taps {
  estimate_parasitics -placement
  clock_tree_synthesis -max_skew $clock_max_skew -clk_nets [$tap getName] -buf_list $clock_leaf_cells
}
ease_clock_slews
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -clk_nets clk_line
file mkdir $::env(REPORTS)
report_cts -out_file $::env(REPORTS)/cts.rpt

# Sample the register and macro clock pins below a tap
proc tap_sample {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match *dlclkp* [$master getName]])} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set step [expr {max(1, [llength $pins] / 40)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend sample [get_pins [lindex $pins $index]]
  }
  return $sample
}

# Measure each tap's mean clock arrival at the slow corner
proc tap_latencies {taps samples} {
  set latencies {}
  foreach tap $taps {
    set sum 0.0
    set count 0
    foreach pin [dict get $samples [$tap getName]] {
      set arrival [clock_arrival $pin func_slow]
      if {$arrival ne ""} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    dict set latencies [$tap getName] [expr {$sum / $count}]
  }
  return $latencies
}

# Even out the taps
# Each tap's tree is balanced on its own, and the taps with gated branches
# come latest. In each round every tap that misses the latest tap by more
# than clock_balance takes the one step whose nominal delay comes nearest
# its miss: a new pad in front of it, a pad of its own changed to the next
# slower or faster kind (with the smallest pad added where that comes
# nearer), or the tap buffer one size smaller or larger.
# Taking back a whole size when a tap overshot, as before, left one tap
# 0.13 ns late and another 0.06 ns early with no step small enough.
set samples {}
foreach tap $taps {
  dict set samples [$tap getName] [tap_sample $tap]
}
estimate_parasitics -placement
set latencies [tap_latencies $taps $samples]
set target [tcl::mathfunc::max {*}[dict values $latencies]]
puts [format "cts: taps arrive from %.3f to %.3f ns at the slow corner" [tcl::mathfunc::min {*}[dict values $latencies]] $target]
set pad_kinds [lmap item [lsort -real -index 1 $clock_pads] { lindex $item 0 }]
set pad_delays [lmap item [lsort -real -index 1 $clock_pads] { lindex $item 1 }]
set larger [lreverse $clock_tap_smaller]
set tap_pads {}
for {set round 0} {$round < 8} {incr round} {
  set changed 0
  foreach tap $taps {
    set driver [net_driver $tap]
    set name [$driver getName]
    set lead [expr {$target - [dict get $latencies [$tap getName]]}]
    if {abs($lead) <= $clock_balance} {
      continue
    }

    # List the steps with their nominal delays
    set cell [[$driver getMaster] getName]
    set steps {}
    if {$lead > 0} {
      foreach kind $pad_kinds delay $pad_delays {
        lappend steps [list pad $kind $delay]
      }
    }
    if {[dict exists $tap_pads $name]} {
      set pad [lindex [dict get $tap_pads $name] end]
      set index [lsearch $pad_kinds [[$pad getMaster] getName]]
      if {$index + 1 < [llength $pad_kinds]} {
        lappend steps [list swap [lindex $pad_kinds $index+1] [expr {[lindex $pad_delays $index+1] - [lindex $pad_delays $index]}]]
      }
      if {$index > 0} {
        set faster [expr {[lindex $pad_delays $index-1] - [lindex $pad_delays $index]}]
        lappend steps [list swap [lindex $pad_kinds $index-1] $faster]
        lappend steps [list trim [lindex $pad_kinds $index-1] [expr {$faster + [lindex $pad_delays 0]}]]
      }
    }
    if {[dict exists $clock_tap_smaller $cell] && [dict get $clock_tap_smaller $cell] ne $cell} {
      lappend steps [list size [dict get $clock_tap_smaller $cell] $clock_tap_step]
    }
    if {[dict exists $larger $cell] && [dict get $larger $cell] ne $cell} {
      lappend steps [list size [dict get $larger $cell] -$clock_tap_step]
    }

    # Take the step that leaves the smallest miss, if it leaves less
    set best ""
    set best_miss [expr {abs($lead)}]
    foreach step $steps {
      set miss [expr {abs($lead - [lindex $step 2])}]
      if {$miss < $best_miss - 0.005} {
        set best $step
        set best_miss $miss
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best kind master delay
    if {$kind eq "trim"} {
      replace_cell [lindex [dict get $tap_pads $name] end] $master
      set master [lindex $pad_kinds 0]
      set kind pad
    }
    switch $kind {
      pad {
        set box [$driver getBBox]
        set count [expr {[dict exists $tap_pads $name] ? [llength [dict get $tap_pads $name]] : 0}]
        insert_buffer -buffer_cell $master -load_pins [get_pins $name/A] -location [list [um [$box xMin]] [um [$box yMin]]] \
          -buffer_name ${name}_pad$count -net_name ${name}_padded$count
        foreach iterm [[[$driver findITerm A] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend trunk [$iterm getInst]
            dict lappend tap_pads $name [$iterm getInst]
          }
        }
      }
      swap {
        replace_cell [lindex [dict get $tap_pads $name] end] $master
      }
      size {
        replace_cell $driver $master
      }
    }
    puts [format "cts: %s misses by %+.3f ns, %s %s" $name $lead $kind $master]
    incr changed
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
  set latencies [tap_latencies $taps $samples]
}
foreach tap $taps {
  puts [format "cts: %-20s %.3f ns" [[net_driver $tap] getName] [dict get $latencies [$tap getName]]]
}

# Clock the SRAM read ports early
# An SRAM read launches on the falling edge of the port's clock and must
# reach its register by the next rising edge, while the port's address and
# enable have most of a cycle in hand. Every SRAM clock pin whose read paths
# have less than sram_read_slack of setup slack is moved up its own tap's
# tree to the net of the same sense that arrives nearest sram_read_lead
# before the taps' mean, provided the hold slack into that port at the fast
# corner exceeds the lead. Builder cells left without sinks are removed,
# and hold repair below covers the rest. Sign-off leaves macro clock pins
# out of its skew figures.
# A net taken must have its driver within sram_read_reach of the pin, and
# takes one such SRAM pin only, so that the branches it gains stay short
# enough for the slew limit: three read clocks moved onto one tap's output
# net, 800 to 1,200 um from its driver, read up to 1.25 ns of slew after
# routing. A pin with no such net gets a buffer of its own instead.
set sram_read_lead 0.30
set sram_read_slack 1.0
set sram_read_reach 300
set sram_branch_cell sky130_fd_sc_hd__clkbuf_16
set sram_branch_delay 0.25
set sram_read_nets {}
proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc same_sense_nets {iterm} {
  set nets {}
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {!$inverted} {
      lappend nets $net
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || $driver in $::trunk} {
      break
    }
    if {[string match *inv* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return $nets
}
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] func_slow]
    }
  }
  return ""
}
proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set tap_mean 0.0
foreach latency [dict values $latencies] {
  set tap_mean [expr {$tap_mean + $latency / [dict size $latencies]}]
}
set aim [expr {$tap_mean - $sram_read_lead}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^clk(\d)$} $pin_name -> port] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [$inst getName]/$pin_name
    set inputs {}
    foreach other [$inst getITerms] {
      set other_name [[$other getMTerm] getName]
      if {[$other isInputSignal] && $other_name ne $pin_name && [regexp {^[a-z]+(\d)} $other_name -> digit] && $digit == $port} {
        lappend inputs [get_pins [$inst getName]/$other_name]
      }
    }
    set read [worst_slack -scenes func_slow -path_delay max -from [get_pins $name]]
    set hold [worst_slack -scenes func_fast -path_delay min -to $inputs]
    set before [clock_arrival [get_pins $name] func_slow]
    if {$read eq "" || $read >= $sram_read_slack || ($hold ne "" && $hold <= $sram_read_lead)} {
      puts [format "cts: %s kept, read slack %s, input hold slack %s" $name $read $hold]
      continue
    }
    set best [$iterm getNet]
    lassign [centre_of [$iterm getBBox]] pin_x pin_y
    foreach net [same_sense_nets $iterm] {
      set arrival [net_arrival $net]
      set driver [net_driver $net]
      if {$arrival eq "" || $driver eq "NULL" || [dict exists $sram_read_nets [$net getName]]} {
        continue
      }
      lassign [centre_of [$driver getBBox]] driver_x driver_y
      if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > $sram_read_reach * $dbu} {
        continue
      }
      if {abs($arrival - $aim) < abs([net_arrival $best] - $aim)} {
        set best $net
      }
    }
    set old [$iterm getNet]
    set old_name [$old getName]

    # Give the pin a branch of its own where no net lies within reach
    # A clock buffer beside the driver of a same-sense net drives the wire
    # to the pin alone, so the net it taps gains one pin and no wire. The
    # nets are tried in the order of their arrival against the aim less the
    # branch's own delay, and a branch is kept only if the pin then arrives
    # earlier than before: its long wire can cost more than the estimate.
    if {$best eq $old} {
      set sources {}
      foreach net [same_sense_nets $iterm] {
        set arrival [net_arrival $net]
        if {$arrival ne "" && [net_driver $net] ne "NULL" && $arrival + $sram_branch_delay < $before - $clock_balance} {
          lappend sources [list $net [expr {abs($arrival + $sram_branch_delay - $aim)}]]
        }
      }
      foreach item [lrange [lsort -real -index 1 $sources] 0 2] {
        set source [lindex $item 0]
        set box [[net_driver $source] getBBox]
        set branch [trunk_cell [string map {. _} [$inst getName]]_$pin_name $sram_branch_cell \
          [um [$box xMin]] [um [$box yMin]] $source]
        $iterm disconnect
        $iterm connect $branch
        estimate_parasitics -placement
        set arrival [clock_arrival [get_pins $name] func_slow]
        if {$arrival ne "" && $arrival < $before - $clock_balance} {
          set best $branch
          break
        }
        puts [format "cts: %s branch from %s arrives %s ns, not earlier, taken out" $name [$source getName] $arrival]
        $iterm disconnect
        $iterm connect $old
        set buffer [lindex $::trunk end]
        set ::trunk [lrange $::trunk 0 end-1]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $branch
      }
    }

    dict set sram_read_nets [$best getName] 1
    if {$best ne $old} {
      $iterm disconnect
      $iterm connect $best
      set unused $old
      while {![llength [lsearch -all -inline [lmap sink [$unused getITerms] { $sink isInputSignal }] 1]]} {
        set driver [net_driver $unused]
        if {$driver eq "NULL" || $driver in $trunk} {
          break
        }
        set above [[$driver findITerm A] getNet]
        puts "cts: [$driver getName] removed, as it drove only that SRAM"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $unused
        set unused $above
      }
    }
    estimate_parasitics -placement
    puts [format "cts: %s read slack %.3f, input hold slack %s, from %s to %s, arrives %.3f ns, was %.3f (taps' mean %.3f)" \
      $name $read $hold $old_name [$best getName] [clock_arrival [get_pins $name] func_slow] $before $tap_mean]
  }
}

set_dont_touch [lmap inst $trunk { $inst getName }]

# Time the ports against the built tree
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Repair limits, then setup and hold in both modes
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
estimate_parasitics -placement
source flow/margins.tcl
hold_group_margins
repair_timing -setup -setup_margin $setup_margin
release_group_margins
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
foreach scene {func_slow func_fast} {
  report_clock_latency -scenes $scene
  report_clock_skew -scenes $scene
}
report_scene_slack $::env(REPORTS)/cts_slack.rpt
report_clock_arrivals $::env(REPORTS)/cts_arrivals.rpt
report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS)/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $::env(REPORTS)/cts_hold.rpt
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} > $::env(REPORTS)/cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/cts_electrical.rpt
report_limit_violations
report_design_area

# Save
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
