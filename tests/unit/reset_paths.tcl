# Flat netlist for the reset paths

set files $::env(RTL_FILES)
set netlist $::env(NETLIST)
set here [file dirname [file normalize [info script]]]

# Read the stand-ins as black boxes, then the RTL
yosys read_verilog -sv -lib $here/reset_stubs.sv
yosys read_slang {*}$files --top dharana_qm
yosys hierarchy -check -top dharana_qm

# Flatten, keeping each memory as one cell
yosys proc
yosys flatten
yosys opt_clean
yosys memory -nomap
yosys stat

# Write the netlist
yosys write_json $netlist
puts "reset paths: netlist $netlist"
