# Global placement

source flow/settings.tcl
set_thread_count $::env(THREADS)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)

# Keep tie cells off their neighbours
# conb_1 beside some cells breaks the npc.2 rule of the kit.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Place, driven by timing
global_placement -timing_driven -virtual_cts -density $place_density -skip_io

# Add the spare cells on the placed design
source flow/spares.tcl

# Save
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
