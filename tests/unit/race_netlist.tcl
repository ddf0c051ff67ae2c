# Reset race netlist of the west port

set rtl_dir $::env(RTL_DIR)
set build_dir $::env(BUILD_DIR)
set here [file dirname [file normalize [info script]]]
file mkdir $build_dir

# Drop the immediate assertion, which the Verilog reader cannot parse
set source [open $rtl_dir/qm_cell_in.sv]
set text [read $source]
close $source
set dropped [regsub -all {\w+:\s*assert\s*\([^;]*\)\s*else\s*\$error\([^;]*\);} $text {} text]
puts "race netlist: $dropped assertion dropped from qm_cell_in.sv"
set copy [open $build_dir/qm_cell_in.sv w]
puts -nonewline $copy $text
close $copy

# Elaborate flat
yosys read_verilog -sv $rtl_dir/qm_sync.sv $rtl_dir/qm_reset_sync.sv $build_dir/qm_cell_in.sv
yosys hierarchy -check -top qm_cell_in
yosys proc
yosys flatten
yosys opt

# Lower to single-bit gates and plain flops
# Enables and synchronous resets become gates in front of the flops, so
# that a register whose load condition is unknown takes an unknown D. A
# preset flop would become a clear flop between inverters.
yosys techmap
yosys opt_clean
yosys dfflegalize -cell {$_DFF_P_} x -cell {$_DFF_PN0_} x
yosys opt_clean

# Map the flops to the race models and refuse any other storage
yosys techmap -map $here/race_map.v
yosys opt_clean
yosys select -assert-none {t:$*ff*} {t:$*FF*} {t:$*latch*} {t:$*LATCH*} {t:$_SR_*} {t:$sr} {t:$mem*}
yosys select -assert-min 1 t:race_dff_clear
yosys stat

# Write gates as assignments, which keep four-state propagation
yosys write_verilog -noattr $build_dir/qm_cell_in_race.v
puts "race netlist: $build_dir/qm_cell_in_race.v"
