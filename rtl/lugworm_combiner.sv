// Maximal-ratio combiner: equalizes each data tone from its two antenna beats.
// Each beat's conj(H) Y and |H|^2 take two stages, and the antenna-0 result waits for
// its partner. The sum N, P is normalized by P through a table seed and one
// Newton-Raphson step, scaled, and saturated into the two-entry output skid buffer.
// Every stage moves only while advance is high, ten advancing edges from the
// antenna-1 beat's registers to the skid buffer.

module lugworm_combiner (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  input  logic               beat_valid,
  input  logic               beat_ant,
  input  logic signed [15:0] beat_y_i,
  input  logic signed [15:0] beat_y_q,
  input  logic signed [15:0] beat_h_i,
  input  logic signed [15:0] beat_h_q,
  input  logic signed [15:0] beat_c_i,
  input  logic signed [15:0] beat_c_q,
  input  logic [5:0]         beat_d,
  input  logic signed [5:0]  beat_tone,
  input  logic               beat_last,
  input  logic               beat_update,

  input  logic [2:0]         cfg_mod,
  input  logic [2:0]         cfg_mu_shift,
  input  logic [4:0]         cfg_csi_shift,

  output logic               advance,
  output logic               out_valid,
  input  logic               out_ready,
  output logic [11:0]        out_i,
  output logic [11:0]        out_q,
  output logic [11:0]        out_csi,
  output logic [5:0]         out_tone,
  output logic               out_last,

  output logic               c_write,
  output logic [6:0]         c_addr,
  output logic [31:0]        c_data
);

  // Offset of the first Newton-Raphson step, per seed index k:
  // 2^30 + 2^15 - 1 - (2^15 + 512 k) T(k), so that (offset - f T(k)) >> 15 is
  // 65536 - (g T(k) >> 15) - 2^15 for g = 2^15 + 512 k + f.
  typedef logic [63:0][22:0] step_offset_t;

  function automatic step_offset_t make_step_offset();
    step_offset_t values;
    for (int k = 0; k < 64; k++) begin
      longint base;
      base = 64'd32768 + 64'd512 * longint'(k);
      values[k] = 23'(64'd1073741824 + 64'd32767 - base * longint'(lugworm_pkg::ReciprocalSeed[k]));
    end
    return values;
  endfunction

  localparam step_offset_t StepOffset = make_step_offset();

  // Stage valid flags

  logic take;
  logic push;
  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;
  logic valid5;
  logic valid6;
  logic valid7;
  logic valid8;
  logic valid9;
  logic ant1;
  logic ant2;

  assign take = beat_valid && advance;
  assign push = advance && valid9;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      valid7 <= 1'b0;
      valid8 <= 1'b0;
      valid9 <= 1'b0;
      ant1 <= 1'b0;
      ant2 <= 1'b0;
    end else if (advance) begin
      valid1 <= beat_valid;
      valid2 <= valid1;
      valid3 <= valid2 && ant2;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
      valid7 <= valid6;
      valid8 <= valid7;
      valid9 <= valid8;
      ant1 <= beat_ant;
      ant2 <= ant1;
    end
  end

  // Datapath clocks. The pipeline runs while it moves and holds anything; the
  // antenna-0 hold register loads once per tone.
  logic pipe_busy;
  logic pipe_clock;
  logic hold_clock;

  assign pipe_busy = beat_valid || valid1 || valid2 || valid3 || valid4 || valid5 || valid6 || valid7 || valid8;

  lugworm_clock_gate u_pipe_gate (
    .clk_in      (clk),
    .enable      (advance && pipe_busy),
    .test_enable (scan_en),
    .clk_out     (pipe_clock)
  );

  lugworm_clock_gate u_hold_gate (
    .clk_in      (clk),
    .enable      (advance && valid2 && !ant2),
    .test_enable (scan_en),
    .clk_out     (hold_clock)
  );

  // Stage 1: products split on the second operand's bytes

  logic signed [8:0]  y_i_low;
  logic signed [8:0]  y_q_low;
  logic signed [8:0]  h_i_low;
  logic signed [8:0]  h_q_low;
  logic signed [7:0]  y_i_high;
  logic signed [7:0]  y_q_high;
  logic signed [7:0]  h_i_high;
  logic signed [7:0]  h_q_high;

  assign y_i_low = signed'({1'b0, beat_y_i[7:0]});
  assign y_q_low = signed'({1'b0, beat_y_q[7:0]});
  assign h_i_low = signed'({1'b0, beat_h_i[7:0]});
  assign h_q_low = signed'({1'b0, beat_h_q[7:0]});
  assign y_i_high = beat_y_i[15:8];
  assign y_q_high = beat_y_q[15:8];
  assign h_i_high = beat_h_i[15:8];
  assign h_q_high = beat_h_q[15:8];

  logic signed [23:0] ii_high1;
  logic signed [24:0] ii_low1;
  logic signed [23:0] qq_high1;
  logic signed [24:0] qq_low1;
  logic signed [23:0] iq_high1;
  logic signed [24:0] iq_low1;
  logic signed [23:0] qi_high1;
  logic signed [24:0] qi_low1;
  logic signed [23:0] hii_high1;
  logic signed [24:0] hii_low1;
  logic signed [23:0] hqq_high1;
  logic signed [24:0] hqq_low1;
  logic signed [5:0]  tone1;
  logic               last1;

  always_ff @(posedge pipe_clock) begin
    ii_high1 <= beat_h_i * y_i_high;
    ii_low1 <= beat_h_i * y_i_low;
    qq_high1 <= beat_h_q * y_q_high;
    qq_low1 <= beat_h_q * y_q_low;
    iq_high1 <= beat_h_i * y_q_high;
    iq_low1 <= beat_h_i * y_q_low;
    qi_high1 <= beat_h_q * y_i_high;
    qi_low1 <= beat_h_q * y_i_low;
    hii_high1 <= beat_h_i * h_i_high;
    hii_low1 <= beat_h_i * h_i_low;
    hqq_high1 <= beat_h_q * h_q_high;
    hqq_low1 <= beat_h_q * h_q_low;
    tone1 <= beat_tone;
    last1 <= beat_last;
  end

  // Stage 2: conj(H) Y and |H|^2 of one antenna

  logic signed [32:0] numerator_i2;
  logic signed [32:0] numerator_q2;
  logic [31:0]        power2;
  logic signed [5:0]  tone2;
  logic               last2;

  always_ff @(posedge pipe_clock) begin
    numerator_i2 <= 33'(ii_high1) * 33'sd256 + 33'(ii_low1) + 33'(qq_high1) * 33'sd256 + 33'(qq_low1);
    numerator_q2 <= 33'(iq_high1) * 33'sd256 + 33'(iq_low1) - 33'(qi_high1) * 33'sd256 - 33'(qi_low1);
    power2 <= 32'(33'(hii_high1) * 33'sd256 + 33'(hii_low1) + 33'(hqq_high1) * 33'sd256 + 33'(hqq_low1));
    tone2 <= tone1;
    last2 <= last1;
  end

  // Antenna 0 waits for its partner
  logic signed [32:0] numerator_i0;
  logic signed [32:0] numerator_q0;
  logic [31:0]        power0;

  always_ff @(posedge hold_clock) begin
    numerator_i0 <= numerator_i2;
    numerator_q0 <= numerator_q2;
    power0 <= power2;
  end

  // Stage 3: antenna sum and the exponent of P

  logic signed [33:0] numerator_i_sum;
  logic signed [33:0] numerator_q_sum;
  logic [32:0]        power_total;
  logic [5:0]         exponent_sum;

  assign numerator_i_sum = 34'(numerator_i0) + 34'(numerator_i2);
  assign numerator_q_sum = 34'(numerator_q0) + 34'(numerator_q2);
  assign power_total = 33'(power0) + 33'(power2);

  // Leading one of P; zero gives 0, where N is zero too
  always_comb begin
    exponent_sum = 6'd0;
    for (int b = 1; b < 33; b++) begin
      if (power_total[b]) exponent_sum = 6'(b);
    end
  end

  logic signed [33:0] numerator_i3;
  logic signed [33:0] numerator_q3;
  logic [32:0]        power3;
  logic [5:0]         exponent3;
  logic signed [5:0]  tone3;
  logic               last3;

  always_ff @(posedge pipe_clock) begin
    numerator_i3 <= numerator_i_sum;
    numerator_q3 <= numerator_q_sum;
    power3 <= power_total;
    exponent3 <= exponent_sum;
    tone3 <= tone2;
    last3 <= last2;
  end

  // Stage 4: normalize P and N alike, look up the seed, and form the weight.
  // Shifting left by 15 and then right by e gives the right shift by e - 15 or
  // the left shift by 15 - e in one shifter.
  logic [14:0]        normalized;
  logic [5:0]         seed_index;
  logic signed [48:0] numerator_i_shifted;
  logic signed [48:0] numerator_q_shifted;
  logic signed [19:0] numerator_i_scaled;
  logic signed [19:0] numerator_q_scaled;
  logic [32:0]        power_weight;
  logic [11:0]        weight_sum;

  assign normalized = 15'({power3, 15'd0} >> exponent3);
  assign seed_index = normalized[14:9];
  assign numerator_i_shifted = signed'({numerator_i3, 15'd0}) >>> exponent3;
  assign numerator_q_shifted = signed'({numerator_q3, 15'd0}) >>> exponent3;

  function automatic logic signed [19:0] saturate_20(input logic signed [48:0] value);
    if (value > 49'sd524287) return 20'sd524287;
    if (value < -49'sd524288) return -20'sd524288;
    return value[19:0];
  endfunction

  assign numerator_i_scaled = saturate_20(numerator_i_shifted);
  assign numerator_q_scaled = saturate_20(numerator_q_shifted);
  assign power_weight = power3 >> cfg_csi_shift;
  assign weight_sum = (power_weight > 33'd4095) ? 12'd4095 : power_weight[11:0];

  logic [14:0]        seed4;
  logic [22:0]        offset4;
  logic [8:0]         fraction4;
  logic signed [19:0] numerator_i4;
  logic signed [19:0] numerator_q4;
  logic [11:0]        weight4;
  logic signed [5:0]  tone4;
  logic               last4;

  always_ff @(posedge pipe_clock) begin
    seed4 <= lugworm_pkg::ReciprocalSeed[seed_index][14:0];
    offset4 <= StepOffset[seed_index];
    fraction4 <= normalized[8:0];
    numerator_i4 <= numerator_i_scaled;
    numerator_q4 <= numerator_q_scaled;
    weight4 <= weight_sum;
    tone4 <= tone3;
    last4 <= last3;
  end

  // Stage 5: first Newton-Raphson step, as the deviation of 65536 - t from 2^15
  logic signed [24:0] step_difference;

  assign step_difference = signed'({1'b0, offset4}) - signed'({1'b0, fraction4}) * signed'({1'b0, seed4});

  logic [14:0]        seed5;
  logic signed [8:0]  deviation5;
  logic signed [19:0] numerator_i5;
  logic signed [19:0] numerator_q5;
  logic [11:0]        weight5;
  logic signed [5:0]  tone5;
  logic               last5;

  always_ff @(posedge pipe_clock) begin
    seed5 <= seed4;
    deviation5 <= 9'(step_difference >>> 15);
    numerator_i5 <= numerator_i4;
    numerator_q5 <= numerator_q4;
    weight5 <= weight4;
    tone5 <= tone4;
    last5 <= last4;
  end

  // Stage 6: second step, r1 = r0 + ((r0 * deviation) >> 15)
  logic signed [24:0] correction_product;

  assign correction_product = signed'({1'b0, seed5}) * deviation5;

  logic [14:0]        seed6;
  logic signed [8:0]  correction6;
  logic signed [19:0] numerator_i6;
  logic signed [19:0] numerator_q6;
  logic [11:0]        weight6;
  logic signed [5:0]  tone6;
  logic               last6;

  always_ff @(posedge pipe_clock) begin
    seed6 <= seed5;
    correction6 <= 9'(correction_product >>> 15);
    numerator_i6 <= numerator_i5;
    numerator_q6 <= numerator_q5;
    weight6 <= weight5;
    tone6 <= tone5;
    last6 <= last5;
  end

  // Stage 7: the refined reciprocal, below 2^15 for every g
  logic [14:0]        reciprocal7;
  logic signed [19:0] numerator_i7;
  logic signed [19:0] numerator_q7;
  logic [11:0]        weight7;
  logic signed [5:0]  tone7;
  logic               last7;

  always_ff @(posedge pipe_clock) begin
    reciprocal7 <= 15'(signed'({1'b0, seed6}) + 16'(correction6));
    numerator_i7 <= numerator_i6;
    numerator_q7 <= numerator_q6;
    weight7 <= weight6;
    tone7 <= tone6;
    last7 <= last6;
  end

  // Stage 8: scaling products, split on the reciprocal's bytes
  logic signed [8:0]  reciprocal_low;
  logic signed [7:0]  reciprocal_high;

  assign reciprocal_low = signed'({1'b0, reciprocal7[7:0]});
  assign reciprocal_high = signed'({1'b0, reciprocal7[14:8]});

  logic signed [27:0] scaled_i_high8;
  logic signed [28:0] scaled_i_low8;
  logic signed [27:0] scaled_q_high8;
  logic signed [28:0] scaled_q_low8;
  logic [11:0]        weight8;
  logic signed [5:0]  tone8;
  logic               last8;

  always_ff @(posedge pipe_clock) begin
    scaled_i_high8 <= numerator_i7 * reciprocal_high;
    scaled_i_low8 <= numerator_i7 * reciprocal_low;
    scaled_q_high8 <= numerator_q7 * reciprocal_high;
    scaled_q_low8 <= numerator_q7 * reciprocal_low;
    weight8 <= weight7;
    tone8 <= tone7;
    last8 <= last7;
  end

  // Stage 9: sum with the rounding half, round_20
  logic signed [15:0] rounded_i9;
  logic signed [15:0] rounded_q9;
  logic [11:0]        weight9;
  logic signed [5:0]  tone9;
  logic               last9;

  always_ff @(posedge pipe_clock) begin
    rounded_i9 <= 16'((36'(scaled_i_high8) * 36'sd256 + 36'(scaled_i_low8) + 36'sd524288) >>> 20);
    rounded_q9 <= 16'((36'(scaled_q_high8) * 36'sd256 + 36'(scaled_q_low8) + 36'sd524288) >>> 20);
    weight9 <= weight8;
    tone9 <= tone8;
    last9 <= last8;
  end

  // Stage 10: saturation into the skid buffer

  function automatic logic [11:0] saturate_12(input logic signed [15:0] value);
    if (value > 16'sd2047) return 12'h7FF;
    if (value < -16'sd2048) return 12'h800;
    return value[11:0];
  endfunction

  logic [42:0] entry_in;
  logic [42:0] entry_head;
  logic [42:0] entry_spare;
  logic [11:0] equalized_i;
  logic [11:0] equalized_q;
  logic [1:0]  occupancy;
  logic [1:0]  occupancy_next;
  logic        pop;

  assign equalized_i = saturate_12(rounded_i9);
  assign equalized_q = saturate_12(rounded_q9);
  assign entry_in = {last9, tone9, weight9, equalized_q, equalized_i};
  assign pop = out_valid && out_ready;

  // Output skid buffer. The head drives the outputs; the spare takes a tone
  // that arrives while the head is stalled.
  always_comb begin
    occupancy_next = occupancy;
    if (push && !pop) occupancy_next = occupancy + 2'd1;
    if (pop && !push) occupancy_next = occupancy - 2'd1;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      occupancy <= 2'd0;
      out_valid <= 1'b0;
      advance <= 1'b1;
    end else begin
      occupancy <= occupancy_next;
      out_valid <= occupancy_next != 2'd0;
      advance <= occupancy_next != 2'd2;
    end
  end

  // The head is reset so that the output ports are defined from reset on
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry_head <= '0;
    end else if (occupancy == 2'd2 && pop) begin
      entry_head <= entry_spare;
    end else if (push && (occupancy == 2'd0 || pop)) begin
      entry_head <= entry_in;
    end
  end

  always_ff @(posedge clk) begin
    if (push && occupancy == 2'd1 && !pop) begin
      entry_spare <= entry_in;
    end
  end

  assign out_i = entry_head[11:0];
  assign out_q = entry_head[23:12];
  assign out_csi = entry_head[35:24];
  assign out_tone = entry_head[41:36];
  assign out_last = entry_head[42];

  // Slicer and correction update, fed as each tone enters the skid buffer
  lugworm_refiner u_refiner (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .beat_take    (take),
    .beat_ant     (beat_ant),
    .beat_update  (beat_update),
    .beat_d       (beat_d),
    .beat_y_i     (beat_y_i),
    .beat_y_q     (beat_y_q),
    .beat_h_i     (beat_h_i),
    .beat_h_q     (beat_h_q),
    .beat_c_i     (beat_c_i),
    .beat_c_q     (beat_c_q),
    .tone_valid   (push),
    .tone_i       (equalized_i),
    .tone_q       (equalized_q),
    .cfg_mod      (cfg_mod),
    .cfg_mu_shift (cfg_mu_shift),
    .c_write      (c_write),
    .c_addr       (c_addr),
    .c_data       (c_data)
  );

endmodule
