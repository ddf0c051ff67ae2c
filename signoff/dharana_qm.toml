include = "signoff/dharana_qm.limits.toml"
design = "design.json"
patience = 4

# build folders, set by -D for a second build
[vars]
build = "build/flow"

[files]
synth = "$build/synth/dharana_qm.v"
def = "$build/final/dharana_qm.def"
gds = "$build/final/dharana_qm.gds"

# Release 1.3 goals (the project's own, beside the specification's limits)
# The speed grade runs clk_core at 9.0 ns in func mode, within the limits'
# longest period of 10 ns. Logic power is the sum of the sign-off's clock,
# sequential and combinational power for the workload at the typical corner.
# Its bound is release 1.2's 40.96 mW on the frozen layout (sign-off run at
# 73b0566) scaled by 10/9 for the faster clock, plus 5%.
[[goal]]
figure = "speed_grade_period_ns"
value = "period_ns"
max = 9.0

[[goal]]
figure = "logic_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 47.8

[[mode]]
name = "func"
sdc = ["constraints/dharana_qm.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dharana_qm.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# scan ports in functional mode, held to the north edge's budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, the end of its tables, which no cell drives; the SDC holds them to 0.5 ns"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
# the slow and fast views are scaled from the kit's typical one by flow/sram_views.py
lib = { slow = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib", typical = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8_tt_025C_1v80.lib", fast = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8_ff_n40C_1v95.lib" }
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset_line_sync.stage1_q", "u_core_reset_line_sync.stage2_q", "u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
reason = "the core reset pin, released through a two-flop reset synchronizer in each domain; in test mode a multiplexer on the static test_mode passes the pin to the clears, and its select never changes with an arm while the design runs"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_line_n"]
to = ["u_cell_in.u_ready_reset_sync.stage1_q", "u_cell_in.u_ready_reset_sync.stage2_q", "u_cell_in.u_line_reset_sync.stage1_q"]
reason = "the line reset pin: a reset synchronizer for the port's ready flop, and a two-flop synchronizer that turns it into the synchronous clear of the framing logic. The ready flop's clear is the AND of this reset synchronizer and the core reset synchronized into clk_line; both release only on a clk_line edge, so it cannot pulse. The clear can land on ready inside the window of any clk_line edge: the only register that samples ready is the accept flag, one bit that settles to either value in the cycle before the framing reads it, so the word taken at that edge is committed whole or dropped whole; the port's word registers load on cin_valid and never sample ready, and the framing and the commit see the reset only through the two-flop synchronizer. The test-mode multiplexer behind each reset synchronizer has the static select test_mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_fifo.read_gray_q", "u_cdc_fifo.write_gray_q", "u_state_mem.running"]
reason = "Gray-coded cell pointers of the crossing in each direction, and the core's ready level into the line domain"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_fifo.g_cell[*].g_word[*].word_q", "u_cdc_fifo.g_cell[*].g_word[*].g_circuit.circuit_q"]
reason = "whole cells held in the crossing's buffer, one register word behind its own clock gate (cell_words and cell_circuits in the RTL); the core reads a cell only once the synchronized write pointer shows it committed, and the line side rewrites it only once the synchronized read pointer shows it read"

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement; in functional mode scan_en and test_mode are 0"
