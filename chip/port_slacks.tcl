# Port slacks

# Write the worst setup and hold slack of every port
# An input's slack is that of the worst path from it, an output's that of
# the worst path to it. A port with no path gets a dash, and clock ports
# are left out.
proc write_port_slacks {file_name} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set names [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]]
  set report [open $file_name w]
  puts $report "port\tdirection\tsetup\thold"
  set timed 0
  foreach name $names {
    if {$name in $clock_ports} {
      continue
    }
    set port [get_ports $name]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list $name $direction]
    foreach delay {max min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $delay $side $port -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend row [expr {$worst eq "" ? "-" : [format %.4f $worst]}]
    }
    puts $report [join $row \t]
    incr timed
  }
  close $report
  puts "port_slacks: $timed ports written to $file_name"
}
