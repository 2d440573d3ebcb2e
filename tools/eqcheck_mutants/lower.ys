# Word-level reference of the mutated RTL to Yosys's gate cells, with nothing optimised; an x becomes 0
read_verilog -icells @REFERENCE@
read_verilog -lib @BOXES@
read_liberty -lib @SLOW_LIB@ @SRAM_LIB@
hierarchy -top lugworm_proof
proc
techmap
opt_clean
setundef -zero
write_verilog -noattr -noexpr @OUTPUT@
