# Detailed route

source flow/settings.tcl
source flow/reports.tcl
set_thread_count $::env(THREADS)
source flow/scenes.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)

# Fill the rows with decap, then filler cells
# Decap is placed before routing, since decap cells added to a routed
# layout can break spacing to its wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route
file mkdir $::env(REPORTS)
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route_detail: $violations router violations"

# Check antennas and connections
check_antennas -report_file $::env(REPORTS)/route_detail_antennas.rpt
check_wiring
design_is_routed -verbose
report_wire_length -summary -detailed_route

# Save
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
