# Layout settings

# Outline
# The die is fixed at RTL freeze from the placed utilization. Until then it
# stays at the largest 2:1 rectangle within 7.0 mm2.
set die_width 3740.0
set die_height 1870.0
set core_margin_x 5.52
set core_margin_y 5.44

# Macro rows
set macro_gap 60.0
set strip_rows 15
set macro_halo_x 4.0
set macro_halo_y 2.0
set hold_ram_west_space 160.0
set hold_strip_width 40.0

# Cells
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Signal and clock layers
set signal_layers met1-met4
set clock_layers met3-met4
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Scan chains, split by clock domain
set scan_chains 16
set line_scan_chains 2

# Placement density target
set place_density 0.70
