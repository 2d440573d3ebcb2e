# Lugworm-CE sign-off configuration
include = "signoff/lugworm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/lugworm/synth/synth.v"
def = "build/lugworm/results/sky130hd/lugworm/base/6_final.def"
gds = "build/lugworm/results/sky130hd/lugworm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Boundary
# The specification's port budgets give no drive or load. The block faces the baseband spine, which drives each
# input from a buf_4 and puts about 10 fF beside the edge on each output, as the constraints assume.
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM's Liberty limits its address and mask pins to 0.04 ns, which no cell meets; the constraints hold them, like every net, to 0.75 ns"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/lugworm/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"
