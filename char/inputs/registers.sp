* Input registers of sky130_sram_1kbyte_1rw1r_32x256_8 with the gates they drive, clocked from a replayed clk_buf

* Address: every bit of one port with the column decoder and row predecoders as load
.subckt address_registers clk d_0 d_1 d_2 d_3 d_4 d_5 d_6 d_7 vdd gnd
xregister_0 d_0 q_0 clk vdd gnd sky130_fd_bd_sram__openram_dff
xregister_1 d_1 q_1 clk vdd gnd sky130_fd_bd_sram__openram_dff
xregister_2 d_2 q_2 clk vdd gnd sky130_fd_bd_sram__openram_dff
xregister_3 d_3 q_3 clk vdd gnd sky130_fd_bd_sram__openram_dff
xregister_4 d_4 q_4 clk vdd gnd sky130_fd_bd_sram__openram_dff
xregister_5 d_5 q_5 clk vdd gnd sky130_fd_bd_sram__openram_dff
xregister_6 d_6 q_6 clk vdd gnd sky130_fd_bd_sram__openram_dff
xregister_7 d_7 q_7 clk vdd gnd sky130_fd_bd_sram__openram_dff
xcol_decoder q_0 sel_0 sel_1 vdd gnd pinvbuf
xpredecode_0 q_1 q_2 pre_0 pre_1 pre_2 pre_3 vdd gnd hierarchical_predecode2x4
xpredecode_1 q_3 q_4 pre_4 pre_5 pre_6 pre_7 vdd gnd hierarchical_predecode2x4
xpredecode_2 q_5 q_6 q_7 pre_8 pre_9 pre_10 pre_11 pre_12 pre_13 pre_14 pre_15 vdd gnd hierarchical_predecode3x8
.ends address_registers

* Data: one bit and its write driver, as every bit has the same register and load
.subckt data_register clk d vdd gnd
xregister d q clk vdd gnd sky130_fd_bd_sram__openram_dff
xwrite_driver q vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
.ends data_register

* Write mask: one bit and its gate into the write drivers' enable
.subckt mask_register clk d vdd gnd
xregister d q clk vdd gnd sky130_fd_bd_sram__openram_dff
xmask_and q gnd select vdd gnd pand2
.ends mask_register

* Chip select of the read-write port: cs into the two clock gates
.subckt select_register_rw clk d vdd gnd
xregister d cs_bar cs clk vdd gnd dff_buf_0
xgate_bar gnd cs gated_clk_bar vdd gnd pand2_0
xgate_buf gnd cs gated_clk_buf vdd gnd pand2_0
.ends select_register_rw

* Chip select of the read port: cs also into the sense enable gate
.subckt select_register_r clk d vdd gnd
xregister d cs_bar cs clk vdd gnd dff_buf_0
xgate_bar gnd cs gated_clk_bar vdd gnd pand2_0
xgate_buf gnd cs gated_clk_buf vdd gnd pand2_0
xsense_enable gnd gnd cs s_en vdd gnd pand3_0
.ends select_register_r

* Write enable: we_bar into the sense enable gate, we into the write enable gate
.subckt write_register clk d vdd gnd
xregister d we_bar we clk vdd gnd dff_buf_0
xsense_enable gnd gnd we_bar s_en vdd gnd pand3_0
xwrite_enable we gnd gnd w_en vdd gnd pand3
.ends write_register

* Address: the column bit alone, the lightest loaded and so the worst bit of the bus
.subckt address_column_register clk d vdd gnd
xregister d q clk vdd gnd sky130_fd_bd_sram__openram_dff
xcol_decoder q sel_0 sel_1 vdd gnd pinvbuf
.ends address_column_register
