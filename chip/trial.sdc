# dharana_qm integration trial constraints

# Clocks at the top's pins
create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_clock -name clk_line -period 12.86 [get_ports clk_line]
set_propagated_clock [get_clocks {clk_core clk_line}]
set_clock_uncertainty -setup 0.30 [get_clocks clk_core]
set_clock_uncertainty -setup 0.35 [get_clocks clk_line]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_line}]

# Mission mode
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Drivers and loads of the specification
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Neighbours' registers
# The budgets count from the mean clock arrival at the block's registers.
# Each budget is therefore taken against the block's clock pin, which
# carries the top's own clock wire, plus the block's insertion delay at
# this corner from the hand-off table, as a chip whose tree balances the
# neighbours with the block's registers would see it.
set core_reference [list -clock clk_core -reference_pin [get_pins u_block/clk_core]]
set line_reference [list -clock clk_line -reference_pin [get_pins u_block/clk_line]]
set core_insertion $::block_insertion(clk_core,$::corner)
set line_insertion $::block_insertion(clk_line,$::corner)

proc budget_inputs {reference insertion budget ports} {
  set_input_delay {*}$reference -max [expr {$budget + $insertion}] $ports
  set_input_delay {*}$reference -min $insertion $ports
}
proc budget_outputs {reference insertion budget ports} {
  set_output_delay {*}$reference -max [expr {$budget - $insertion}] $ports
  set_output_delay {*}$reference -min [expr {-$insertion}] $ports
}

# West edge: header lookup
budget_inputs $line_reference $line_insertion 4.5 [get_ports {cin_valid cin_first cin_circuit[*] cin_data[*]}]
budget_outputs $line_reference $line_insertion 5.0 [get_ports cin_ready]

# East edge: cell-memory controller
budget_inputs $core_reference $core_insertion 4.5 [get_ports cm_ready]
budget_outputs $core_reference $core_insertion 5.0 [get_ports {cm_valid cm_first cm_slot[*] cm_data[*]}]

# North edge: scheduler
budget_inputs $core_reference $core_insertion 4.0 [get_ports {sch_deq_valid sch_deq_circuit[*] sch_rel_valid sch_rel_slot[*]}]
budget_outputs $core_reference $core_insertion 4.5 [get_ports {sch_deq_ready sch_rsp_valid sch_rsp_slot[*] sch_rsp_eof sch_rsp_clp sch_rsp_empty sch_rel_ready}]

# South edge: scan ports against their chain's clock
budget_inputs $line_reference $line_insertion 4.0 [get_ports {scan_in[0] scan_in[1]}]
budget_outputs $line_reference $line_insertion 4.0 [get_ports {scan_out[0] scan_out[1]}]
budget_inputs $core_reference $core_insertion 4.0 [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
budget_outputs $core_reference $core_insertion 4.0 [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# Asynchronous resets
# Bound from the pin as the block's own SDC bounds it; the pins have no
# clock, so their hold check is dropped.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_line_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_line_n}]

# Derates
# The model's setup and hold arcs carry the block's own 5% derates, but its
# clock-to-output arcs are written midway, with early and late tables
# alike. The block's delay arcs therefore take the 5% here, as the top's
# wires do; its check arcs take none.
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.95 -cell_delay [get_cells u_block]
set_timing_derate -late 1.05 -cell_delay [get_cells u_block]
