// Clock check bound into every SRAM macro by the macro's own pins

bind sky130_sram_1kbyte_1rw1r_32x256_8 lugworm_sram_clock_check u_clock_check (
  .clk0 (clk0), .csb0 (csb0), .clk1 (clk1), .csb1 (csb1)
);
