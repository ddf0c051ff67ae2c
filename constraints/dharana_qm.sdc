# dharana_qm constraints

# Pick the mode
# func and shift are the sign-off modes, and layout times both from the
# clock tree on. A session that names no mode (synthesis, placement, and the
# limit checks of the test nets in layout) gets the flow mode: functional
# clocks with test_mode and scan_en left free, so that the shift paths and
# the scan-enable nets are repaired before the tree.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clocks
if {$mode eq "shift"} {
  set core_period 40.0
  set line_period 40.0
} else {
  # Release 1.3's speed grade: 111.1 MHz on the core clock
  set core_period 9.0
  set line_period 12.86
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_line -period $line_period [get_ports clk_line]
set_clock_uncertainty -setup 0.30 [get_clocks clk_core]
set_clock_uncertainty -setup 0.35 [get_clocks clk_line]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_line}]

# Test controls
if {$mode eq "func"} {
  # Hold test_mode and scan_en low, as the system does in mission mode.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$mode eq "shift"} {
  # Hold test_mode and scan_en high, as the tester does while shifting.
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set line_clock [at_mean_arrival clk_line]

# West edge: cell input from header lookup
set west_inputs [get_ports {cin_valid cin_first cin_circuit[*] cin_data[*]}]
set west_outputs [get_ports cin_ready]

# East edge: cell-memory controller
set east_inputs [get_ports cm_ready]
set east_outputs [get_ports {cm_valid cm_first cm_slot[*] cm_data[*]}]

# North edge: scheduler
set north_inputs [get_ports {sch_deq_valid sch_deq_circuit[*] sch_rel_valid sch_rel_slot[*]}]
set north_outputs [get_ports {sch_deq_ready sch_rsp_valid sch_rsp_slot[*] sch_rsp_eof sch_rsp_clp sch_rsp_empty sch_rel_ready}]

# South edge: test ports, by scan chain domain
# Chains 0 and 1 hold the clk_line registers and the other fourteen the
# clk_core registers. The stitching follows the same split.
set line_scan_in [get_ports {scan_in[0] scan_in[1]}]
set line_scan_out [get_ports {scan_out[0] scan_out[1]}]
set core_scan_in [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set test_inputs [get_ports {test_mode scan_en}]

if {$mode eq "shift"} {
  # Every port against the tester's clocks
  set_input_delay {*}$line_clock -max 10.0 [concat $west_inputs $line_scan_in]
  set_input_delay {*}$line_clock -min 0.0 [concat $west_inputs $line_scan_in]
  set_output_delay {*}$line_clock -max 10.0 [concat $west_outputs $line_scan_out]
  set_output_delay {*}$line_clock -min 0.0 [concat $west_outputs $line_scan_out]
  set_input_delay {*}$core_clock -max 10.0 [concat $east_inputs $north_inputs $core_scan_in $test_inputs]
  set_input_delay {*}$core_clock -min 0.0 [concat $east_inputs $north_inputs $core_scan_in $test_inputs]
  set_input_delay {*}$line_clock -max 10.0 -add_delay $test_inputs
  set_input_delay {*}$line_clock -min 0.0 -add_delay $test_inputs
  set_output_delay {*}$core_clock -max 10.0 [concat $east_outputs $north_outputs $core_scan_out]
  set_output_delay {*}$core_clock -min 0.0 [concat $east_outputs $north_outputs $core_scan_out]
} else {
  # West edge against clk_line
  set_input_delay {*}$line_clock -max 4.5 $west_inputs
  set_input_delay {*}$line_clock -min 0.0 $west_inputs
  set_output_delay {*}$line_clock -max 5.0 $west_outputs
  set_output_delay {*}$line_clock -min 0.0 $west_outputs

  # East edge against clk_core
  set_input_delay {*}$core_clock -max 4.5 $east_inputs
  set_input_delay {*}$core_clock -min 0.0 $east_inputs
  set_output_delay {*}$core_clock -max 5.0 $east_outputs
  set_output_delay {*}$core_clock -min 0.0 $east_outputs

  # North edge against clk_core
  set_input_delay {*}$core_clock -max 4.0 $north_inputs
  set_input_delay {*}$core_clock -min 0.0 $north_inputs
  set_output_delay {*}$core_clock -max 4.5 $north_outputs
  set_output_delay {*}$core_clock -min 0.0 $north_outputs

  # Test ports against their chain's clock, with the north budget
  set_input_delay {*}$line_clock -max 4.0 $line_scan_in
  set_input_delay {*}$line_clock -min 0.0 $line_scan_in
  set_output_delay {*}$line_clock -max 4.0 $line_scan_out
  set_output_delay {*}$line_clock -min 0.0 $line_scan_out
  set_input_delay {*}$core_clock -max 4.0 [concat $core_scan_in $test_inputs]
  set_input_delay {*}$core_clock -min 0.0 [concat $core_scan_in $test_inputs]
  set_input_delay {*}$line_clock -max 4.0 -add_delay $test_inputs
  set_input_delay {*}$line_clock -min 0.0 -add_delay $test_inputs
  set_output_delay {*}$core_clock -max 4.0 $core_scan_out
  set_output_delay {*}$core_clock -min 0.0 $core_scan_out
}

# Clock domain crossings
# Only the Gray cell pointers (into qm_sync first stages) and the cell buffer
# that those pointers qualify pass between the two clocks. Bound each
# direction to one core period, so that pointer bits cannot skew past a
# synchronizer sample and buffer words settle before they are read. In
# scan shift the bound stays at 10 ns, the longest that the specification
# allows.
if {$mode eq "shift"} {
  set crossing_bound 10.0
} else {
  set crossing_bound $core_period
}
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_line]
# The two clocks have no phase relation, so a hold check between them is
# meaningless. The synchronizers and the pointer qualification keep the data
# stable instead.
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_line]

# Asynchronous resets
# Each reset is asserted asynchronously and released through a two-flop
# synchronizer in its domain (and passed straight through in test mode).
# Bound the path from the pin to 10 ns, the specification's longest bound,
# and drop its hold check, because the pin has no clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_line_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_line_n}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views at the slow and fast corners are scaled from a typical one,
# so the SRAM takes twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Slew limit
# The SRAM's own 0.04 ns limit on address and mask pins is met by no cell,
# and its tables end there. Hold every pin, those included, to 0.5 ns, the
# limit that the SRAM view sets on its other pins.
set_max_transition 0.5 [current_design]
