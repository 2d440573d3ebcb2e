# gatesyn script: lugworm from RTL to a sky130hd netlist at the slow corner
# Words: OUT_DIR STAGES_DIR RTL_FILE..

set out_dir [lindex $argv 0]
set stages_dir [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram $env(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8

# Libraries, cells first
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty ${sram}_ss_100C_1v60.lib
read_lef $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram.lef
set_thread_count $env(NUM_CORES)

# Cells
# Scan flops come in after the floorplan, and enable flops have only the slow sedfxtp as scan twin.
set_dont_use [concat $env(DONT_USE_CELLS) {*sdf* *sedf* *edfx* *probe* *lpflow* *clkdly* *dlygate* *dlymetal*}]
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI} -per_port

# Registers pair with the RTL
# Constant and equal registers stay, so that the register check and the equivalence check see every flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
read_rtl -top lugworm {*}$rtl_files

# Constraints for synthesis
# gatesyn keeps the multiplexer of every enable that a path from rst_n or presetn reaches through a register's
# clear, where that path is an exception or starts at an untimed port, and it does not follow the case analysis on
# test_mode through the reset synchronizers' bypass. It would then gate no register of either clock. Its copy of
# the constraints therefore times the two resets and test_mode as inputs at their clock's edge in place of the
# resets' bounds. The layout and sign-off read constraints/func.sdc as it stands.
set constraints [open constraints/func.sdc]
set lines [split [read $constraints] \n]
close $constraints
set synthesis_constraints [open $out_dir/synth.sdc w]
foreach line $lines {
    if {![regexp {get_ports (rst_n|presetn)\]} $line]} {
        puts $synthesis_constraints $line
    }
}
puts $synthesis_constraints "set_input_delay 0 -clock clk \[get_ports {rst_n test_mode}\]"
puts $synthesis_constraints "set_input_delay 0 -clock pclk \[get_ports presetn\]"
close $synthesis_constraints
read_sdc -read_dir /opt/signoff $out_dir/synth.sdc

# Clock gates for registers that load on an enable
# Groups under four bits stay behind their multiplexers: the gate's own clock pin costs about as much as one
# register's, and the branch that the tree builds before and behind it about as much again. Registers behind an
# instantiated gate get no second one, whose delay in series the tree builder left unbalanced (run record Clock
# gates for registers with an enable).
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_2 -min_bits 4 -not_behind_gates

# Instantiated clock gates stay, enabled always or not
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build
synthesize -stages $stages_dir
write_netlist $out_dir/synth_unchecked.v

# No withdrawn macro in the netlist
# The check ends the run on a 512x32 instance, so that no synth.v is left for the flow to take.
set argv [list $out_dir/withdrawn_macro.txt $out_dir/synth_unchecked.v]
source scripts/withdrawn_macro.tcl
file rename -force $out_dir/synth_unchecked.v $out_dir/synth.v
write_register_record $out_dir/synth.registers.tsv
report_cell_usage -flat > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_results > $out_dir/synth_results.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
