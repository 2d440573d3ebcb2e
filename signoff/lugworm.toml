# Lugworm-CE sign-off configuration
include = "signoff/lugworm.limits.toml"
design = "design.json"
patience = 3

# Build folder: the CI flow's by default; make signoff gives its own with -D build=FOLDER
[vars]
build = "build/lugworm"

[files]
synth = "$build/synth/synth.v"
def = "$build/results/sky130hd/lugworm/base/6_final.def"
gds = "$build/results/sky130hd/lugworm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power goals of release 1.2, on the bench's workload at the typical corner
# The macro figure holds the specification's 5 mW for each of the ten macros and the macros' own power from their
# view; release 1.1 gave 125.14 mW in all and 80.83 mW for the macros (run H).
[[goal]]
figure = "power_mw"
max = 85

[[goal]]
figure = "macro_power_mw"
max = 56

# Boundary
# The specification's port budgets give no drive or load. The block faces the baseband spine, which drives each
# input from a buf_4 and puts about 10 fF beside the edge on each output, as the constraints assume.
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Structure
[[allow]]
what = "unread_input"
names = ["pwdata[7]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "reserved bits of CONFIG and STATUS ignore writes, as the interface document's register map states"

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.event_free", "u_apb_regs.event_request", "u_apb_regs.snapshot_free", "u_apb_regs.snapshot_request"]
reason = "request and free flags of the configuration and status handshakes, each through a two-flop lugworm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot"]
to = ["u_apb_regs.config_csi_shift", "u_apb_regs.config_mod", "u_apb_regs.config_mu_shift", "u_apb_regs.config_spacing"]
reason = "the configuration snapshot is held from its load until the core takes it, on the synchronized free flag"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.event_sending"]
to = ["u_apb_regs.status"]
reason = "the status events are held while the request is up and merged on the synchronized request"

# Resets
# Functional mode only: in shift the reset bypass reaches the flops directly.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.stable"]
modes = ["func"]
reason = "asynchronous core reset, released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.meta", "u_apb_reset.stable"]
modes = ["func"]
reason = "asynchronous register file reset, released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.stable"]
modes = ["func"]
reason = "the register file's reset clears the core's alive flag at once and is released through a two-flop synchronizer on clk"

# SRAM views
# Every view comes from the build's copy of the kit's SRAM library, which holds no 512x32 view. The run-time LEF
# adds antenna gate areas. Each corner reads a Liberty of its own, written from the kit's typical view and the
# measured table, whose address, data, mask, select and write enable inputs are held to 0.09 ns of slew in place of
# the kit's 0.04 ns, which no cell meets.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$build/sram/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { slow = "$build/sram/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib", typical = "$build/sram/sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib", fast = "$build/sram/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib" }
model = ["$build/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# The macro's read data leave with the macro's own edge, 1.06 to 2.32 ns on the extracted netlist at every corner,
# whatever the load. The kit's view limits every pin to 0.5 ns by default and the corner views set no limit on them,
# so the read data pins are listed, to be held to the constraints' design limit of 0.75 ns whichever view is read.
# They miss it at every corner, and those items stay pending.
[[timing.macro_pin]]
name = ["*/dout0[*]", "*/dout1[*]"]
reason = "the macro's measured read data edge exceeds its kit view's default limit of 0.5 ns at any load; held to the constraints' 0.75 ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

# Faults special to this block
# The chain has one spare edge, so a single added stage gives 22 cycles, which meets the limit; the bench holds the
# latency to the specification's chain of 21 and catches it.
[[fault]]
name = "planted_512x32"
build = "tclsh tests/faults/plant_512x32.tcl $build/synth/synth.v"
needs = ["$build/synth/synth.v"]
command = "tclsh scripts/withdrawn_macro.tcl $build/synth/withdrawn_fault.txt $build/synth/synth.v"
says = "withdrawn sky130_sram_2kbyte_1rw1r_32x512_8 u_interpolator.u_sram_c.u_macro"

[[fault]]
patch = "tests/faults/latency_one_stage.patch"
fails = "bench"

# Release 1.0's midamble estimator, whose oscillator word is not limited to 12 bits: the osc_limit run fails on it.
[[fault]]
patch = "tests/faults/release_1_0_estimator.patch"
fails = "bench"

[[fault]]
name = "withdrawn_view_left"
build = "cp $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef $build/kit/sky130_sram_macros/lef/spare.lef"
command = "tclsh scripts/kit_check.tcl $build/kit/sky130_sram_macros $build/kit/check_fault.txt"
says = "withdrawn view left: lef/spare.lef"

# Committed release views against the ones that make handoff has just built
# release.txt holds the sizes and checksums of the GDS, the routed database, the netlist and the SPEFs, so a layout
# that is not rebuilt exactly fails here.
[[rebuilt]]
committed = "views/lugworm.lef"
built = "$build/handoff/lugworm.lef"

[[rebuilt]]
committed = "views/lugworm_*.lib"
built = "$build/handoff/lugworm_*.lib"

[[rebuilt]]
committed = "views/lugworm_*.sdc"
built = "$build/handoff/lugworm_*.sdc"

[[rebuilt]]
committed = "views/release.txt"
built = "$build/handoff/release.txt"
