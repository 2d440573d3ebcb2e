// Lugworm-CE midamble channel tracker
//
// Tones from the FFT pass the input stage and are de-rotated by the phase tracker. Data symbols are held in the data
// buffer, while training symbols and midambles feed the estimator, which writes the estimate store and hands each
// new estimate to the interpolator. The interpolator replays the held symbols of every closed block with
// interpolated estimates, and the combiner equalizes them and refines the running correction.

module lugworm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        in_ant,
  input  logic [5:0]  in_tone,
  input  logic [1:0]  in_type,
  input  logic        in_last,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic [11:0] out_csi,
  output logic [5:0]  out_tone,
  output logic        out_last,

  output logic        osc_valid,
  output logic [15:0] osc_word,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [7:0]  paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr
);

  // The scan chains are stitched into the netlist after placement
  assign scan_out = 8'd0;

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  lugworm_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  lugworm_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  // Register file
  logic       config_request;
  logic       config_valid;
  logic [1:0] config_spacing;
  logic [2:0] config_mod;
  logic [2:0] config_mu_shift;
  logic [4:0] config_csi_shift;
  logic [3:0] status_event;

  lugworm_apb_regs u_apb_regs (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .config_request(config_request),
    .config_valid(config_valid),
    .config_spacing(config_spacing),
    .config_mod(config_mod),
    .config_mu_shift(config_mu_shift),
    .config_csi_shift(config_csi_shift),
    .status_event(status_event)
  );

  // Input stage
  logic               slot_free;
  logic               drain_busy;
  logic               block_held;
  logic               handoff_hold;
  logic               tone_valid;
  logic signed [11:0] tone_i;
  logic signed [11:0] tone_q;
  logic [6:0]         tone_pos;
  logic [1:0]         tone_type;
  logic               tone_packet_start;
  logic               tone_last;
  logic               early_training;
  logic               resync_event;
  logic               sequence_event;

  lugworm_input u_input (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_i(in_i),
    .in_q(in_q),
    .in_ant(in_ant),
    .in_tone(in_tone),
    .in_type(in_type),
    .in_last(in_last),
    .slot_free(slot_free),
    .drain_busy(drain_busy),
    .block_held(block_held),
    .handoff_hold(handoff_hold),
    .tone_valid(tone_valid),
    .tone_i(tone_i),
    .tone_q(tone_q),
    .tone_pos(tone_pos),
    .tone_type(tone_type),
    .tone_packet_start(tone_packet_start),
    .tone_last(tone_last),
    .early_training(early_training),
    .resync_event(resync_event),
    .sequence_event(sequence_event)
  );

  // Sequencing
  logic [4:0]  cfg_m;
  logic [4:0]  sym_since_estimate;
  logic        close_valid;
  logic [1:0]  close_kind;
  logic [4:0]  close_count;
  logic        close_half;
  logic        close_last;
  logic [10:0] close_settings;
  logic        mark_last;
  logic        missing_event;
  logic        early_event;

  lugworm_control u_control (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .tone_valid(tone_valid),
    .tone_pos(tone_pos),
    .tone_type(tone_type),
    .tone_packet_start(tone_packet_start),
    .tone_last(tone_last),
    .early_training(early_training),
    .config_request(config_request),
    .config_valid(config_valid),
    .config_spacing(config_spacing),
    .config_mod(config_mod),
    .config_mu_shift(config_mu_shift),
    .config_csi_shift(config_csi_shift),
    .cfg_m(cfg_m),
    .sym_since_estimate(sym_since_estimate),
    .block_held(block_held),
    .close_valid(close_valid),
    .close_kind(close_kind),
    .close_count(close_count),
    .close_half(close_half),
    .close_last(close_last),
    .close_settings(close_settings),
    .mark_last(mark_last),
    .missing_event(missing_event),
    .early_event(early_event)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_event <= 4'd0;
    end else begin
      status_event <= {early_event, missing_event, sequence_event, resync_event};
    end
  end

  // Phase tracker
  logic               rot_valid;
  logic signed [15:0] rot_i;
  logic signed [15:0] rot_q;
  logic [6:0]         rot_pos;
  logic [1:0]         rot_type;
  logic [31:0]        entry_prediction;
  logic               resid_valid;
  logic signed [11:0] resid_c;
  logic signed [11:0] resid_s;
  logic               pilot_valid;
  logic [2:0]         pilot_index;
  logic signed [15:0] pilot_i;
  logic signed [15:0] pilot_q;

  lugworm_phase_tracker u_phase_tracker (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .tone_valid(tone_valid),
    .tone_i(tone_i),
    .tone_q(tone_q),
    .tone_pos(tone_pos),
    .tone_type(tone_type),
    .tone_packet_start(tone_packet_start),
    .rot_valid(rot_valid),
    .rot_i(rot_i),
    .rot_q(rot_q),
    .rot_pos(rot_pos),
    .rot_type(rot_type),
    .entry_prediction(entry_prediction),
    .resid_valid(resid_valid),
    .resid_c(resid_c),
    .resid_s(resid_s),
    .pilot_valid(pilot_valid),
    .pilot_index(pilot_index),
    .pilot_i(pilot_i),
    .pilot_q(pilot_q),
    .osc_valid(osc_valid),
    .osc_word(osc_word)
  );

  // Midamble estimator
  logic               e_busy;
  logic               e_p0_en;
  logic               e_p0_we;
  logic [7:0]         e_p0_addr;
  logic [31:0]        e_p0_wdata;
  logic               e_p1_en;
  logic [7:0]         e_p1_addr;
  logic [31:0]        e_p1_rdata;
  logic               handoff_valid;
  logic               handoff_pop;
  logic signed [15:0] handoff_hprev_i;
  logic signed [15:0] handoff_hprev_q;
  logic signed [15:0] handoff_hnext_i;
  logic signed [15:0] handoff_hnext_q;
  logic [5:0]         handoff_d;
  logic               handoff_ant;

  lugworm_midamble_estimator u_midamble_estimator (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .tone_valid(tone_valid),
    .tone_pos(tone_pos),
    .tone_type(tone_type),
    .sym_since_estimate(sym_since_estimate),
    .cfg_m(cfg_m),
    .rot_valid(rot_valid),
    .rot_i(rot_i),
    .rot_q(rot_q),
    .rot_pos(rot_pos),
    .rot_type(rot_type),
    .entry_prediction(entry_prediction),
    .pilot_valid(pilot_valid),
    .pilot_index(pilot_index),
    .pilot_i(pilot_i),
    .pilot_q(pilot_q),
    .handoff_valid(handoff_valid),
    .handoff_pop(handoff_pop),
    .handoff_hprev_i(handoff_hprev_i),
    .handoff_hprev_q(handoff_hprev_q),
    .handoff_hnext_i(handoff_hnext_i),
    .handoff_hnext_q(handoff_hnext_q),
    .handoff_d(handoff_d),
    .handoff_ant(handoff_ant),
    .handoff_hold(handoff_hold),
    .e_busy(e_busy),
    .e_p0_en(e_p0_en),
    .e_p0_we(e_p0_we),
    .e_p0_addr(e_p0_addr),
    .e_p0_wdata(e_p0_wdata),
    .e_p1_en(e_p1_en),
    .e_p1_addr(e_p1_addr),
    .e_p1_rdata(e_p1_rdata),
    .osc_valid(osc_valid),
    .osc_word(osc_word)
  );

  // Data buffer
  logic               word_valid;
  logic [31:0]        word_data;
  logic signed [11:0] word_c;
  logic signed [11:0] word_s;
  logic               word_pop;

  lugworm_data_buffer u_data_buffer (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .rot_valid(rot_valid),
    .rot_i(rot_i),
    .rot_q(rot_q),
    .rot_pos(rot_pos),
    .rot_type(rot_type),
    .resid_valid(resid_valid),
    .resid_c(resid_c),
    .resid_s(resid_s),
    .slot_free(slot_free),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_c(word_c),
    .word_s(word_s),
    .word_pop(word_pop)
  );

  // Interpolator
  logic               advance;
  logic               beat_valid;
  logic               beat_ant;
  logic signed [15:0] beat_y_i;
  logic signed [15:0] beat_y_q;
  logic signed [15:0] beat_h_i;
  logic signed [15:0] beat_h_q;
  logic signed [15:0] beat_c_i;
  logic signed [15:0] beat_c_q;
  logic [5:0]         beat_d;
  logic signed [5:0]  beat_tone;
  logic               beat_last;
  logic               beat_update;
  logic [2:0]         cfg_mod;
  logic [2:0]         cfg_mu_shift;
  logic [4:0]         cfg_csi_shift;
  logic               c_write;
  logic [6:0]         c_addr;
  logic [31:0]        c_data;

  lugworm_interpolator u_interpolator (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .close_valid(close_valid),
    .close_kind(close_kind),
    .close_count(close_count),
    .close_half(close_half),
    .close_last(close_last),
    .close_settings(close_settings),
    .mark_last(mark_last),
    .drain_busy(drain_busy),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_c(word_c),
    .word_s(word_s),
    .word_pop(word_pop),
    .handoff_valid(handoff_valid),
    .handoff_pop(handoff_pop),
    .handoff_hprev_i(handoff_hprev_i),
    .handoff_hprev_q(handoff_hprev_q),
    .handoff_hnext_i(handoff_hnext_i),
    .handoff_hnext_q(handoff_hnext_q),
    .handoff_d(handoff_d),
    .handoff_ant(handoff_ant),
    .e_busy(e_busy),
    .e_p0_en(e_p0_en),
    .e_p0_we(e_p0_we),
    .e_p0_addr(e_p0_addr),
    .e_p0_wdata(e_p0_wdata),
    .e_p1_en(e_p1_en),
    .e_p1_addr(e_p1_addr),
    .e_p1_rdata(e_p1_rdata),
    .c_write(c_write),
    .c_addr(c_addr),
    .c_data(c_data),
    .advance(advance),
    .beat_valid(beat_valid),
    .beat_ant(beat_ant),
    .beat_y_i(beat_y_i),
    .beat_y_q(beat_y_q),
    .beat_h_i(beat_h_i),
    .beat_h_q(beat_h_q),
    .beat_c_i(beat_c_i),
    .beat_c_q(beat_c_q),
    .beat_d(beat_d),
    .beat_tone(beat_tone),
    .beat_last(beat_last),
    .beat_update(beat_update),
    .cfg_mod(cfg_mod),
    .cfg_mu_shift(cfg_mu_shift),
    .cfg_csi_shift(cfg_csi_shift),
    .out_valid(out_valid),
    .out_ready(out_ready)
  );

  // Combiner and refiner
  lugworm_combiner u_combiner (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_ant(beat_ant),
    .beat_y_i(beat_y_i),
    .beat_y_q(beat_y_q),
    .beat_h_i(beat_h_i),
    .beat_h_q(beat_h_q),
    .beat_c_i(beat_c_i),
    .beat_c_q(beat_c_q),
    .beat_d(beat_d),
    .beat_tone(beat_tone),
    .beat_last(beat_last),
    .beat_update(beat_update),
    .cfg_mod(cfg_mod),
    .cfg_mu_shift(cfg_mu_shift),
    .cfg_csi_shift(cfg_csi_shift),
    .advance(advance),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_i(out_i),
    .out_q(out_q),
    .out_csi(out_csi),
    .out_tone(out_tone),
    .out_last(out_last),
    .c_write(c_write),
    .c_addr(c_addr),
    .c_data(c_data)
  );

endmodule
