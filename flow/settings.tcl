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

# East port registers, held beside their pins
set east_port_width 40.0
set east_port_reach 30.0

# West port registers, held beside their pins
set west_port_width 40.0
set west_port_reach 30.0

# The holding FIFO's port-1 read registers, held beside its data pins
set hold_read_width 30.0

# Cells
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Signal and clock layers
set signal_layers met1-met4
set clock_layers met3-met4
set pin_layer_horizontal met3
set pin_layer_vertical met2

# South-row gap, counted from the west, under the middle of the channel's
# logic: clk_core enters there and its trunk rises through it
set clock_gap 2

# Scan chains, split by clock domain
set scan_chains 16
set line_scan_chains 2

# Placement density target
set place_density 0.70

# Clock tree
# clk_core runs through a trunk of its own: root inverters at the pin, hub
# inverters at the top of the risers, and tap buffers along the channel and in
# the strips, below which the builder makes the trees. The root and hubs
# carry the largest loads, where a clkinv_16 stage takes about 0.3 ns at the
# slow corner against 0.4 ns for a clkbuf_16, and their two inversions
# cancel. The relay, feeders and taps are clkbuf_16, so every tap keeps the
# clock's sense. The builder's cells are inverters for the same speed, in
# three sizes so that it can even out the loads. clk_line keeps the
# builder's own tree.
set clock_root_cell sky130_fd_sc_hd__clkinv_16
set clock_hub_cell sky130_fd_sc_hd__clkinv_16
set clock_feeder_cell sky130_fd_sc_hd__clkbuf_16
set clock_tap_cell sky130_fd_sc_hd__clkbuf_16
set clock_leaf_cells {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set clock_tap_sinks 650
set clock_tap_span 450
set clock_tap_least 40
set clock_hub_span 600
set clock_hub_stops 5

# Hubs on one root inverter
# The riser from the pin to the hubs is 900 um of wire (0.20 pF at the slow
# extraction), and seven clkinv_16 hubs add 0.25 to 0.29 pF. One root read
# 0.51 ns of slew at the hubs, over the 0.5 ns limit, so each root drives a
# riser of its own to at most four hubs.
set clock_root_hubs 4
set clock_relay_cell sky130_fd_sc_hd__clkbuf_16
set clock_relay_distance 1000

# Padding in front of early taps, with each cell's delay at the slow corner,
# and the smaller tap buffers that take up the rest
set clock_pads {
  {sky130_fd_sc_hd__clkbuf_16 0.20}
  {sky130_fd_sc_hd__clkdlybuf4s15_1 0.40}
  {sky130_fd_sc_hd__clkdlybuf4s25_1 0.55}
  {sky130_fd_sc_hd__clkdlybuf4s50_1 0.85}
}
set clock_tap_smaller {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set clock_balance 0.04
set clock_tap_step 0.05

# Next smaller size of each clock cell, for nets near the slew limit
set clock_cell_smaller {
  sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_8
  sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
}

# Skew is bounded, since the tree builder otherwise spends it on timing.
set clock_max_skew 0.10
set clock_buffer sky130_fd_sc_hd__clkbuf_4
set hold_margin 0.10

# Setup repair after the tree keeps this much in hand, and more on the
# groups that flow/margins.tcl names, for the kit-update ECO. Ports and the
# clock gates outside the tree lost up to 0.30 ns in release 1.2's ECO.
set setup_margin 0.35
set core_setup_uncertainty 0.30

# Limits
# Repair keeps 10% in hand on slew and load, since sign-off's extraction
# reads a few nets up to 6% slower than the router's estimates.
set slew_margin 10
set cap_margin 10

# Routing
set route_adjustments {met1 0.15 met2 0.15 met3 0.05 met4 0.05}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set fill_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Extraction
set rules_max $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rules_min $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set physical_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*}
