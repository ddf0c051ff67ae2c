include = "signoff/dharana_qm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/dharana_qm.v"
def = "build/flow/final/dharana_qm.def"
gds = "build/flow/final/dharana_qm.gds"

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
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
