# Block views for chip integration

set_thread_count $::env(THREADS)

# Read one corner's cells and SRAM view
# Every timing view is written in a session of its own with one corner
# loaded. With several corners loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
if {[info exists ::env(CORNER)]} {
  read_liberty $::env(CORNER_LIB)
  read_liberty $::env(CORNER_SRAM_LIB)
}

# Read every corner for the constraints
# SCENES holds corner, cell library, SRAM view and SPEF for each corner.
if {[info exists ::env(SDC_VIEW)]} {
  foreach {corner cells sram spef} $::env(SCENES) {
    read_liberty $cells
    read_liberty $sram
  }
}
read_db $::env(INPUT)

# Write the abstract
# In the database only the strap ends on the die edge are supply pins.
# This session makes every met5 strap a pin of its net instead, so that the
# top can join the grid anywhere along it, and saves nothing. The other
# layers in use are blocked over the whole die.
if {[info exists ::env(ABSTRACT)]} {
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [lindex [$net getBTerms] 0]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "met5"} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
      }
    }
    puts "handoff: $net_name pins [llength [$bterm getBPins]] met5 straps"
  }
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
  puts "handoff: abstract $::env(ABSTRACT)"
  exit
}

# Write one corner's timing model
if {[info exists ::env(CORNER)]} {

  # Extract the corner when the flow has no SPEF for it
  if {[info exists ::env(RULES)]} {
    extract_parasitics -ext_model_file $::env(RULES)
    write_spef $::env(SPEF)
    puts "handoff: extracted $::env(SPEF) with $::env(RULES)"
  }
  read_spef $::env(SPEF)

  # Read the func mode on the routed tree
  # The SDC given here has no set_driving_cell, since the timing model would
  # count the driver of the clock port into every arc.
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(MODEL_SDC)
  report_worst_slack -max
  report_worst_slack -min

  write_timing_model -library_name $::env(TOP)_$::env(CORNER) -cell_name $::env(TOP) $::env(LIBERTY)
  puts "handoff: $::env(CORNER) model $::env(LIBERTY)"

  # Write the corner's insertion delays
  # They are measured here, under the model's own constraints, so that
  # they count from an undriven edge at the clock pin as the model's arcs
  # do.
  set table [open $::env(INSERTION) w]
  foreach clock {clk_core clk_line} {
    set mean [mean_clock_arrival $clock]
    puts $table [format "set block_insertion(%s,%s) %.4f" $clock $::env(CORNER) $mean]
    puts [format "handoff: %s insertion %.3f ns at %s" $clock $mean $::env(CORNER)]
  }
  close $table
  exit
}

# Read one mode at every corner
set mode $::env(MODE)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc -mode $mode $::env(SDC)
set corners {}
foreach {corner cells sram spef} $::env(SCENES) {
  define_scene $corner -mode $mode -liberty [list $cells $sram]
  read_spef -corner $corner $spef
  lappend corners $corner
}

# Read a pin's clock arrival in one scene, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "handoff: no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Pick each clock's reference register
# The helper picks the register whose clock arrival lies nearest the mean
# at every corner loaded, so one pin serves all three corners.
set clock_notes {}
foreach clock {clk_core clk_line} {
  set options [at_mean_arrival $clock]
  set reference [lindex $options [expr {[lsearch $options -reference_pin] + 1}]]
  if {$reference eq ""} {
    error "handoff: the helper gave no reference register for $clock"
  }
  set reference_name [get_full_name $reference]
  dict set references $clock $reference_name
  set means {}
  set arrivals {}
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    lappend means [format %.3f $mean]
    lappend arrivals [format %.3f [clock_arrival $reference $corner]]
  }
  lappend clock_notes "# $clock: mean register arrival [join $means " / "] ns, this register [join $arrivals " / "] ns"
  puts "handoff: $clock reference $reference_name, mean [join $means " / "] ns, reference [join $arrivals " / "] ns"
}

# Resolve the project's constraints for this mode
# The project SDC picks its mode from SIGNOFF_MODE and counts the port
# budgets from the mean clock arrival through the sign-off command's
# helper, which also propagates the clocks once the tree is built. The view
# fixes the mode, propagates the clocks and names the reference register of
# each clock, so that it reads without either. Every edit must match exactly
# once, so that a change to the project SDC stops here instead of leaving a
# view that still reads the helper.
set source_file [open $::env(SDC)]
set text [read $source_file]
close $source_file

proc replace_once {pattern replacement} {
  upvar text text
  set count [regsub -all -line -- $pattern $text $replacement text]
  if {$count != 1} {
    error "handoff: '$pattern' matched $count times in $::env(SDC)"
  }
}

replace_once {\A# (\S+) constraints$} "# \\1 constraints, $mode mode\n#\n# Generated by flow/handoff.tcl from $::env(SDC) and the routed layout\n# [file tail $::env(INPUT)]. Change those and rebuild the views, not this file."
set count [regsub {# Pick the mode\n(?:#[^\n]*\n)*set mode flow\nif \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{\n  set mode \$::env\(SIGNOFF_MODE\)\n\}} \
  $text "# Mode\nset mode $mode" text]
if {$count != 1} {
  error "handoff: the mode pick of $::env(SDC) has changed"
}
replace_once {^source /opt/signoff/sdc\.tcl$} \
  "set_propagated_clock \[get_clocks {clk_core clk_line}\]\n# The reference registers below are those nearest the mean clock arrival\n# at every corner ([join $corners " / "]):\n[join $clock_notes "\n"]"
foreach clock {clk_core clk_line} {
  set pin_name [string map {\\ \\\\ & \\&} [dict get $references $clock]]
  replace_once "\\\[at_mean_arrival $clock\\\]" \
    "\[list -clock $clock -reference_pin \[get_pins {$pin_name}\]\]"
}
foreach leftover {at_mean_arrival mean_clock_arrival ::env} {
  if {[string first $leftover $text] >= 0} {
    error "handoff: '$leftover' is left in the $mode view"
  }
}
if {[regexp -line {^\s*source\s} $text]} {
  error "handoff: the $mode view still sources a file"
}

set view [open $::env(SDC_VIEW) w]
puts -nonewline $view $text
close $view
puts "handoff: $mode constraints $::env(SDC_VIEW)"
