`verilator_config

// The SAIF holds the block and the power top alone
tracing_off -file "*tb/lugworm_tb_*"
