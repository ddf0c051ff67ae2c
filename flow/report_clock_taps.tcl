# Clock taps of clk_core

source flow/settings.tcl
source flow/reports.tcl
set_thread_count $::env(THREADS)
source flow/scenes.tcl

# Load the layout
# A DEF is taken as well as a database, so that a layout kept only as the
# sign-off's DEF can be measured.
if {[file extension $::env(INPUT)] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_def $::env(INPUT)
} else {
  read_db $::env(INPUT)
}
set ::clock_tree_built 1
read_modes

# Read the slow parasitics, or estimate them as the tree stage does
# Without SPEF_STEM the wires are estimated from placement with the slow
# extraction rules, the view in which the taps were evened.
if {[info exists ::env(SPEF_STEM)] && $::env(SPEF_STEM) ne ""} {
  read_spef -corner func_slow $::env(SPEF_STEM).slow.spef
  set parasitics "$::env(SPEF_STEM).slow.spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_extraction_rules_file $rules_max
  estimate_parasitics -placement
  set parasitics "placement estimate, slow extraction rules"
}
puts "report_clock_taps: $::env(INPUT) with $parasitics"

# Name drivers, trunk cells and pins
set block [ord::get_db_block]
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc in_trunk {inst} {
  return [string match clk_core_* [$inst getName]]
}
proc pin_name {iterm} {
  return [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Read a pin's arrival for the rising clock edge
# Midway between early and late, as clock_arrival takes it, so the
# derates of the constraints cancel. A trunk pin may see the edge fall.
proc edge_arrival {name {edges {rise fall}}} {
  with_output_to_variable text { report_arrival -scene func_slow -digits 4 [get_pins $name] }
  if {![regexp -line {\(clk_core \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    return ""
  }
  foreach edge $edges {
    set early [set ${edge}_early]
    set late [set ${edge}_late]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

# Walk the clock network from the port
# A tap is the trunk cell that drives the first cell outside the trunk, or
# a sink directly. Every sink keeps its tap, the clock gate above it and
# the net that clocks it.
set port_net [$block findNet clk_core]
if {$port_net eq "NULL"} {
  error "report_clock_taps: no net clk_core"
}
set registers {}
set macros {}
set gates {}
set branch_nets {}
set parent {}
set pending [list [list $port_net "" ""]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net tap gate
  set pending [lrange $pending 1 end]
  set driver [net_driver $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set here $tap
    if {$here eq "" && $driver ne "NULL" && [in_trunk $driver] && !([in_trunk $inst] && ![$master isSequential])} {
      set here [$driver getName]
    }
    if {[$master isBlock]} {
      dict set macros [pin_name $iterm] [list $here $gate [$net getName]]
      continue
    }
    if {[string match *dlclkp* [$master getName]]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        error "report_clock_taps: clk_core reaches [pin_name $iterm], not a clock gate's clock pin"
      }
      set gate_name [string map {\\ ""} [$inst getName]]
      dict set gates $gate_name [list $here [$net getName]]
      dict set branch_nets [$net getName] 1
      set output [[$inst findITerm GCLK] getNet]
      dict set parent [$output getName] [$net getName]
      lappend pending [list $output $here $gate_name]
      continue
    }
    if {[$master isSequential]} {
      dict set registers [pin_name $iterm] [list $here $gate [$net getName]]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        if {[llength [[$output getNet] getITerms]] > 1} {
          dict set branch_nets [$net getName] 1
        }
        dict set parent [[$output getNet] getName] [$net getName]
        lappend pending [list [$output getNet] $here $gate]
      }
    }
  }
}
puts "report_clock_taps: walk reached [dict size $registers] register and [dict size $macros] macro clock pins\
  behind [dict size $gates] clock gates"
if {![dict size $registers]} {
  error "report_clock_taps: the walk from clk_core found no register"
}

# Check the walk against the timer's registers of clk_core
set unassigned {}
set timed {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $macros $name] || [string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  dict set timed $name 1
  if {![dict exists $registers $name]} {
    lappend unassigned "$name (not reached from clk_core)"
  } elseif {[lindex [dict get $registers $name] 0] eq ""} {
    lappend unassigned "$name (no trunk tap above it)"
  }
}
foreach name [dict keys $registers] {
  if {![dict exists $timed $name]} {
    lappend unassigned "$name (reached, but not a clock pin of a clk_core register)"
  }
}
if {[llength $unassigned]} {
  foreach line [lrange $unassigned 0 19] {
    puts "report_clock_taps: unassigned $line"
  }
  error "report_clock_taps: [llength $unassigned] registers cannot be assigned to a tap"
}
set taps [lsort -dictionary -unique [lmap item [dict values $registers] { lindex $item 0 }]]
puts "report_clock_taps: [dict size $registers] registers assigned to [llength $taps] taps"

# Read every register's clock arrival
# Registers that the rising clock reaches as a falling edge are only
# counted, as the sign-off's skew leaves them out.
set arrivals {}
set inverted {}
foreach name [dict keys $registers] {
  set arrival [edge_arrival $name rise]
  if {$arrival eq ""} {
    if {[edge_arrival $name fall] eq ""} {
      error "report_clock_taps: no clock arrival at $name"
    }
    lappend inverted $name
    continue
  }
  dict set arrivals $name $arrival
}
set values [dict values $arrivals]
set count [llength $values]
set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
set low_pin ""
set high_pin ""
dict for {name arrival} $arrivals {
  if {$low_pin eq "" || $arrival < [dict get $arrivals $low_pin]} {
    set low_pin $name
  }
  if {$high_pin eq "" || $arrival > [dict get $arrivals $high_pin]} {
    set high_pin $name
  }
}
puts [format "report_clock_taps: %d registers on the rising edge, %d on the falling edge left out" $count [llength $inverted]]

# Summarize a list of arrivals as count, min, mean and max
proc spread {values} {
  if {![llength $values]} {
    return [list 0 "" "" ""]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
proc show {value {digits 3}} {
  if {$value eq ""} {
    return -
  }
  return [format %.${digits}f $value]
}

# Group the arrivals by tap and by gated branch
set by_tap {}
set by_tap_plain {}
set by_tap_gated {}
set by_gate {}
dict for {name arrival} $arrivals {
  lassign [dict get $registers $name] tap gate net
  dict lappend by_tap $tap $arrival
  if {$gate eq ""} {
    dict lappend by_tap_plain $tap $arrival
  } else {
    dict lappend by_tap_gated $tap $arrival
    dict lappend by_gate $gate $arrival
  }
}

# Trace each tap back to the port through the trunk
proc trunk_chain {tap_name} {
  set chain {}
  set inst [[ord::get_db_block] findInst $tap_name]
  while {$inst ne "NULL"} {
    set chain [linsert $chain 0 $inst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set inst [net_driver [$input getNet]]
  }
  return $chain
}
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_name $iterm]
    }
  }
  return ""
}
proc short_cell {inst} {
  return [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
}

# Report the taps
file mkdir $::env(REPORTS)
set report [open $::env(REPORTS)/clock_taps.rpt w]
proc out {line} {
  puts $::report $line
  puts "report_clock_taps: $line"
}
out "layout $::env(INPUT)"
out "parasitics $parasitics"
out [format "clk_core at ss, midway early and late: %d registers, mean %.4f, skew %.4f ns" $count $mean \
  [expr {[dict get $arrivals $high_pin] - [dict get $arrivals $low_pin]}]]
foreach {label name} [list earliest $low_pin latest $high_pin] {
  lassign [dict get $registers $name] tap gate net
  if {$gate eq ""} {
    set gate -
  }
  set arrival [dict get $arrivals $name]
  out [format "%s %.4f (%+.4f) %s, tap %s, gate %s" $label $arrival [expr {$arrival - $mean}] $name $tap $gate]
}
out ""
out "Taps: trunk is the arrival at the first cell that belongs to the tap alone (its pads or the tap),"
out "pads the delay from there to the tap's input, out the tap's output, below the mean less out."
out [format "%-18s %-11s %-18s %6s %6s %6s %6s %5s %5s %6s %6s %6s %7s %7s %7s %7s" \
  tap cell pads trunk pads out below n gated min mean max offset plain gated macros]
set chains {}
foreach tap $taps {
  set chain [trunk_chain $tap]
  set tap_inst [lindex $chain end]
  set tap_out [edge_arrival [output_pin $tap_inst]]
  set tap_in [edge_arrival [$tap_inst getName]/A]
  set pads {}
  foreach inst [lrange $chain 0 end-1] {
    if {[string match *_pad* [$inst getName]]} {
      lappend pads $inst
    }
  }
  set first [expr {[llength $pads] ? [lindex $pads 0] : $tap_inst}]
  set trunk_in [edge_arrival [$first getName]/A]
  set pad_cells [join [lmap inst $pads { string map {clkdlybuf4 dly clkbuf_ buf} [short_cell $inst] }] +]
  lassign [spread [dict get $by_tap $tap]] n low tap_mean high
  set plain [lindex [spread [expr {[dict exists $by_tap_plain $tap] ? [dict get $by_tap_plain $tap] : {}}]] 2]
  set gated_values [expr {[dict exists $by_tap_gated $tap] ? [dict get $by_tap_gated $tap] : {}}]
  set gated [lindex [spread $gated_values] 2]
  set tap_macros 0
  dict for {pin item} $macros {
    if {[lindex $item 0] eq $tap} {
      incr tap_macros
    }
  }
  out [format "%-18s %-11s %-18s %6s %6s %6s %6s %5d %5d %6s %6s %6s %+7.3f %7s %7s %7d" \
    [string map {clk_core_ ""} $tap] [short_cell $tap_inst] [expr {$pad_cells eq "" ? "-" : $pad_cells}] \
    [show $trunk_in] [show [expr {$tap_in - $trunk_in}]] [show $tap_out] [show [expr {$tap_mean - $tap_out}]] \
    $n [llength $gated_values] [show $low] [show $tap_mean] [show $high] [expr {$tap_mean - $mean}] \
    [show $plain] [show $gated] $tap_macros]
  dict set chains $tap $chain
}

# Report each tap's trunk, cell by cell
out ""
out "Trunk above each tap (cell, output arrival):"
dict for {tap chain} $chains {
  set stages [lmap inst $chain {
    format "%s %s %s" [string map {clk_core_ ""} [$inst getName]] [short_cell $inst] [show [edge_arrival [output_pin $inst]]]
  }]
  out "  [string map {clk_core_ ""} $tap]: [join $stages { > }]"
}

# Report the gated branches
# The file lists every branch, and the log only the five at either end.
set gate_rows {}
dict for {gate values} $by_gate {
  lassign [dict get $gates $gate] tap net
  lassign [spread $values] n low gate_mean high
  lappend gate_rows [list $gate $tap $n [edge_arrival $gate/CLK rise] [edge_arrival $gate/GCLK rise] $low $gate_mean $high]
}
set gate_rows [lsort -real -index 6 $gate_rows]
set gate_file [open $::env(REPORTS)/clock_taps_gates.rpt w]
set gate_header [format "%-10s %5s %6s %6s %6s %6s %6s %7s  %s" tap n clk gclk min mean max offset gate]
puts $gate_file $gate_header
foreach row $gate_rows {
  lassign $row gate tap n clk gclk low gate_mean high
  puts $gate_file [format "%-10s %5d %6s %6s %6s %6s %6s %+7.3f  %s" [string map {clk_core_ ""} $tap] $n \
    [show $clk] [show $gclk] [show $low] [show $gate_mean] [show $high] [expr {$gate_mean - $mean}] $gate]
}
close $gate_file
out ""
out "Gated branches, the five earliest and the five latest by mean ([llength $gate_rows] in clock_taps_gates.rpt):"
out $gate_header
set shown [expr {[llength $gate_rows] > 10 ? [concat [lrange $gate_rows 0 4] [lrange $gate_rows end-4 end]] : $gate_rows}]
foreach row $shown {
  lassign $row gate tap n clk gclk low gate_mean high
  out [format "%-10s %5d %6s %6s %6s %6s %6s %+7.3f  %s" [string map {clk_core_ ""} $tap] $n \
    [show $clk] [show $gclk] [show $low] [show $gate_mean] [show $high] [expr {$gate_mean - $mean}] $gate]
}

# Report the macro clock pins and the registers below their nets
# A pin on a net that also drives clock cells was moved up its tree, and
# its load then falls on every register below that net. A pin on a net of
# sinks alone stayed on its leaf.
set macro_nets {}
dict for {pin item} $macros {
  dict set macro_nets [lindex $item 2] {}
}
dict for {name arrival} $arrivals {
  set net [lindex [dict get $registers $name] 2]
  while {1} {
    if {[dict exists $macro_nets $net]} {
      dict lappend macro_nets $net $name
    }
    if {![dict exists $parent $net]} {
      break
    }
    set net [dict get $parent $net]
  }
}
out ""
out "Macro clock pins: place is leaf or branch, below the registers under the pin's net (their mean against the tap's other registers)."
out [format "%-42s %-10s %-6s %7s %7s %5s %7s  %s" pin tap place arrival offset below against net]
foreach pin [lsort -dictionary [dict keys $macros]] {
  lassign [dict get $macros $pin] tap gate net
  set arrival [edge_arrival $pin rise]
  set place [expr {[dict exists $branch_nets $net] ? "branch" : "leaf"}]
  set below [dict get $macro_nets $net]
  set against -
  if {[llength $below]} {
    set others {}
    foreach name [dict keys $arrivals] {
      if {[lindex [dict get $registers $name] 0] eq $tap && $name ni $below} {
        lappend others [dict get $arrivals $name]
      }
    }
    set under [lindex [spread [lmap name $below { dict get $arrivals $name }]] 2]
    set against [format %+.3f [expr {$under - [lindex [spread $others] 2]}]]
  }
  out [format "%-42s %-10s %-6s %7s %+7.3f %5d %7s  %s" $pin [string map {clk_core_ ""} $tap] $place [show $arrival] \
    [expr {$arrival eq "" ? 0 : $arrival - $mean}] [llength $below] $against $net]
}
close $report

# Write every register's tap, gate, net and arrival
set table [open $::env(REPORTS)/clock_taps_registers.tsv w]
puts $table "pin\ttap\tgate\tnet\tarrival_ns"
foreach name [lsort -dictionary [dict keys $arrivals]] {
  lassign [dict get $registers $name] tap gate net
  puts $table [format "%s\t%s\t%s\t%s\t%.4f" $name $tap [expr {$gate eq "" ? "-" : $gate}] $net [dict get $arrivals $name]]
}
close $table
puts "report_clock_taps: wrote clock_taps.rpt, clock_taps_gates.rpt and clock_taps_registers.tsv in $::env(REPORTS)"
