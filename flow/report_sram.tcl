# SRAM paths at each corner

source flow/settings.tcl
set_thread_count $::env(THREADS)
source flow/scenes.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_modes
foreach scene [concat $::scenes flow_slow] {
  set corner [lindex [split $scene _] 1]
  read_spef -corner $scene $::env(SPEF_STEM).$corner.spef
}

# Collect the macros' data outputs and their timed inputs
set outputs [get_pins *.u_macro/dout*]
set inputs {}
foreach pattern {din0* addr0* addr1* wmask0* csb0 csb1 web0} {
  set inputs [concat $inputs [get_pins *.u_macro/$pattern]]
}
puts "report_sram: [llength $outputs] data outputs, [llength $inputs] inputs"

# Report the worst path each way in every functional scene
proc worst {scene delay args} {
  set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "report_sram: no $delay path in $scene"
  }
  set path [lindex $paths 0]
  return [list [format %.3f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach scene {func_slow func_fast} {
  foreach delay {max min} {
    lassign [worst $scene $delay -from $outputs] slack from to
    puts [format "report_sram: %-9s %-5s from SRAM %7s ns  %s -> %s" $scene [expr {$delay eq "max" ? "setup" : "hold"}] $slack $from $to]
    lassign [worst $scene $delay -to $inputs] slack from to
    puts [format "report_sram: %-9s %-5s into SRAM %7s ns  %s -> %s" $scene [expr {$delay eq "max" ? "setup" : "hold"}] $slack $from $to]
  }
}
report_checks -scenes func_slow -path_delay max -from $outputs -format full_clock_expanded -digits 3 > $::env(REPORTS)/sram_setup_slow.rpt
report_checks -scenes func_fast -path_delay min -from $outputs -format full_clock_expanded -digits 3 > $::env(REPORTS)/sram_hold_fast.rpt
