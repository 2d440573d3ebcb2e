# Lugworm-CE release 1.1 sign-off configuration: the oscillator word limit on release 1.0's layout
include = "signoff/lugworm.limits.toml"
design = "$build/eco/design.json"
patience = 3

# Build folder: the CI flow's by default; make signoff gives its own with -D build=FOLDER
[vars]
build = "build/lugworm"

[files]
synth = "$build/eco/synth/synth.v"
def = "$build/results/sky130hd/lugworm/eco/6_final.def"
gds = "$build/results/sky130hd/lugworm/eco/6_final.gds"

# Metal-only change
# Release 1.0's final layout is the start. Only placed spare cells are joined, so no cell may be added, moved,
# removed or resized, and the base layers, ports, pins and outline stay as released. The new wiring reaches the
# spares' pins on li1 and runs on met1 to met4 with their cuts, as the gate-level plan of release 1.1 derives, so
# via4 and met5 are held unchanged too. The check keeps the layers that it names; the changed ones are those not
# named.
[frozen]
start = "$build/results/sky130hd/lugworm/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]
reason = "release 1.1 limits the oscillator word by rewiring spare cells on li1 to met4, so that the base layers, via4 and met5 of release 1.0 are reused"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 26

# The entries below repeat lugworm.toml's, with each mode's constraints taken from the patched copy

[[mode]]
name = "func"
sdc = ["$build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/eco/src/constraints/shift.sdc"]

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
# adds antenna gate areas, and the run-time Liberty holds every address, data, mask, select and write enable input
# to the specification's SRAM input slew in place of the kit's 0.04 ns, which no cell meets. The kit gives a
# typical view only, so every corner reads it.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$build/sram/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { slow = "$build/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", typical = "$build/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "$build/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["$build/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

# Faults special to the ECO
# The new osc_limit cases must fail on release 1.0's logic: its RTL in the patched copy fails the bench, and its
# final layout in place of the ECO's fails the gate-level simulation.
[[fault]]
name = "release_1_0_rtl"
build = "cp rtl/lugworm_midamble_estimator.sv $build/eco/src/rtl/lugworm_midamble_estimator.sv"
fails = "bench"

[[fault]]
name = "release_1_0_layout"
build = "cp $build/results/sky130hd/lugworm/base/6_final.def $build/results/sky130hd/lugworm/eco/6_final.def"
fails = "gatesim"

# Committed views of release 1.1 against the ones that make handoff-eco has just built
# release.txt holds the sizes and checksums of the ECO's GDS, routed database, netlist and SPEFs. The metal-only ECO
# keeps every pin and the outline, so its abstract must also be release 1.0's.
[[rebuilt]]
committed = "views_1_1/lugworm.lef"
built = "$build/eco/handoff/lugworm.lef"

[[rebuilt]]
committed = "views/lugworm.lef"
built = "$build/eco/handoff/lugworm.lef"

[[rebuilt]]
committed = "views_1_1/lugworm_*.lib"
built = "$build/eco/handoff/lugworm_*.lib"

[[rebuilt]]
committed = "views_1_1/lugworm_*.sdc"
built = "$build/eco/handoff/lugworm_*.sdc"

[[rebuilt]]
committed = "views_1_1/release.txt"
built = "$build/eco/handoff/release.txt"
