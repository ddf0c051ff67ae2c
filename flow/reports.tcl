# Stage reports

# Read a pin's clock arrival in one scene, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Find the registers next to a clock's ports
proc port_register_clock_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only]
      } else {
        set ends [get_fanin -to $port -startpoints_only]
      }
      foreach end $ends {
        set inst [get_cells -quiet -of_objects $end]
        if {$inst eq "" || [get_property $inst is_macro]} {
          continue
        }
        set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
        if {$clock_pin ne ""} {
          dict set pins [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
  return [dict values $pins]
}

# Report port register skew and SRAM clock pins against the mean arrival
proc report_clock_arrivals {file_name} {
  set report [open $file_name w]
  foreach {clock patterns} {clk_core {cm_* sch_*} clk_line {cin_*}} {
    set period [get_property [lindex [get_clocks $clock] 0] period]
    set pins [port_register_clock_pins $patterns]
    foreach scene {func_slow func_fast} {
      set mean [mean_clock_arrival $clock $scene]
      dict set means $clock $scene $mean
      set low 1e9
      set high -1e9
      foreach pin $pins {
        set arrival [clock_arrival $pin $scene]
        if {$arrival ne ""} {
          set low [expr {min($low, $arrival - $mean)}]
          set high [expr {max($high, $arrival - $mean)}]
        }
      }
      puts $report [format "%s %s mean %.3f ns, %d port registers from %+.3f to %+.3f ns (limit %.3f)" \
        $clock $scene $mean [llength $pins] $low $high [expr {0.02 * $period}]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name {clk0 clk1} {
      set line [format "%-40s" [$inst getName]/$name]
      foreach scene {func_slow func_fast} {
        set arrival [clock_arrival [get_pins [$inst getName]/$name] $scene]
        set mean [dict get $means clk_core $scene]
        append line [format "  %s %.3f (%+.3f)" $scene $arrival [expr {$arrival - $mean}]]
      }
      puts $report $line
    }
  }
  close $report
  puts [exec cat $file_name]
}

# Report worst and total slack of each scene, setup and hold
proc report_scene_slack {file_name} {
  set report [open $file_name w]
  foreach scene $::scenes {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      set worst ""
      foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne ""} {
        set worst [format %.3f $worst]
      }
      puts $report [format "%-10s %-5s wns %7s tns %9.3f failing_endpoints %d" $scene $check $worst $total [llength $paths]]
    }
  }
  close $report
  puts [exec cat $file_name]
}

# Count the pins over a slew, load or fanout limit
proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}
proc report_limit_violations {} {
  puts "limits: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] load, [sta::max_fanout_violation_count] fanout violations"
}
