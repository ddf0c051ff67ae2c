# Extraction as the sign-off does it

# On the same updated rules, the router's own extraction gave the ECO layout
# 9% more wire capacitance than the sign-off's, and short nets up to half as
# much again, so the gate-enable paths read 0.39 ns worse here than at
# sign-off. Each corner is therefore extracted by OpenROAD from a DEF of the
# layout, with the kit's resistance per cut (ohms), and the SPEF read back.
# Both corners run side by side, one thread each.
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Write the script that extracts one corner
set extract_script $::env(WORK)/extract.tcl
set file [open $extract_script w]
puts $file {if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_def $::env(EXTRACT_DEF)
  foreach {layer ohms} $::env(EXTRACT_CUTS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  write_spef $::env(EXTRACT_SPEF)
} message]} {
  puts "extract: ERROR: $message"
  exit 1
}}
close $file

# Extract both corners and read them into their scenes
proc extract_scenes {stem} {
  set def $::env(WORK)/extract.def
  write_def $def
  set runs {}
  foreach {rules corner} [list $::rules_max slow $::rules_min fast] {
    set spef $stem.$corner.spef
    file delete $spef
    dict set runs $corner [open |[list env EXTRACT_DEF=$def EXTRACT_RULES=$rules EXTRACT_SPEF=$spef \
      EXTRACT_CUTS=$::cut_resistance openroad -no_init -no_splash -threads 1 -exit $::extract_script 2>@1] r]
  }
  dict for {corner channel} $runs {
    set log [read $channel]
    if {[catch {close $channel} message] || ![file exists $stem.$corner.spef]} {
      puts $log
      puts "extract: ERROR: extraction at the $corner corner failed: $message"
      exit 1
    }
    puts "extract: $stem.$corner.spef: [lindex [regexp -inline {Extract \d+ nets[^\n]*} $log] 0]"
    foreach scene [concat $::scenes flow_slow] {
      if {[string match *_$corner $scene]} {
        read_spef -corner $scene $stem.$corner.spef
      }
    }
  }
}
