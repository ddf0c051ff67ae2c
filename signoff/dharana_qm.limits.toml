# dharana-qm: the specification's targets for the frozen design
kind = "block"
kit = "sky130hd"
# size corrected after trial synthesis to 352 circuits and about 60,600 cells; the ceiling is twice that,
# since synthesis settings alone move the count by half
cells = 122000

[timing]
# longest bound on a clock-domain crossing or an asynchronous input: one core period
max_delay_ns = 10.0

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_line"
modes = ["func"]
period_ns = 12.86
uncertainty_ns = [0.05, 0.35]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_line"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

# west edge: cell input from header lookup, line clock
[[timing.port]]
name = ["cin_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]

# east edge: cell-memory controller port, core clock
[[timing.port]]
name = ["cm_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]

# north edge: scheduler port, core clock
[[timing.port]]
name = ["sch_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

# every port in scan shift, against the tester's 25 MHz clocks
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# outline within 7 mm2, about twice as wide as tall
# outline fixed at RTL freeze from 55% placed utilization: 3,740 by 1,870 um
[[goal]]
figure = "die_area_um2"
max = 6993800

[[goal]]
figure = "die_width_um"
min = 3740
max = 3740

[[goal]]
figure = "die_height_um"
min = 1870
max = 1870

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1

# throughput and latency, printed by the testbench
[[goal]]
figure = "bench_enqueue_cycles_per_cell"
max = 13.0

[[goal]]
figure = "bench_dequeue_cycles_per_cell"
max = 13.0

[[goal]]
figure = "bench_pushout_cycles_per_slot"
max = 2.0

[[goal]]
figure = "bench_max_enqueue_latency_cycles"
max = 8.0
