rtl/lugworm_pkg.sv
rtl/lugworm_sync.sv
rtl/lugworm_reset_sync.sv
rtl/lugworm_clock_gate.sv
rtl/lugworm_sram.sv
rtl/lugworm_apb_regs.sv
rtl/lugworm_input.sv
rtl/lugworm_control.sv
rtl/lugworm_cordic.sv
rtl/lugworm_phase_tracker.sv
rtl/lugworm_midamble_estimator.sv
rtl/lugworm_data_buffer.sv
rtl/lugworm_interpolator.sv
rtl/lugworm_refiner.sv
rtl/lugworm_combiner.sv
rtl/lugworm.sv
