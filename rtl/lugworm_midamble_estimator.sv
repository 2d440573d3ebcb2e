// Midamble estimator
//
// The de-rotated tones of a training symbol or midamble already are the least-squares estimates. A window of
// five consecutive antenna-tones smooths each estimate with its neighbours of the same antenna as soon as the
// tone two positions later arrives, writes it into the estimate store E, hands the pilot estimates to the tracker
// and, for a midamble, queues each data tone's new estimate together with the previous one read from E. At a
// midamble that closes a full block the products of new and previous estimates are summed, and their angle,
// with the tracker's phase advance, gives the oscillator correction word, limited to the 12-bit signed range.

module lugworm_midamble_estimator (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  input  logic               tone_valid,
  input  logic [6:0]         tone_pos,
  input  logic [1:0]         tone_type,
  input  logic [4:0]         sym_since_estimate,
  input  logic [4:0]         cfg_m,

  input  logic               rot_valid,
  input  logic signed [15:0] rot_i,
  input  logic signed [15:0] rot_q,
  input  logic [6:0]         rot_pos,
  input  logic [1:0]         rot_type,
  input  logic [31:0]        entry_prediction,

  output logic               pilot_valid,
  output logic [2:0]         pilot_index,
  output logic signed [15:0] pilot_i,
  output logic signed [15:0] pilot_q,

  output logic               handoff_valid,
  input  logic               handoff_pop,
  output logic signed [15:0] handoff_hprev_i,
  output logic signed [15:0] handoff_hprev_q,
  output logic signed [15:0] handoff_hnext_i,
  output logic signed [15:0] handoff_hnext_q,
  output logic [5:0]         handoff_d,
  output logic               handoff_ant,
  output logic               handoff_hold,

  output logic               e_busy,
  output logic               e_p0_en,
  output logic               e_p0_we,
  output logic [7:0]         e_p0_addr,
  output logic [31:0]        e_p0_wdata,
  output logic               e_p1_en,
  output logic [7:0]         e_p1_addr,
  input  logic [31:0]        e_p1_rdata,

  output logic               osc_valid,
  output logic signed [15:0] osc_word
);

  import lugworm_pkg::*;

  localparam int SumWidth = 40;
  localparam int QueueDepth = 16;

  // Hand-off queue limit, leaving room for the two tones that in_ready admits after handoff_hold rises
  localparam int HoldLevel = QueueDepth - 2;

  function automatic logic is_pilot(input logic [5:0] position);
    return (position == 6'd7) || (position == 6'd21) || (position == 6'd34) || (position == 6'd48);
  endfunction

  function automatic logic [1:0] pilot_number(input logic [5:0] position);
    return 2'(position >= 6'd21) + 2'(position >= 6'd34) + 2'(position >= 6'd48);
  endfunction

  function automatic logic [5:0] data_index(input logic [5:0] position);
    return position - 6'(position > 6'd7) - 6'(position > 6'd21) - 6'(position > 6'd34) - 6'(position > 6'd48);
  endfunction

  function automatic logic is_outer(input logic [5:0] position);
    return (position == 6'd0) || (position == 6'd27) || (position == 6'd28) || (position == 6'd55);
  endfunction

  // Tone stage
  logic tone_estimate;
  logic tone_midamble;
  logic tone_first;
  logic tone_queued;
  logic write_half;

  assign tone_estimate = tone_valid && ((tone_type == TypeMidamble) || (tone_type == TypeTraining));
  assign tone_midamble = tone_valid && (tone_type == TypeMidamble);
  assign tone_first = (tone_pos == 7'd0);
  assign tone_queued = tone_midamble && !is_pilot(tone_pos[6:1]);

  // Previous estimate read, one word per midamble tone
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_half <= 1'b0;
      e_p1_en <= 1'b0;
    end else begin
      if (tone_valid && tone_first && (tone_type == TypeTraining)) begin
        write_half <= 1'b0;
      end else if (tone_midamble && tone_first) begin
        write_half <= !write_half;
      end
      e_p1_en <= tone_midamble;
    end
  end

  always_ff @(posedge clk) begin
    if (tone_midamble) begin
      e_p1_addr <= {tone_first ? write_half : !write_half, tone_pos};
    end
  end

  logic        read_pending;
  logic        capture_valid;
  logic [31:0] capture_word;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_pending <= e_p1_en;
      capture_valid <= read_pending;
    end
  end

  // Read data capture
  always_ff @(posedge clk) begin
    if (read_pending) begin
      capture_word <= e_p1_rdata;
    end
  end

  // Previous estimates waiting for their new estimate
  logic [31:0] previous_store [4];
  logic [1:0]  previous_write;
  logic [1:0]  previous_read;
  logic [31:0] previous_word;

  assign previous_word = previous_store[previous_read];

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      previous_store[previous_write] <= capture_word;
    end
  end

  // De-rotated tone stage
  logic rot_estimate;
  logic rot_first;
  logic rot_half;
  logic rot_frequency;
  logic emit_half;
  logic frequency_enable;
  logic frequency_symbol;

  assign rot_estimate = rot_valid && ((rot_type == TypeMidamble) || (rot_type == TypeTraining));
  assign rot_first = (rot_pos == 7'd0);
  assign rot_half = !rot_first ? emit_half : ((rot_type == TypeMidamble) && !emit_half);
  assign rot_frequency = rot_first ? frequency_enable : frequency_symbol;

  logic [31:0] last_estimate_prediction;
  logic [31:0] prediction_advance;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      emit_half <= 1'b0;
      frequency_enable <= 1'b0;
      frequency_symbol <= 1'b0;
      last_estimate_prediction <= 32'd0;
    end else begin
      if (tone_midamble && tone_first) begin
        frequency_enable <= (sym_since_estimate == cfg_m);
      end
      if (rot_estimate && rot_first) begin
        emit_half <= rot_half;
        frequency_symbol <= rot_frequency && (rot_type == TypeMidamble);
        last_estimate_prediction <= (rot_type == TypeMidamble) ? entry_prediction : 32'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rot_estimate && rot_first && (rot_type == TypeMidamble)) begin
      prediction_advance <= entry_prediction - last_estimate_prediction;
    end
  end

  // Smoothing window
  // The window moves with every de-rotated tone and in the first cycle after the last tone of an estimate, so
  // that the two tail tones, which need no right neighbour, reach the centre in the two cycles that follow.
  logic signed [15:0] window_i [1:4];
  logic signed [15:0] window_q [1:4];
  logic [6:0]         window_pos [1:2];
  logic               window_midamble [1:2];
  logic               window_half [1:2];
  logic               window_frequency [1:2];
  logic               flush_first;
  logic               flush_second;
  logic               window_shift;
  logic               emit;

  assign window_shift = rot_valid || flush_first;
  assign emit = (rot_estimate && (rot_pos >= 7'd2)) || flush_first || flush_second;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_first <= 1'b0;
      flush_second <= 1'b0;
    end else begin
      flush_first <= rot_estimate && (rot_pos == 7'd111);
      flush_second <= flush_first;
    end
  end

  always_ff @(posedge clk) begin
    if (window_shift) begin
      window_i[1] <= rot_i;
      window_q[1] <= rot_q;
      window_pos[1] <= rot_pos;
      window_midamble[1] <= (rot_type == TypeMidamble);
      window_half[1] <= rot_half;
      window_frequency[1] <= rot_frequency && (rot_type == TypeMidamble);
      for (int k = 2; k <= 4; k++) begin
        window_i[k] <= window_i[k-1];
        window_q[k] <= window_q[k-1];
      end
      window_pos[2] <= window_pos[1];
      window_midamble[2] <= window_midamble[1];
      window_half[2] <= window_half[1];
      window_frequency[2] <= window_frequency[1];
    end
  end

  // Smoothed estimate of the window centre
  logic [5:0]         centre_tone;
  logic signed [17:0] smooth_i;
  logic signed [17:0] smooth_q;
  logic signed [15:0] estimate_i;
  logic signed [15:0] estimate_q;
  logic               centre_pilot;
  logic               queue_write;

  assign centre_tone = window_pos[2][6:1];
  assign smooth_i = (18'(window_i[4]) + (18'(window_i[2]) <<< 1) + 18'(rot_i) + 18'sd2) >>> 2;
  assign smooth_q = (18'(window_q[4]) + (18'(window_q[2]) <<< 1) + 18'(rot_q) + 18'sd2) >>> 2;
  assign estimate_i = is_outer(centre_tone) ? window_i[2] : 16'(smooth_i);
  assign estimate_q = is_outer(centre_tone) ? window_q[2] : 16'(smooth_q);
  assign centre_pilot = is_pilot(centre_tone);
  assign queue_write = emit && window_midamble[2] && !centre_pilot;

  // Estimate store writes and pilot estimates
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e_p0_en <= 1'b0;
      pilot_valid <= 1'b0;
    end else begin
      e_p0_en <= emit;
      pilot_valid <= emit && centre_pilot;
    end
  end

  assign e_p0_we = e_p0_en;

  always_ff @(posedge clk) begin
    if (emit) begin
      e_p0_addr <= {window_half[2], window_pos[2]};
      e_p0_wdata <= {estimate_i, estimate_q};
    end
    if (emit && centre_pilot) begin
      pilot_index <= {pilot_number(centre_tone), window_pos[2][0]};
      pilot_i <= estimate_i;
      pilot_q <= estimate_q;
    end
  end

  // Hand-off queue
  logic [31:0] queue_previous [QueueDepth];
  logic [31:0] queue_next [QueueDepth];
  logic [5:0]  queue_d [QueueDepth];
  logic        queue_ant [QueueDepth];
  logic [3:0]  queue_write_pointer;
  logic [3:0]  queue_read_pointer;
  logic [4:0]  queue_count;
  logic        queue_read;

  assign queue_read = handoff_pop && handoff_valid;
  assign handoff_valid = (queue_count != 5'd0);
  assign handoff_hprev_i = queue_previous[queue_read_pointer][31:16];
  assign handoff_hprev_q = queue_previous[queue_read_pointer][15:0];
  assign handoff_hnext_i = queue_next[queue_read_pointer][31:16];
  assign handoff_hnext_q = queue_next[queue_read_pointer][15:0];
  assign handoff_d = queue_d[queue_read_pointer];
  assign handoff_ant = queue_ant[queue_read_pointer];

  always_ff @(posedge clk) begin
    if (queue_write) begin
      queue_previous[queue_write_pointer] <= previous_word;
      queue_next[queue_write_pointer] <= {estimate_i, estimate_q};
      queue_d[queue_write_pointer] <= data_index(centre_tone);
      queue_ant[queue_write_pointer] <= window_pos[2][0];
    end
  end

  // Queue occupancy, and midamble tones accepted but not yet queued
  logic [4:0] queue_count_next;
  logic [3:0] in_flight;
  logic [3:0] in_flight_next;
  logic [3:0] estimate_pending;
  logic [3:0] estimate_pending_next;

  assign queue_count_next = queue_count + 5'(queue_write) - 5'(queue_read);
  assign in_flight_next = in_flight + 4'(tone_queued) - 4'(queue_write);
  assign estimate_pending_next = estimate_pending + 4'(tone_estimate) - 4'(emit);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_write_pointer <= 4'd0;
      queue_read_pointer <= 4'd0;
      queue_count <= 5'd0;
      in_flight <= 4'd0;
      handoff_hold <= 1'b0;
      estimate_pending <= 4'd0;
      e_busy <= 1'b0;
      previous_write <= 2'd0;
      previous_read <= 2'd0;
    end else begin
      queue_write_pointer <= queue_write_pointer + 4'(queue_write);
      queue_read_pointer <= queue_read_pointer + 4'(queue_read);
      queue_count <= queue_count_next;
      in_flight <= in_flight_next;
      handoff_hold <= (6'(queue_count_next) + 6'(in_flight_next)) >= 6'(HoldLevel);
      estimate_pending <= estimate_pending_next;
      e_busy <= (estimate_pending_next != 4'd0) || emit;
      previous_write <= previous_write + 2'(capture_valid);
      previous_read <= previous_read + 2'(emit && window_midamble[2]);
    end
  end

  // Products of new and previous estimates
  logic               product_load;
  logic               product_enable;
  logic signed [15:0] next_i;
  logic signed [15:0] next_q;
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;
  logic               product_first;
  logic               product_last;

  assign product_load = emit && window_frequency[2];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      product_enable <= 1'b0;
    end else begin
      product_enable <= product_load;
    end
  end

  always_ff @(posedge clk) begin
    if (product_load) begin
      next_i <= estimate_i;
      next_q <= estimate_q;
      previous_i <= previous_word[31:16];
      previous_q <= previous_word[15:0];
      product_first <= (window_pos[2] == 7'd0);
      product_last <= (window_pos[2] == 7'd111);
    end
  end

  // Products, off the latency chain and so in one stage
  logic               term_enable;
  logic               term_first;
  logic               term_last;
  logic signed [31:0] term [4];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      term_enable <= 1'b0;
    end else begin
      term_enable <= product_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (product_enable) begin
      term_first <= product_first;
      term_last <= product_last;
      term[0] <= next_i * previous_i;
      term[1] <= next_q * previous_q;
      term[2] <= next_q * previous_i;
      term[3] <= next_i * previous_q;
    end
  end

  // Sum over the midamble, H_next conj(H_prev)
  logic signed [SumWidth-1:0] sum_i;
  logic signed [SumWidth-1:0] sum_q;
  logic                       frequency_start;

  always_ff @(posedge clk) begin
    if (term_enable) begin
      sum_i <= (term_first ? '0 : sum_i) + SumWidth'(term[0]) + SumWidth'(term[1]);
      sum_q <= (term_first ? '0 : sum_q) + SumWidth'(term[2]) - SumWidth'(term[3]);
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frequency_start <= 1'b0;
    end else begin
      frequency_start <= term_enable && term_last;
    end
  end

  // Angle of the sum
  logic        cordic_done;
  logic [15:0] cordic_angle;
  logic signed [11:0] cordic_c;
  logic signed [11:0] cordic_s;

  lugworm_cordic #(
    .VectorWidth (SumWidth)
  ) u_cordic (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .start      (frequency_start),
    .vectoring  (1'b1),
    .vector_x   (sum_i),
    .vector_y   (sum_q),
    .phase      (16'h0000),
    .done       (cordic_done),
    .angle      (cordic_angle),
    .phasor_c   (cordic_c),
    .phasor_s   (cordic_s)
  );

  // Oscillator word
  // The word of the previous estimate is subtracted twice, because the front end applied it only from the
  // third symbol after that estimate, so two of the M + 1 symbol steps still carried the old offset.
  localparam int TotalWidth = 26;

  logic signed [23:0]           advance;
  logic signed [15:0]           sent_word;
  logic signed [TotalWidth-1:0] total;
  logic [13:0]                  reciprocal;
  logic signed [TotalWidth+7:0] scaled_low;
  logic signed [TotalWidth+7:0] scaled_high;
  logic signed [TotalWidth+14:0] scaled;
  logic signed [TotalWidth-2:0] rounded;
  logic                         overflow;
  logic signed [15:0]           saturated;
  logic signed [15:0]           word;
  logic                         limit;
  logic signed [15:0]           limited_word;
  logic                         total_valid;
  logic                         scaled_part_valid;
  logic                         scaled_valid;
  logic                         word_done;

  always_comb begin
    case (cfg_m)
      5'd4:    reciprocal = 14'(SymbolReciprocal[5]);
      5'd8:    reciprocal = 14'(SymbolReciprocal[9]);
      default: reciprocal = 14'(SymbolReciprocal[17]);
    endcase
  end

  assign rounded = (TotalWidth-1)'((scaled + (TotalWidth+15)'(32768)) >>> 16);
  assign overflow = (rounded[TotalWidth-2:15] != {(TotalWidth-16){rounded[15]}});
  assign saturated = overflow ? {rounded[TotalWidth-2], {15{!rounded[TotalWidth-2]}}} : 16'(rounded);

  // Limit to 12 bits
  // The upper five bits of the word keep the 16-bit saturation, and the limit is taken from them as registered,
  // so the lower bits are final from the cycle after word_done, the earliest cycle in which a word is released.
  // The word therefore loads at scaled_valid and again at word_done. Loaded at scaled_valid alone, its lower bits
  // would keep the limit of the previous word (a word of +100 after one saturated at -32,768 would leave as 0).
  assign limit = (word[14:11] != {4{word[15]}});
  assign limited_word = {{5{word[15]}}, word[10:0]};

  always_ff @(posedge clk) begin
    if (frequency_start) begin
      advance <= 24'((prediction_advance + 32'd128) >> 8);
    end
    if (cordic_done) begin
      total <= TotalWidth'(signed'(cordic_angle)) + TotalWidth'(advance)
             - (TotalWidth'(sent_word) <<< 1);
    end
    if (total_valid) begin
      scaled_low <= total * $signed({1'b0, reciprocal[6:0]});
      scaled_high <= total * $signed({1'b0, reciprocal[13:7]});
    end
    if (scaled_part_valid) begin
      scaled <= (($bits(scaled))'(scaled_high) <<< 7) + ($bits(scaled))'(scaled_low);
    end
    if (scaled_valid || word_done) begin
      word[15:11] <= saturated[15:11];
      word[10:0] <= limit ? {11{!word[15]}} : saturated[10:0];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      total_valid <= 1'b0;
      scaled_part_valid <= 1'b0;
      scaled_valid <= 1'b0;
      word_done <= 1'b0;
    end else begin
      total_valid <= cordic_done;
      scaled_part_valid <= total_valid;
      scaled_valid <= scaled_part_valid;
      word_done <= scaled_valid;
    end
  end

  // Word release
  // A word leaves only once the symbol after its midamble has started as a data symbol of the same packet.
  typedef enum logic [1:0] {
    OscIdle,
    OscWaitNext,
    OscNextData
  } osc_state_t;

  osc_state_t osc_state;
  logic       word_ready;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      osc_state <= OscIdle;
      word_ready <= 1'b0;
      sent_word <= 16'sd0;
      osc_valid <= 1'b0;
      osc_word <= 16'sd0;
    end else begin
      osc_valid <= 1'b0;

      if (word_done) begin
        word_ready <= 1'b1;
        sent_word <= 16'sd0;
      end

      if (tone_valid && tone_first) begin
        if (tone_type == TypeData) begin
          if (osc_state == OscWaitNext) begin
            osc_state <= OscNextData;
          end
        end else if ((tone_type == TypeMidamble) && (sym_since_estimate == cfg_m)) begin
          osc_state <= OscWaitNext;
          word_ready <= 1'b0;
        end else begin
          osc_state <= OscIdle;
          sent_word <= 16'sd0;
        end
      end else if ((osc_state == OscNextData) && word_ready) begin
        osc_state <= OscIdle;
        word_ready <= 1'b0;
        osc_valid <= 1'b1;
        osc_word <= limited_word;
        sent_word <= limited_word;
      end
    end
  end

  // Overflow guards
  queue_room: assert property (@(posedge clk) disable iff (!core_rst_n)
    !(queue_write && (queue_count == 5'(QueueDepth)) && !queue_read));

endmodule
