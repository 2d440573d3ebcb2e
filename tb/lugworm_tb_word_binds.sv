// Settling check of the limited oscillator word, bound into the RTL. The sign-off bench may not reach inside the
// design, so only tb/run.sh compiles this file.

bind lugworm_midamble_estimator lugworm_tb_word_check u_word_check (
  .clk (clk), .core_rst_n (core_rst_n), .osc_valid (osc_valid), .upper (word[15:11])
);
