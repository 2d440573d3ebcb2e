// Phase tracker
//
// Every accepted tone is de-rotated on entry by the phasor that was predicted for its symbol two symbols earlier,
// with the training sign folded in for training symbols and midambles. The pilots of each data symbol are
// correlated with the pilot estimates of the last midamble, and one shared CORDIC then gives the residual angle,
// the residual phasor handed out with the symbol, and after the second-order loop update the entry phasor of the
// symbol after next. Predictions wait in a two-entry queue and are taken at the last tone of each symbol.

module lugworm_phase_tracker (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  input  logic               tone_valid,
  input  logic signed [11:0] tone_i,
  input  logic signed [11:0] tone_q,
  input  logic [6:0]         tone_pos,
  input  logic [1:0]         tone_type,
  input  logic               tone_packet_start,

  output logic               rot_valid,
  output logic signed [15:0] rot_i,
  output logic signed [15:0] rot_q,
  output logic [6:0]         rot_pos,
  output logic [1:0]         rot_type,
  output logic [31:0]        entry_prediction,

  output logic               resid_valid,
  output logic signed [11:0] resid_c,
  output logic signed [11:0] resid_s,

  input  logic               pilot_valid,
  input  logic [2:0]         pilot_index,
  input  logic signed [15:0] pilot_i,
  input  logic signed [15:0] pilot_q,

  input  logic               osc_valid,
  input  logic signed [15:0] osc_word
);

  import lugworm_pkg::*;

  localparam int CorrelationWidth = 37;
  localparam int SumWidth = 26;

  // Entry phasor of the symbol being accepted
  logic signed [11:0] current_c;
  logic signed [11:0] current_s;
  logic [31:0]        current_prediction;

  assign entry_prediction = current_prediction;

  // De-rotation, first stage: split products
  // The phasor is split at bit 6, so that this stage holds eight 12x6 multiplies and the next one adds their
  // shifted results, with the training sign applied there as a complement.
  logic training_tone;
  logic signed [11:0] phasor_c;
  logic signed [11:0] phasor_s;
  logic signed [5:0]  c_high;
  logic signed [5:0]  s_high;
  logic signed [6:0]  c_low;
  logic signed [6:0]  s_low;

  assign training_tone = (tone_type == TypeTraining);
  assign phasor_c = training_tone ? 12'sd1024 : current_c;
  assign phasor_s = training_tone ? 12'sd0 : current_s;
  assign c_high = phasor_c[11:6];
  assign s_high = phasor_s[11:6];
  assign c_low = {1'b0, phasor_c[5:0]};
  assign s_low = {1'b0, phasor_s[5:0]};

  logic               stage_valid;
  logic [6:0]         stage_pos;
  logic [1:0]         stage_type;
  logic               stage_negate;
  logic signed [17:0] ic_high;
  logic signed [17:0] ic_low;
  logic signed [17:0] qs_high;
  logic signed [17:0] qs_low;
  logic signed [17:0] qc_high;
  logic signed [17:0] qc_low;
  logic signed [17:0] is_high;
  logic signed [17:0] is_low;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= tone_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tone_valid) begin
      stage_pos <= tone_pos;
      stage_type <= tone_type;
      stage_negate <= (tone_type != TypeData) && TrainingNegative[tone_pos[6:1]];
      ic_high <= tone_i * c_high;
      ic_low <= tone_i * c_low;
      qs_high <= tone_q * s_high;
      qs_low <= tone_q * s_low;
      qc_high <= tone_q * c_high;
      qc_low <= tone_q * c_low;
      is_high <= tone_i * s_high;
      is_low <= tone_i * s_low;
    end
  end

  // De-rotation, second stage: sums with rounding
  // A negative term enters as its complement, and the ones it lacks are added with the rounding constant.
  function automatic logic signed [SumWidth-1:0] sum_term(input logic signed [17:0] product, input logic high,
                                                          input logic negative);
    logic signed [SumWidth-1:0] value;
    value = high ? (SumWidth'(product) <<< 6) : SumWidth'(product);
    return negative ? ~value : value;
  endfunction

  logic signed [SumWidth-1:0] sum_i;
  logic signed [SumWidth-1:0] sum_q;

  assign sum_i = sum_term(ic_high, 1'b1, stage_negate) + sum_term(ic_low, 1'b0, stage_negate)
               + sum_term(qs_high, 1'b1, stage_negate) + sum_term(qs_low, 1'b0, stage_negate)
               + (stage_negate ? SumWidth'(516) : SumWidth'(512));
  assign sum_q = sum_term(qc_high, 1'b1, stage_negate) + sum_term(qc_low, 1'b0, stage_negate)
               + sum_term(is_high, 1'b1, !stage_negate) + sum_term(is_low, 1'b0, !stage_negate)
               + SumWidth'(514);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rot_valid <= 1'b0;
    end else begin
      rot_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      rot_pos <= stage_pos;
      rot_type <= stage_type;
      rot_i <= 16'(sum_i >>> 10);
      rot_q <= 16'(sum_q >>> 10);
    end
  end

  // Pilot estimates of the last midamble
  logic signed [15:0] pilot_estimate_i [8];
  logic signed [15:0] pilot_estimate_q [8];

  always_ff @(posedge clk) begin
    if (pilot_valid) begin
      pilot_estimate_i[pilot_index] <= pilot_i;
      pilot_estimate_q[pilot_index] <= pilot_q;
    end
  end

  // Pilot polarity
  logic [6:0] polarity;
  logic       polarity_bit;

  assign polarity_bit = polarity[6] ^ polarity[3];

  // Pilot capture
  logic       rot_pilot;
  logic [1:0] rot_pilot_index;

  always_comb begin
    rot_pilot = rot_valid && (rot_type == TypeData);
    rot_pilot_index = 2'd0;
    case (rot_pos[6:1])
      6'd7:    rot_pilot_index = 2'd0;
      6'd21:   rot_pilot_index = 2'd1;
      6'd34:   rot_pilot_index = 2'd2;
      6'd48:   rot_pilot_index = 2'd3;
      default: rot_pilot = 1'b0;
    endcase
  end

  logic signed [15:0] pair_i [2];
  logic signed [15:0] pair_q [2];
  logic [1:0]         pair_index;
  logic               pair_negative;
  logic               sequence_active;
  logic [2:0]         sequence_step;

  always_ff @(posedge clk) begin
    if (rot_pilot) begin
      pair_i[rot_pos[0]] <= rot_i;
      pair_q[rot_pos[0]] <= rot_q;
    end
    if (rot_pilot && rot_pos[0]) begin
      pair_index <= rot_pilot_index;
      pair_negative <= (rot_pilot_index == 2'd3) ^ polarity_bit;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      polarity <= 7'h7f;
      sequence_active <= 1'b0;
      sequence_step <= 3'd0;
    end else begin
      if (tone_valid && tone_packet_start) begin
        polarity <= 7'h7f;
      end else if (rot_pilot && rot_pos[0] && (rot_pilot_index == 2'd3)) begin
        polarity <= {polarity[5:0], polarity_bit};
      end

      if (rot_pilot && rot_pos[0]) begin
        sequence_active <= 1'b1;
        sequence_step <= 3'd0;
      end else if (sequence_active) begin
        sequence_step <= sequence_step + 3'd1;
        if (sequence_step == 3'd7) begin
          sequence_active <= 1'b0;
        end
      end
    end
  end

  // Correlation operands, four real products for each antenna
  // Steps 0 and 1 add Yi Gi and Yq Gq to the real part, steps 2 and 3 add Yq Gi and subtract Yi Gq in the
  // imaginary part.
  logic       step_antenna;
  logic [1:0] step_term;
  logic [2:0] step_estimate;

  assign step_antenna = sequence_step[2];
  assign step_term = sequence_step[1:0];
  assign step_estimate = {pair_index, step_antenna};

  logic               operand_valid;
  logic signed [15:0] operand_y;
  logic signed [15:0] operand_g;
  logic               operand_imaginary;
  logic               operand_negative;
  logic               operand_first;
  logic               operand_last;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= sequence_active;
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_active) begin
      operand_y <= (step_term == 2'd0 || step_term == 2'd3) ? pair_i[step_antenna] : pair_q[step_antenna];
      operand_g <= step_term[0] ? pilot_estimate_q[step_estimate] : pilot_estimate_i[step_estimate];
      operand_imaginary <= step_term[1];
      operand_negative <= pair_negative ^ (step_term == 2'd3);
      operand_first <= (pair_index == 2'd0) && !step_antenna && !step_term[0];
      operand_last <= (pair_index == 2'd3) && (sequence_step == 3'd7);
    end
  end

  // Correlation multiply in two stages
  logic               partial_valid;
  logic signed [24:0] partial_low;
  logic signed [23:0] partial_high;
  logic               partial_imaginary;
  logic               partial_negative;
  logic               partial_first;
  logic               partial_last;

  logic               product_valid;
  logic signed [31:0] product;
  logic               product_imaginary;
  logic               product_negative;
  logic               product_first;
  logic               product_last;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      partial_low <= operand_y * $signed({1'b0, operand_g[7:0]});
      partial_high <= operand_y * $signed(operand_g[15:8]);
      partial_imaginary <= operand_imaginary;
      partial_negative <= operand_negative;
      partial_first <= operand_first;
      partial_last <= operand_last;
    end

    if (partial_valid) begin
      product <= (32'(partial_high) <<< 8) + 32'(partial_low);
      product_imaginary <= partial_imaginary;
      product_negative <= partial_negative;
      product_first <= partial_first;
      product_last <= partial_last;
    end
  end

  // Correlation sums
  logic signed [CorrelationWidth-1:0] correlation_i;
  logic signed [CorrelationWidth-1:0] correlation_q;
  logic signed [CorrelationWidth-1:0] correlation_base;
  logic signed [CorrelationWidth-1:0] correlation_term;
  logic signed [CorrelationWidth-1:0] correlation_sum;

  assign correlation_base = product_first ? '0 : (product_imaginary ? correlation_q : correlation_i);
  assign correlation_term = CorrelationWidth'(product) ^ {CorrelationWidth{product_negative}};
  assign correlation_sum = correlation_base + correlation_term + CorrelationWidth'(product_negative);

  always_ff @(posedge clk) begin
    if (product_valid && !product_imaginary) begin
      correlation_i <= correlation_sum;
    end
    if (product_valid && product_imaginary) begin
      correlation_q <= correlation_sum;
    end
  end

  // Update requests
  logic data_request;
  logic midamble_request;
  logic training_request;
  logic correlation_busy;
  logic [31:0] symbol_prediction;

  assign correlation_busy = sequence_active || operand_valid || partial_valid || product_valid;

  always_ff @(posedge clk) begin
    if (tone_valid && (tone_pos == 7'd97)) begin
      symbol_prediction <= current_prediction;
    end
  end

  // Update engine
  typedef enum logic [2:0] {
    EngineIdle,
    EngineVector,
    EngineResidual,
    EngineLoop,
    EngineEntry,
    EngineTraining
  } engine_t;

  engine_t engine;

  logic        take_data;
  logic        take_midamble;
  logic        take_training;
  logic        cordic_start;
  logic        cordic_vectoring;
  logic [15:0] cordic_phase;
  logic        cordic_done;
  logic [15:0] cordic_angle;
  logic signed [11:0] cordic_c;
  logic signed [11:0] cordic_s;

  logic        loop_start;
  logic        loop_data;
  logic        loop_active;
  logic [2:0]  loop_step;
  logic [31:0] prediction;
  logic [15:0] prediction_phase;

  // Entry phase round_8(P) modulo one turn
  assign prediction_phase = prediction[23:8] + 16'(prediction[7]);

  assign take_data = (engine == EngineIdle) && data_request;
  assign take_midamble = (engine == EngineIdle) && !data_request && midamble_request;
  assign take_training = (engine == EngineIdle) && !data_request && !midamble_request && training_request
                       && !correlation_busy;

  always_comb begin
    cordic_start = 1'b0;
    cordic_vectoring = 1'b0;
    cordic_phase = 16'h0000;
    loop_start = 1'b0;
    case (engine)
      EngineIdle: begin
        if (take_data) begin
          cordic_start = 1'b1;
          cordic_vectoring = 1'b1;
        end
        if (take_training) begin
          cordic_start = 1'b1;
        end
        loop_start = take_midamble;
      end
      EngineVector: begin
        cordic_start = cordic_done;
        cordic_phase = cordic_angle;
        loop_start = cordic_done;
      end
      EngineResidual: begin
        cordic_start = cordic_done;
        cordic_phase = prediction_phase;
      end
      EngineLoop: begin
        cordic_start = !loop_active;
        cordic_phase = prediction_phase;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      engine <= EngineIdle;
      data_request <= 1'b0;
      midamble_request <= 1'b0;
      training_request <= 1'b0;
      loop_data <= 1'b0;
    end else begin
      if (product_valid && product_last) begin
        data_request <= 1'b1;
      end else if (take_data) begin
        data_request <= 1'b0;
      end

      if (tone_valid && (tone_type == TypeMidamble) && (tone_pos == 7'd97)) begin
        midamble_request <= 1'b1;
      end else if (take_midamble) begin
        midamble_request <= 1'b0;
      end

      if (tone_valid && tone_packet_start) begin
        training_request <= 1'b1;
      end else if (take_training) begin
        training_request <= 1'b0;
      end

      case (engine)
        EngineIdle: begin
          if (take_data) begin
            engine <= EngineVector;
            loop_data <= 1'b1;
          end else if (take_midamble) begin
            engine <= EngineLoop;
            loop_data <= 1'b0;
          end else if (take_training) begin
            engine <= EngineTraining;
          end
        end
        EngineVector: begin
          if (cordic_done) begin
            engine <= EngineResidual;
          end
        end
        EngineResidual: begin
          if (cordic_done) begin
            engine <= EngineLoop;
          end
        end
        EngineLoop: begin
          if (!loop_active) begin
            engine <= EngineEntry;
          end
        end
        default: begin
          if (cordic_done) begin
            engine <= EngineIdle;
          end
        end
      endcase
    end
  end

  lugworm_cordic #(
    .VectorWidth (CorrelationWidth)
  ) u_cordic (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .start      (cordic_start),
    .vectoring  (cordic_vectoring),
    .vector_x   (correlation_i),
    .vector_y   (correlation_q),
    .phase      (cordic_phase),
    .done       (cordic_done),
    .angle      (cordic_angle),
    .phasor_c   (cordic_c),
    .phasor_s   (cordic_s)
  );

  // Residual phasor of the data symbol
  assign resid_valid = cordic_done && (engine == EngineResidual);
  assign resid_c = cordic_c;
  assign resid_s = cordic_s;

  // Oscillator word for the next data update
  logic        correction_pending;
  logic [31:0] correction;

  always_ff @(posedge clk) begin
    if (osc_valid) begin
      correction <= 32'(osc_word) <<< 8;
    end
  end

  // Second-order loop, one 32-bit sum per register and step
  logic        loop_clk;
  logic [31:0] phase;
  logic [31:0] increment;
  logic [31:0] measured;
  logic [31:0] carried;
  logic [31:0] error;

  lugworm_clock_gate u_loop_gate (
    .clk_in      (clk),
    .enable      (loop_start || loop_active || take_training),
    .test_enable (scan_en),
    .clk_out     (loop_clk)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      loop_active <= 1'b0;
      loop_step <= 3'd0;
      correction_pending <= 1'b0;
    end else begin
      if (loop_start) begin
        loop_active <= 1'b1;
        loop_step <= 3'd0;
      end else if (loop_active) begin
        loop_step <= loop_step + 3'd1;
        if (loop_step == 3'd4) begin
          loop_active <= 1'b0;
        end
      end

      if (osc_valid) begin
        correction_pending <= 1'b1;
      end else if (take_training || (loop_active && loop_data && (loop_step == 3'd3))) begin
        correction_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge loop_clk) begin
    if (take_training) begin
      phase <= 32'd0;
      increment <= 32'd0;
      prediction <= 32'd0;
    end else if (loop_active) begin
      case (loop_step)
        3'd0: begin
          measured <= symbol_prediction + (32'(signed'(cordic_angle)) <<< 8);
          carried <= phase + increment;
        end
        3'd1: begin
          error <= loop_data ? (measured - carried) : 32'd0;
        end
        3'd2: begin
          phase <= carried + 32'($signed(error) >>> 1);
          increment <= increment + 32'($signed(error) >>> 3);
        end
        3'd3: begin
          if (loop_data && correction_pending) begin
            phase <= phase + correction;
            increment <= increment - correction;
          end
        end
        default: begin
          prediction <= phase + (increment <<< 1);
        end
      endcase
    end
  end

  // Prediction queue
  logic [1:0]         queue_count;
  logic signed [11:0] queue_c [2];
  logic signed [11:0] queue_s [2];
  logic [31:0]        queue_prediction [2];
  logic               queue_take;
  logic               queue_push;
  logic               queue_fill;
  logic [1:0]         queue_after_take;

  assign queue_take = tone_valid && (tone_pos == 7'd111) && (queue_count != 2'd0);
  assign queue_push = cordic_done && (engine == EngineEntry);
  assign queue_fill = cordic_done && (engine == EngineTraining);
  assign queue_after_take = queue_count - 2'(queue_take);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_count <= 2'd0;
    end else if (queue_fill) begin
      queue_count <= 2'd2;
    end else begin
      queue_count <= queue_after_take + 2'(queue_push);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_take) begin
      current_c <= queue_c[0];
      current_s <= queue_s[0];
      current_prediction <= queue_prediction[0];
      queue_c[0] <= queue_c[1];
      queue_s[0] <= queue_s[1];
      queue_prediction[0] <= queue_prediction[1];
    end
    if (queue_fill) begin
      queue_c[0] <= cordic_c;
      queue_s[0] <= cordic_s;
      queue_prediction[0] <= 32'd0;
      queue_c[1] <= cordic_c;
      queue_s[1] <= cordic_s;
      queue_prediction[1] <= 32'd0;
    end else if (queue_push) begin
      queue_c[queue_after_take[0]] <= cordic_c;
      queue_s[queue_after_take[0]] <= cordic_s;
      queue_prediction[queue_after_take[0]] <= prediction;
    end
  end

  // Every symbol finds its prediction ready, and no prediction is made three symbols ahead
  prediction_ready: assert property (@(posedge clk) disable iff (!core_rst_n)
    !(tone_valid && (tone_pos == 7'd111) && (queue_count == 2'd0)));

  prediction_room: assert property (@(posedge clk) disable iff (!core_rst_n)
    !(queue_push && (queue_after_take == 2'd2)));

endmodule
