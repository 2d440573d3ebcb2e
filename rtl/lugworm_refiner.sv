// Slicer and least-mean-squares update of the running correction c.
// Every beat taken by the combiner is kept in a 16-entry ring until its tone has been
// equalized. The slicer decides the tone, and then the two antennas pass one after the
// other through a shared five-stage update, which writes c' when the beat asks for it.
// Tones reach the refiner at most every other cycle, so the passes never collide.

module lugworm_refiner (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  input  logic               beat_take,
  input  logic               beat_ant,
  input  logic               beat_update,
  input  logic [5:0]         beat_d,
  input  logic signed [15:0] beat_y_i,
  input  logic signed [15:0] beat_y_q,
  input  logic signed [15:0] beat_h_i,
  input  logic signed [15:0] beat_h_q,
  input  logic signed [15:0] beat_c_i,
  input  logic signed [15:0] beat_c_q,

  input  logic               tone_valid,
  input  logic signed [11:0] tone_i,
  input  logic signed [11:0] tone_q,

  input  logic [2:0]         cfg_mod,
  input  logic [2:0]         cfg_mu_shift,

  output logic               c_write,
  output logic [6:0]         c_addr,
  output logic [31:0]        c_data
);

  // Beat ring. When a beat is read, at most twelve later beats have been taken,
  // so sixteen entries are never overwritten before their pass.
  localparam int RingDepth = 16;

  typedef struct packed {
    logic               ant;
    logic               update;
    logic [5:0]         d;
    logic signed [15:0] c_i;
    logic signed [15:0] c_q;
    logic signed [15:0] h_i;
    logic signed [15:0] h_q;
    logic signed [15:0] y_i;
    logic signed [15:0] y_q;
  } beat_t;

  beat_t      beat_word;
  beat_t      ring [RingDepth];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic       read;

  assign beat_word = '{
    ant: beat_ant,
    update: beat_update,
    d: beat_d,
    c_i: beat_c_i,
    c_q: beat_c_q,
    h_i: beat_h_i,
    h_q: beat_h_q,
    y_i: beat_y_i,
    y_q: beat_y_q
  };

  for (genvar entry = 0; entry < RingDepth; entry++) begin : g_ring
    logic  entry_clock;
    beat_t word;

    lugworm_clock_gate u_entry_gate (
      .clk_in      (clk),
      .enable      (beat_take && write_pointer == 4'(entry)),
      .test_enable (scan_en),
      .clk_out     (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= beat_word;
    end

    assign ring[entry] = word;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (beat_take) write_pointer <= write_pointer + 4'd1;
      if (read) read_pointer <= read_pointer + 4'd1;
    end
  end

  // Stage valid flags: tone, slicer, decision, pass read, four update stages

  logic valid_tone;
  logic valid_slice;
  logic valid_decision;
  logic valid_pass;
  logic valid_model;
  logic valid_error;
  logic valid_step;
  logic valid_sum;

  // Antenna 0 is read with the slicer stage and antenna 1 with the decision
  assign read = valid_slice || valid_decision;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_tone <= 1'b0;
      valid_slice <= 1'b0;
      valid_decision <= 1'b0;
      valid_pass <= 1'b0;
      valid_model <= 1'b0;
      valid_error <= 1'b0;
      valid_step <= 1'b0;
      valid_sum <= 1'b0;
    end else begin
      valid_tone <= tone_valid;
      valid_slice <= valid_tone;
      valid_decision <= valid_slice;
      valid_pass <= read;
      valid_model <= valid_pass;
      valid_error <= valid_model;
      valid_step <= valid_error;
      valid_sum <= valid_step;
    end
  end

  // Datapath clock, running only while a tone is in the refiner
  logic busy;
  logic pipe_clock;

  assign busy = tone_valid || valid_tone || valid_slice || valid_decision || valid_pass || valid_model || valid_error || valid_step || valid_sum;

  lugworm_clock_gate u_pipe_gate (
    .clk_in      (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .clk_out     (pipe_clock)
  );

  // Tone register, with the settings it was equalized under
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic [2:0]         modulation_tone;
  logic [2:0]         shift_tone;
  logic [2:0]         modulation_slice;

  always_ff @(posedge pipe_clock) begin
    x_i <= tone_i;
    x_q <= tone_q;
    modulation_tone <= cfg_mod;
    shift_tone <= cfg_mu_shift;
  end

  // Slicer constants: Kmod for the tone's multiply, Gmod and the largest level
  // for the decision a cycle later
  logic [13:0] scale;
  logic [10:0] spacing;
  logic [3:0]  level_limit;

  always_comb begin
    case (modulation_tone)
      3'd0: scale = 14'd1024;
      3'd1: scale = 14'd1448;
      3'd2: scale = 14'd3238;
      3'd3: scale = 14'd6636;
      default: scale = 14'd13351;
    endcase
  end

  always_comb begin
    case (modulation_slice)
      3'd0: begin
        spacing = 11'd1024;
        level_limit = 4'd1;
      end
      3'd1: begin
        spacing = 11'd724;
        level_limit = 4'd1;
      end
      3'd2: begin
        spacing = 11'd324;
        level_limit = 4'd3;
      end
      3'd3: begin
        spacing = 11'd158;
        level_limit = 4'd7;
      end
      default: begin
        spacing = 11'd79;
        level_limit = 4'd15;
      end
    endcase
  end

  // Slicer: grid index (X Kmod) >> 21
  logic signed [26:0] grid_i;
  logic signed [26:0] grid_q;
  logic signed [4:0]  index_i;
  logic signed [4:0]  index_q;
  logic [2:0]         shift_slice;

  assign grid_i = x_i * signed'({1'b0, scale});
  assign grid_q = x_q * signed'({1'b0, scale});

  always_ff @(posedge pipe_clock) begin
    index_i <= 5'(grid_i >>> 21);
    index_q <= 5'(grid_q >>> 21);
    modulation_slice <= modulation_tone;
    shift_slice <= shift_tone;
  end


  // Decision: odd level clamped to the constellation, times Gmod
  function automatic logic signed [5:0] clamp_level(input logic signed [4:0] index, input logic [3:0] limit);
    logic signed [5:0] level;
    logic signed [5:0] high;
    level = 6'(index) * 6'sd2 + 6'sd1;
    high = signed'({2'b00, limit});
    if (level > high) return high;
    if (level < -high) return -high;
    return level;
  endfunction

  logic signed [5:0]  level_i;
  logic signed [5:0]  level_q;
  logic signed [11:0] decision_i;
  logic signed [11:0] decision_q;

  assign level_i = clamp_level(index_i, level_limit);
  logic [2:0]         shift_decision;

  assign level_q = (modulation_slice == 3'd0) ? 6'sd0 : clamp_level(index_q, level_limit);

  always_ff @(posedge pipe_clock) begin
    if (valid_slice) begin
      decision_i <= 12'(level_i * signed'({1'b0, spacing}));
      decision_q <= 12'(level_q * signed'({1'b0, spacing}));
      shift_decision <= shift_slice;
    end
  end

  // Pass read from the ring
  beat_t pass;

  always_ff @(posedge pipe_clock) begin
    pass <= ring[read_pointer];
  end

  // Update stage 1: products H Xhat
  logic signed [26:0] model_ii;
  logic signed [26:0] model_qq;
  logic signed [26:0] model_iq;
  logic signed [26:0] model_qi;
  logic signed [15:0] y_i_model;
  logic signed [15:0] y_q_model;
  logic signed [11:0] decision_i_model;
  logic signed [11:0] decision_q_model;
  logic signed [15:0] c_i_model;
  logic signed [15:0] c_q_model;
  logic [6:0]         address_model;
  logic               update_model;
  logic [2:0]         shift_model;

  always_ff @(posedge pipe_clock) begin
    model_ii <= pass.h_i * decision_i;
    model_qq <= pass.h_q * decision_q;
    model_iq <= pass.h_i * decision_q;
    model_qi <= pass.h_q * decision_i;
    y_i_model <= pass.y_i;
    y_q_model <= pass.y_q;
    decision_i_model <= decision_i;
    decision_q_model <= decision_q;
    c_i_model <= pass.c_i;
    c_q_model <= pass.c_q;
    address_model <= {pass.d, pass.ant};
    update_model <= pass.update;
    shift_model <= shift_decision;
  end

  // Update stage 2: E = Y - round_10(H Xhat)
  logic signed [27:0] model_i_sum;
  logic signed [27:0] model_q_sum;
  logic signed [17:0] model_i;
  logic signed [17:0] model_q;

  assign model_i_sum = 28'(model_ii) - 28'(model_qq) + 28'sd512;
  assign model_q_sum = 28'(model_iq) + 28'(model_qi) + 28'sd512;
  assign model_i = 18'(model_i_sum >>> 10);
  assign model_q = 18'(model_q_sum >>> 10);

  logic signed [17:0] error_i;
  logic signed [17:0] error_q;
  logic signed [11:0] decision_i_error;
  logic signed [11:0] decision_q_error;
  logic signed [15:0] c_i_error;
  logic signed [15:0] c_q_error;
  logic [6:0]         address_error;
  logic               update_error;
  logic [2:0]         shift_error;

  always_ff @(posedge pipe_clock) begin
    error_i <= 18'(y_i_model) - model_i;
    error_q <= 18'(y_q_model) - model_q;
    decision_i_error <= decision_i_model;
    decision_q_error <= decision_q_model;
    c_i_error <= c_i_model;
    c_q_error <= c_q_model;
    address_error <= address_model;
    update_error <= update_model;
    shift_error <= shift_model;
  end

  // Update stage 3: products E conj(Xhat)
  logic signed [27:0] step_ii;
  logic signed [27:0] step_qq;
  logic signed [27:0] step_qi;
  logic signed [27:0] step_iq;
  logic signed [15:0] c_i_step;
  logic signed [15:0] c_q_step;
  logic [6:0]         address_step;
  logic               update_step;
  logic [2:0]         shift_step;

  always_ff @(posedge pipe_clock) begin
    step_ii <= error_i * decision_i_error;
    step_qq <= error_q * decision_q_error;
    step_qi <= error_q * decision_i_error;
    step_iq <= error_i * decision_q_error;
    c_i_step <= c_i_error;
    c_q_step <= c_q_error;
    address_step <= address_error;
    update_step <= update_error;
    shift_step <= shift_error;
  end

  // Update stage 4: round by 10 + MU_SHIFT bits
  logic [4:0]         step_shift;
  logic signed [28:0] step_half;
  logic signed [28:0] step_i_sum;
  logic signed [28:0] step_q_sum;

  assign step_shift = 5'd10 + 5'(shift_step);
  assign step_half = 29'sd1 <<< (step_shift - 5'd1);
  assign step_i_sum = 29'(step_ii) + 29'(step_qq) + step_half;
  assign step_q_sum = 29'(step_qi) - 29'(step_iq) + step_half;

  logic signed [18:0] step_i;
  logic signed [18:0] step_q;
  logic signed [15:0] c_i_sum;
  logic signed [15:0] c_q_sum;
  logic [6:0]         address_sum;
  logic               update_sum;

  always_ff @(posedge pipe_clock) begin
    step_i <= 19'(step_i_sum >>> step_shift);
    step_q <= 19'(step_q_sum >>> step_shift);
    c_i_sum <= c_i_step;
    c_q_sum <= c_q_step;
    address_sum <= address_step;
    update_sum <= update_step;
  end

  // Update stage 5: c' = sat_16(c + step), written to C
  function automatic logic [15:0] saturate_16(input logic signed [19:0] value);
    if (value > 20'sd32767) return 16'h7FFF;
    if (value < -20'sd32768) return 16'h8000;
    return value[15:0];
  endfunction

  logic [15:0] corrected_i;
  logic [15:0] corrected_q;

  assign corrected_i = saturate_16(20'(c_i_sum) + 20'(step_i));
  assign corrected_q = saturate_16(20'(c_q_sum) + 20'(step_q));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      c_write <= 1'b0;
    end else begin
      c_write <= valid_sum && update_sum;
    end
  end

  always_ff @(posedge pipe_clock) begin
    if (valid_sum) begin
      c_addr <= address_sum;
      c_data <= {corrected_i, corrected_q};
    end
  end

endmodule
