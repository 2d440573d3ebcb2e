// Table index checks at the ranges of the specification, bound into the RTL modules that read the tables. The
// sign-off bench may not reach inside the design, so only tb/run.sh compiles this file.

bind lugworm_cordic lugworm_tb_index_check #(
  .Table ("CORDIC step"), .Width (4), .Low (0), .High (13)
) u_step_check (
  .clk (clk), .core_rst_n (core_rst_n), .used (state == StateIterate), .index (step)
);

bind lugworm_phase_tracker lugworm_tb_index_check #(
  .Table ("training sign"), .Width (6), .Low (0), .High (55)
) u_training_check (
  .clk (clk), .core_rst_n (core_rst_n), .used (tone_valid && tone_type != 2'd0), .index (tone_pos[6:1])
);

bind lugworm_data_buffer lugworm_tb_index_check #(
  .Table ("head slot"), .Width (5), .Low (0), .High (17)
) u_head_slot_check (
  .clk (clk), .core_rst_n (core_rst_n), .used (queue_count != 3'd0), .index (head_slot)
);

bind lugworm_data_buffer lugworm_tb_index_check #(
  .Table ("residual slot"), .Width (5), .Low (0), .High (17)
) u_residual_slot_check (
  .clk (clk), .core_rst_n (core_rst_n), .used (resid_valid), .index (resid_slot)
);

bind lugworm_data_buffer lugworm_tb_index_check #(
  .Table ("read slot"), .Width (5), .Low (0), .High (17)
) u_read_slot_check (
  .clk (clk), .core_rst_n (core_rst_n), .used (1'b1), .index (read_slot)
);

bind lugworm_interpolator lugworm_tb_index_check #(
  .Table ("written-this-block"), .Width (6), .Low (0), .High (51)
) u_mark_check (
  .clk (clk), .core_rst_n (core_rst_n), .used (fetch_issue), .index (fetch_index)
);

bind lugworm_interpolator lugworm_tb_index_check #(
  .Table ("R(k + 1)"), .Width (5), .Low (2), .High (17)
) u_reciprocal_check (
  .clk (clk), .core_rst_n (core_rst_n), .used (issue_have && issue_kind == KindInterpolate),
  .index (issue_count + 5'd1)
);
