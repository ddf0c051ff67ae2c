# Congestion picture

source flow/settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

# Route globally as the flow does
# The router's own routes do not pass through the DEF, so this session
# routes the placed design again with the flow's layers and adjustments.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(IMAGE).rpt

# Drop the supply wiring from this session's copy
# Outside the GUI a picture takes one display option, the heat map, and the
# straps would hide it. Nothing is saved.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

# Draw the gcells filled to 90% of their capacity or more
gui::set_heatmap Routing DisplayMin 90
gui::set_heatmap Routing ShowLegend 1
save_image -resolution 4 -display_option {{Heat Maps/Routing Congestion} true} $::env(IMAGE)

# Draw the south strip under the macro west of the clock gap, with its gaps
set south_row {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    set box [$inst getBBox]
    lappend south_row [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
  }
}
set south_row [lsort -real -index 0 $south_row]
set west [lindex $south_row [expr {$clock_gap - 1}]]
set east [lindex $south_row [expr {$clock_gap + 1}]]
set area [list [expr {[lindex $west 1] - 100}] 0 [expr {[lindex $east 0] + 100}] [expr {[lindex $west 2] + 100}]]
gui::set_heatmap Routing ShowLegend 0
save_image -resolution 1 -area $area -display_option {{Heat Maps/Routing Congestion} true} [file rootname $::env(IMAGE)]_south.png
