# gatesyn script: lugworm with inferred clock gates, for the enables' duty measurement only
# Words: OUT_DIR RTL_FILE..

set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram $env(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8

# Libraries, cells first
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty ${sram}_ss_100C_1v60.lib
read_lef $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram.lef
set_thread_count $env(NUM_CORES)

# Cells as in the flow's synthesis
set_dont_use {*sdf* *sedf* *edfx* *probe* *lpflow* *clkdly* *dlygate* *dlymetal*}
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI} -per_port

# Registers pair with the RTL by name
# set_keep_registers is left out, because a kept register keeps its enable multiplexer and gets no gate.
set_design_rules -same_polarity
set_register_policy keep

# Design
read_rtl -top lugworm {*}$rtl_files

# Instantiated clock gates stay
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# One gate for every enable that synthesis finds
# The build runs at one relaxed period and without the constraints, because an enable that is late or lies on a
# path with a timing exception keeps its multiplexer and would drop out of the measurement. With the constraints
# 1,697 bits stay without a gate for that reason. The netlist serves only the simulation of the enables.
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits 1

# Build
synthesize -period 40
write_netlist -flat $out_dir/gated.v
report_cell_usage -flat > $out_dir/cells.txt
report_results > $out_dir/results.txt
