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
