# Lugworm-CE scan shift mode

# Clocks
# Both clocks come from the tester at 25 MHz during shift.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Shift mode: every scan flop takes the chain's data.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed, so rst_n and presetn reach the flops directly.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM's corner views are measured on a netlist extracted from the kit's layout that still leaves out the
# supplies' resistance inside the macro, the coupling between the array's lines and each column's own figures, so
# its read arcs keep twice the cells' derate. Its setup and hold are measured in the views and take none, since the
# derate is on cell delays only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Slew
# Every net is held to half the cells' own 1.5 ns. The SRAM views hold the macro inputs tighter themselves. The
# macros' read data leave with the macro's own edge, over this limit at every corner (1.06 to 2.32 ns on the
# extracted netlist), but it can't be raised for them alone: the timer gives a net that no clock reaches (the scan
# enable and test mode trees, tie cells, the resets) only this design limit, and sign-off holds the listed macro pins
# to it as well.
set_max_transition 0.75 [current_design]

# Boundary
# The spine drives each input from a buf_4 and each output sees 10 fF beside the edge.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl

# clk: every port of the core, and chains 0 to 6, at 40% of the shift period
set core [at_mean_arrival clk]
set core_inputs [get_ports {in_valid in_i[*] in_q[*] in_ant in_tone[*] in_type[*] in_last out_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {in_ready out_valid out_i[*] out_q[*] out_csi[*] out_tone[*] out_last osc_valid osc_word[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# pclk: APB, and chain 7, which holds the register file's flops, at 40% of the shift period
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[7]}]
set_input_delay {*}$apb -max 16.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 16.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Resets
# With the synchronizers bypassed, rst_n reaches every core flop directly and must do so within one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
# Hold does not apply to an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
# presetn likewise for the register file.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports presetn]
# Hold does not apply to an asynchronous input.
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# No chain mixes the clocks, so no shift path crosses. The functional crossings, which capture would exercise, keep
# a bound of one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The same bound from clk to pclk.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
