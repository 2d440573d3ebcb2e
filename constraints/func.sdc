# Lugworm-CE functional mode

# Clocks
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Functional mode: scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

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

# clk: FFT stream
set core [at_mean_arrival clk]
set fft_inputs [get_ports {in_valid in_i[*] in_q[*] in_ant in_tone[*] in_type[*] in_last}]
set_input_delay {*}$core -max 5.6 $fft_inputs
set_input_delay {*}$core -min 0.0 $fft_inputs
set_output_delay {*}$core -max 5.6 [get_ports in_ready]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]

# clk: demapper stream
set demapper_outputs [get_ports {out_valid out_i[*] out_q[*] out_csi[*] out_tone[*] out_last}]
set_output_delay {*}$core -max 6.2 $demapper_outputs
set_output_delay {*}$core -min 0.0 $demapper_outputs
set_input_delay {*}$core -max 6.2 [get_ports out_ready]
set_input_delay {*}$core -min 0.0 [get_ports out_ready]

# clk: oscillator word
set oscillator_outputs [get_ports {osc_valid osc_word[*]}]
set_output_delay {*}$core -max 5.0 $oscillator_outputs
set_output_delay {*}$core -min 0.0 $oscillator_outputs

# Scan ports
# scan_in and scan_out carry data only in shift mode, where they have their budget. In functional mode no port
# budget applies, so each is bounded by one clk period.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# No hold applies to a port without a clock.
set_false_path -hold -from [get_ports {scan_in[*]}]
# The same bound to scan_out.
set_max_delay 12.5 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# No hold applies to a port without a clock.
set_false_path -hold -to [get_ports {scan_out[*]}]

# pclk: APB
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Resets
# rst_n asserts at any time and is released through its synchronizer, which it must reach within one clk period.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_n]
# Hold does not apply to an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
# presetn likewise, within one pclk period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
# Hold does not apply to an asynchronous input.
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# The clocks are asynchronous. Every crossing is a request and acknowledge through lugworm_sync, and the word that
# goes with a request is held until it is acknowledged. Each path is bounded by one clk period so that the word has
# settled before the request is seen on the other side.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The same bound from clk to pclk.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
