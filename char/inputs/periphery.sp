* Periphery of sky130_sram_1kbyte_1rw1r_32x256_8 for input setup and hold

* Read-write port: control logic, input registers and the first bank gates they drive
.subckt periphery_rw clk csb web addr_0 addr_1 addr_2 addr_3 addr_4 addr_5 addr_6 addr_7
+ din_0 din_1 din_2 din_3 din_4 din_5 din_6 din_7 din_8 din_9 din_10 din_11 din_12 din_13 din_14 din_15 din_16 din_17 din_18 din_19 din_20 din_21 din_22 din_23 din_24 din_25 din_26 din_27 din_28 din_29 din_30 din_31
+ wmask_0 wmask_1 wmask_2 wmask_3 vdd gnd
xcontrol csb web clk vdd s_en w_en p_en_bar wl_en clk_buf vdd gnd control_logic_rw
xrow_address addr_1 addr_2 addr_3 addr_4 addr_5 addr_6 addr_7 a_1 a_2 a_3 a_4 a_5 a_6 a_7 clk_buf vdd gnd row_addr_dff
xcol_address addr_0 a_0 clk_buf vdd gnd col_addr_dff
xwmask_dff wmask_0 wmask_1 wmask_2 wmask_3 bank_wmask_0 bank_wmask_1 bank_wmask_2 bank_wmask_3 clk_buf vdd gnd wmask_dff
xdata_dff din_0 din_1 din_2 din_3 din_4 din_5 din_6 din_7 din_8 din_9 din_10 din_11 din_12 din_13 din_14 din_15 din_16 din_17 din_18 din_19 din_20 din_21 din_22 din_23 din_24 din_25 din_26 din_27 din_28 din_29 din_30 din_31
+ bank_din_0 bank_din_1 bank_din_2 bank_din_3 bank_din_4 bank_din_5 bank_din_6 bank_din_7 bank_din_8 bank_din_9 bank_din_10 bank_din_11 bank_din_12 bank_din_13 bank_din_14 bank_din_15 bank_din_16 bank_din_17 bank_din_18 bank_din_19 bank_din_20 bank_din_21 bank_din_22 bank_din_23 bank_din_24 bank_din_25 bank_din_26 bank_din_27 bank_din_28 bank_din_29 bank_din_30 bank_din_31 clk_buf vdd gnd data_dff

* Register loads
xcol_decoder a_0 sel_0 sel_1 vdd gnd pinvbuf
xpredecode_0 a_1 a_2 pre_0 pre_1 pre_2 pre_3 vdd gnd hierarchical_predecode2x4
xpredecode_1 a_3 a_4 pre_4 pre_5 pre_6 pre_7 vdd gnd hierarchical_predecode2x4
xpredecode_2 a_5 a_6 a_7 pre_8 pre_9 pre_10 pre_11 pre_12 pre_13 pre_14 pre_15 vdd gnd hierarchical_predecode3x8
xmask_and_0 bank_wmask_0 gnd mask_select_0 vdd gnd pand2
xmask_and_1 bank_wmask_1 gnd mask_select_1 vdd gnd pand2
xmask_and_2 bank_wmask_2 gnd mask_select_2 vdd gnd pand2
xmask_and_3 bank_wmask_3 gnd mask_select_3 vdd gnd pand2
xwrite_driver_0 bank_din_0 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_1 bank_din_1 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_2 bank_din_2 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_3 bank_din_3 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_4 bank_din_4 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_5 bank_din_5 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_6 bank_din_6 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_7 bank_din_7 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_8 bank_din_8 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_9 bank_din_9 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_10 bank_din_10 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_11 bank_din_11 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_12 bank_din_12 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_13 bank_din_13 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_14 bank_din_14 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_15 bank_din_15 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_16 bank_din_16 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_17 bank_din_17 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_18 bank_din_18 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_19 bank_din_19 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_20 bank_din_20 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_21 bank_din_21 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_22 bank_din_22 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_23 bank_din_23 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_24 bank_din_24 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_25 bank_din_25 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_26 bank_din_26 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_27 bank_din_27 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_28 bank_din_28 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_29 bank_din_29 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_30 bank_din_30 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
xwrite_driver_31 bank_din_31 vdd vdd gnd vdd gnd sky130_fd_bd_sram__openram_write_driver
.ends periphery_rw

* Read port
.subckt periphery_r clk csb addr_0 addr_1 addr_2 addr_3 addr_4 addr_5 addr_6 addr_7 vdd gnd
xcontrol csb clk vdd s_en p_en_bar wl_en clk_buf vdd gnd control_logic_r
xrow_address addr_1 addr_2 addr_3 addr_4 addr_5 addr_6 addr_7 a_1 a_2 a_3 a_4 a_5 a_6 a_7 clk_buf vdd gnd row_addr_dff
xcol_address addr_0 a_0 clk_buf vdd gnd col_addr_dff

* Register loads
xcol_decoder a_0 sel_0 sel_1 vdd gnd pinvbuf
xpredecode_0 a_1 a_2 pre_0 pre_1 pre_2 pre_3 vdd gnd hierarchical_predecode2x4
xpredecode_1 a_3 a_4 pre_4 pre_5 pre_6 pre_7 vdd gnd hierarchical_predecode2x4
xpredecode_2 a_5 a_6 a_7 pre_8 pre_9 pre_10 pre_11 pre_12 pre_13 pre_14 pre_15 vdd gnd hierarchical_predecode3x8
.ends periphery_r
