// Interpolator: channel estimate for every held antenna-tone
//
// Closed blocks arrive as records from control and are replayed symbol by symbol. The first held symbol of a block
// closed by a midamble runs in step with the estimator, taking H_prev and H_next from the hand-off queue as each
// estimate is smoothed. The later symbols read H_prev and H_next from the estimate store E, every symbol of a
// flushed block reads H_prev alone, and both read the running correction c from the correction store C. Each beat
// pairs a held word with its estimate: the held word is corrected by its slot's residual phasor while the estimate
// is interpolated with the weight n / (k + 1), and the beat is handed to the combiner four edges after it was taken
// from its sources.

module lugworm_interpolator (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  input  logic               close_valid,
  input  logic [1:0]         close_kind,
  input  logic [4:0]         close_count,
  input  logic               close_half,
  input  logic               close_last,
  input  logic [10:0]        close_settings,
  input  logic               mark_last,
  output logic               drain_busy,

  input  logic               word_valid,
  input  logic [31:0]        word_data,
  input  logic signed [11:0] word_c,
  input  logic signed [11:0] word_s,
  output logic               word_pop,

  input  logic               handoff_valid,
  output logic               handoff_pop,
  input  logic signed [15:0] handoff_hprev_i,
  input  logic signed [15:0] handoff_hprev_q,
  input  logic signed [15:0] handoff_hnext_i,
  input  logic signed [15:0] handoff_hnext_q,
  input  logic [5:0]         handoff_d,
  input  logic               handoff_ant,

  input  logic               e_busy,
  input  logic               e_p0_en,
  input  logic               e_p0_we,
  input  logic [7:0]         e_p0_addr,
  input  logic [31:0]        e_p0_wdata,
  input  logic               e_p1_en,
  input  logic [7:0]         e_p1_addr,
  output logic [31:0]        e_p1_rdata,

  input  logic               c_write,
  input  logic [6:0]         c_addr,
  input  logic [31:0]        c_data,

  input  logic               advance,
  output logic               beat_valid,
  output logic               beat_ant,
  output logic signed [15:0] beat_y_i,
  output logic signed [15:0] beat_y_q,
  output logic signed [15:0] beat_h_i,
  output logic signed [15:0] beat_h_q,
  output logic signed [15:0] beat_c_i,
  output logic signed [15:0] beat_c_q,
  output logic [5:0]         beat_d,
  output logic signed [5:0]  beat_tone,
  output logic               beat_last,
  output logic               beat_update,
  output logic [2:0]         cfg_mod,
  output logic [2:0]         cfg_mu_shift,
  output logic [4:0]         cfg_csi_shift,

  input  logic               out_valid,
  input  logic               out_ready
);

  localparam logic [1:0] KindFlush       = 2'd0;
  localparam logic [1:0] KindInterpolate = 2'd1;
  localparam logic [1:0] KindDiscard     = 2'd2;

  localparam int Depth = 4;

  function automatic logic is_pilot(input logic [5:0] position);
    return (position == 6'd7) || (position == 6'd21) || (position == 6'd34) || (position == 6'd48);
  endfunction

  function automatic logic [5:0] next_position(input logic [5:0] position);
    logic [5:0] step;
    step = position + 6'd1;
    return is_pilot(step) ? step + 6'd1 : step;
  endfunction

  // Block records
  logic [1:0]  record_kind [8];
  logic [4:0]  record_count [8];
  logic        record_half [8];
  logic        record_last [8];
  logic [10:0] record_settings [8];
  logic [3:0]  record_write;
  logic [3:0]  issue_record;
  logic [3:0]  fetch_record;
  logic        issue_done;
  logic        fetch_done;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      record_write <= 4'd0;
    end else if (close_valid) begin
      record_write <= record_write + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      record_kind[record_write[2:0]] <= close_kind;
      record_count[record_write[2:0]] <= close_count;
      record_half[record_write[2:0]] <= close_half;
      record_settings[record_write[2:0]] <= close_settings;
    end
  end

  // The last flag can still be set on the newest record when its packet ends on the midamble that closed it
  always_ff @(posedge clk) begin
    if (close_valid) begin
      record_last[record_write[2:0]] <= close_last;
    end else if (mark_last) begin
      record_last[record_write[2:0] - 3'd1] <= 1'b1;
    end
  end

  // A record on its way in counts as draining, so that a training symbol never overtakes its own flush
  assign drain_busy = (issue_record != record_write) || close_valid;

  // Estimate of the newest midamble written
  logic estimate_pending;
  logic e_busy_seen;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      estimate_pending <= 1'b0;
      e_busy_seen <= 1'b0;
    end else begin
      e_busy_seen <= e_busy;
      if (close_valid && (close_kind != KindFlush)) begin
        estimate_pending <= 1'b1;
      end else if (e_busy_seen && !e_busy) begin
        estimate_pending <= 1'b0;
      end
    end
  end

  // Estimate fetch for the symbols that do not run in step with a midamble
  logic [1:0]  fetch_kind;
  logic [4:0]  fetch_count;
  logic        fetch_half;
  logic [4:0]  fetch_symbol;
  logic [5:0]  fetch_index;
  logic [5:0]  fetch_position;
  logic        fetch_ant;
  logic        fetch_have;
  logic        fetch_skip;
  logic        fetch_allowed;
  logic        fetch_issue;
  logic        fetch_last_word;
  logic [2:0]  fetch_credit;
  logic        estimate_pop;
  logic [103:0] written;

  // The counter holds the symbol less one; interpolated blocks start at their second symbol
  logic [4:0] fetch_symbol_number;

  assign fetch_symbol_number = fetch_symbol + ((fetch_kind == KindInterpolate) ? 5'd2 : 5'd1);
  assign fetch_kind = record_kind[fetch_record[2:0]];
  assign fetch_count = record_count[fetch_record[2:0]];
  assign fetch_half = record_half[fetch_record[2:0]];
  assign fetch_have = (fetch_record != record_write);
  assign fetch_skip = fetch_have && ((fetch_kind == KindDiscard) || ((fetch_kind == KindInterpolate) && (fetch_count == 5'd1)));
  assign fetch_allowed = fetch_have && !fetch_skip && !e_busy && !((fetch_kind == KindInterpolate) && estimate_pending);
  assign fetch_issue = fetch_allowed && ((fetch_credit < 3'(Depth)) || estimate_pop);
  assign fetch_last_word = (fetch_index == 6'd51) && fetch_ant;
  assign fetch_done = fetch_skip || (fetch_issue && fetch_last_word && (fetch_symbol_number == fetch_count));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetch_record <= 4'd0;
      fetch_symbol <= 5'd0;
      fetch_index <= 6'd0;
      fetch_position <= 6'd0;
      fetch_ant <= 1'b0;
      fetch_credit <= 3'd0;
    end else begin
      fetch_credit <= fetch_credit + {2'd0, fetch_issue} - {2'd0, estimate_pop};
      if (fetch_done) begin
        fetch_record <= fetch_record + 4'd1;
        fetch_symbol <= 5'd0;
        fetch_index <= 6'd0;
        fetch_position <= 6'd0;
        fetch_ant <= 1'b0;
      end else if (fetch_issue) begin
        fetch_ant <= !fetch_ant;
        if (fetch_last_word) begin
          fetch_symbol <= fetch_symbol + 5'd1;
          fetch_index <= 6'd0;
          fetch_position <= 6'd0;
        end else if (fetch_ant) begin
          fetch_index <= fetch_index + 6'd1;
          fetch_position <= next_position(fetch_position);
        end
      end
    end
  end

  // Marks by a seven-bit address, clear past data index 51
  logic [127:0] written_by_address;

  assign written_by_address = 128'(written);

  // Requests to E and C
  logic       request_prev;
  logic       request_next;
  logic       request_correction;
  logic [7:0] request_prev_address;
  logic [7:0] request_next_address;
  logic [7:0] request_correction_address;
  logic       request_marked;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_prev <= 1'b0;
      request_next <= 1'b0;
      request_correction <= 1'b0;
    end else begin
      request_prev <= fetch_issue;
      request_next <= fetch_issue && (fetch_kind == KindInterpolate);
      request_correction <= fetch_issue && (fetch_symbol_number != 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      request_prev_address <= {fetch_half, fetch_position, fetch_ant};
      request_next_address <= {!fetch_half, fetch_position, fetch_ant};
      request_correction_address <= {1'b0, fetch_index, fetch_ant};
      request_marked <= written_by_address[{fetch_index, fetch_ant}] && (fetch_symbol_number != 5'd1);
    end
  end

  // Estimate store E, shared with the estimator
  logic        e_port0_en;
  logic        e_port0_we;
  logic [7:0]  e_port0_addr;
  logic        e_port1_en;
  logic [7:0]  e_port1_addr;
  logic [31:0] e_port0_rdata;
  logic [31:0] e_port1_rdata;

  assign e_port0_en = e_p0_en || request_next;
  assign e_port0_we = e_p0_en && e_p0_we;
  assign e_port0_addr = e_p0_en ? e_p0_addr : request_next_address;
  assign e_port1_en = e_p1_en || request_prev;
  assign e_port1_addr = e_p1_en ? e_p1_addr : request_prev_address;
  assign e_p1_rdata = e_port1_rdata;

  lugworm_sram u_sram_e (
    .clk(clk),
    .scan_en(scan_en),
    .p0_en(e_port0_en), .p0_we(e_port0_we), .p0_addr(e_port0_addr), .p0_wdata(e_p0_wdata), .p0_rdata(e_port0_rdata),
    .p1_en(e_port1_en), .p1_addr(e_port1_addr), .p1_rdata(e_port1_rdata)
  );

  // Review finding R7: one user on each port of E in every cycle
  assert property (@(posedge clk) !(e_p0_en && request_next))
    else $error("estimator and interpolator both on port 0 of E");
  assert property (@(posedge clk) !(e_p1_en && request_prev))
    else $error("estimator and interpolator both on port 1 of E");

  // Review finding R9: no estimate is written while a block still has estimates to read
  logic fetch_waiting;

  assign fetch_waiting = fetch_have && !fetch_skip && !((fetch_kind == KindInterpolate) && estimate_pending);

  assert property (@(posedge clk) !(e_p0_en && e_p0_we && fetch_waiting))
    else $error("estimate written while a block still reads E");

  // Correction store C: the refiner writes port 0, the fetch reads port 1
  logic [31:0] c_port1_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] c_port0_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  lugworm_sram u_sram_c (
    .clk(clk),
    .scan_en(scan_en),
    .p0_en(c_write), .p0_we(1'b1), .p0_addr({1'b0, c_addr}), .p0_wdata(c_data), .p0_rdata(c_port0_rdata),
    .p1_en(request_correction), .p1_addr(request_correction_address), .p1_rdata(c_port1_rdata)
  );

  // Capture of E and C read data. The macros register the request at the next edge and drive their outputs after
  // the falling edge that follows, so the capture clock runs one cycle behind the request.
  logic        capture_clk;
  logic        capture_enable;
  logic        capture_valid;
  logic        pending_marked;
  logic        pending_next_used;
  logic        capture_marked;
  logic        capture_next_used;
  logic [31:0] capture_prev;
  logic [31:0] capture_next;
  logic [31:0] capture_correction;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture_enable <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      capture_enable <= request_prev;
      capture_valid <= capture_enable;
    end
  end

  always_ff @(posedge clk) begin
    pending_marked <= request_marked;
    pending_next_used <= request_next;
  end

  lugworm_clock_gate u_capture_gate (
    .clk_in(clk),
    .enable(capture_enable),
    .test_enable(scan_en),
    .clk_out(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_prev <= e_port1_rdata;
    capture_next <= e_port0_rdata;
    capture_correction <= c_port1_rdata;
    capture_marked <= pending_marked;
    capture_next_used <= pending_next_used;
  end

  // Estimate queue
  logic [31:0] queue_prev [Depth];
  logic [31:0] queue_next [Depth];
  logic [31:0] queue_correction [Depth];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        estimate_valid;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (capture_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (estimate_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, capture_valid} - {2'd0, estimate_pop};
    end
  end

  // Unmarked corrections and unread H_next enter the queue as zero
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      queue_prev[queue_write] <= capture_prev;
      queue_next[queue_write] <= capture_next_used ? capture_next : capture_prev;
      queue_correction[queue_write] <= capture_marked ? capture_correction : 32'd0;
    end
  end

  assign estimate_valid = (queue_count != 3'd0);

  // Beat issue
  logic [1:0]  issue_kind;
  logic [4:0]  issue_count;
  logic        issue_last;
  logic [10:0] issue_settings;
  logic [4:0]  issue_symbol;
  logic [5:0]  issue_index;
  logic [5:0]  issue_position;
  logic        issue_ant;
  logic        issue_have;
  logic        in_step;
  logic        sources_ready;
  logic        settings_ready;
  logic        switch_settings;
  logic        step;
  logic        beat_step;
  logic        block_start;
  logic        issue_last_word;
  logic        weight_settled;
  logic [5:0]  tones_in_flight;

  assign issue_have = (issue_record != record_write);
  assign issue_kind = record_kind[issue_record[2:0]];
  assign issue_count = record_count[issue_record[2:0]];
  assign issue_last = record_last[issue_record[2:0]];
  assign issue_settings = record_settings[issue_record[2:0]];
  assign in_step = (issue_kind == KindInterpolate) && (issue_symbol == 5'd1);
  assign issue_last_word = (issue_index == 6'd51) && issue_ant;

  always_comb begin
    if (issue_kind == KindDiscard) begin
      sources_ready = handoff_valid;
    end else if (in_step) begin
      sources_ready = handoff_valid && word_valid && weight_settled;
    end else begin
      sources_ready = estimate_valid && word_valid;
    end
  end

  // The combiner's settings change only once every tone of the previous packet has left it
  assign settings_ready = (issue_kind == KindDiscard) || ({cfg_csi_shift, cfg_mu_shift, cfg_mod} == issue_settings);
  assign switch_settings = issue_have && !settings_ready && (tones_in_flight == 6'd0);

  assign step = advance && issue_have && sources_ready && settings_ready;
  assign beat_step = step && (issue_kind != KindDiscard);
  assign block_start = beat_step && (issue_symbol == 5'd1) && (issue_index == 6'd0) && !issue_ant;
  assign issue_done = step && issue_last_word && ((issue_kind == KindDiscard) || (issue_symbol == issue_count));

  assign handoff_pop = step && ((issue_kind == KindDiscard) || in_step);
  assign word_pop = beat_step;
  assign estimate_pop = beat_step && !in_step;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_record <= 4'd0;
      issue_symbol <= 5'd1;
      issue_index <= 6'd0;
      issue_position <= 6'd0;
      issue_ant <= 1'b0;
      cfg_mod <= 3'd4;
      cfg_mu_shift <= 3'd2;
      cfg_csi_shift <= 5'd12;
    end else begin
      if (switch_settings) begin
        {cfg_csi_shift, cfg_mu_shift, cfg_mod} <= issue_settings;
      end
      if (step) begin
        issue_ant <= !issue_ant;
        if (issue_last_word) begin
          issue_index <= 6'd0;
          issue_position <= 6'd0;
          issue_symbol <= issue_done ? 5'd1 : issue_symbol + 5'd1;
        end else if (issue_ant) begin
          issue_index <= issue_index + 6'd1;
          issue_position <= next_position(issue_position);
        end
        if (issue_done) begin
          issue_record <= issue_record + 4'd1;
        end
      end
    end
  end

  // Tones between the beat issue and the demapper
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tones_in_flight <= 6'd0;
    end else begin
      tones_in_flight <= tones_in_flight + {5'd0, beat_step && issue_ant} - {5'd0, out_valid && out_ready};
    end
  end

  // Written-this-block vector, cleared as each block starts
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      written <= '0;
    end else if (block_start) begin
      written <= '0;
    end else if (c_write) begin
      written[c_addr] <= 1'b1;
    end
  end

  // Review finding R8: a block starts with no correction marked and no late write from the previous block
  assert property (@(posedge clk) !(block_start && c_write))
    else $error("running correction marked at a block start");

  assert property (@(posedge clk)
                   !(step && (in_step || (issue_kind == KindDiscard)) && ((handoff_d != issue_index) || (handoff_ant != issue_ant))))
    else $error("hand-off entry out of order");

  // Sources of the beat
  logic signed [15:0] source_prev_i;
  logic signed [15:0] source_prev_q;
  logic signed [15:0] source_next_i;
  logic signed [15:0] source_next_q;
  logic signed [15:0] source_correction_i;
  logic signed [15:0] source_correction_q;
  logic [11:0]        weight;

  always_comb begin
    if (in_step) begin
      source_prev_i = handoff_hprev_i;
      source_prev_q = handoff_hprev_q;
      source_next_i = handoff_hnext_i;
      source_next_q = handoff_hnext_q;
      source_correction_i = 16'sd0;
      source_correction_q = 16'sd0;
    end else begin
      source_prev_i = queue_prev[queue_read][31:16];
      source_prev_q = queue_prev[queue_read][15:0];
      source_next_i = queue_next[queue_read][31:16];
      source_next_q = queue_next[queue_read][15:0];
      source_correction_i = queue_correction[queue_read][31:16];
      source_correction_q = queue_correction[queue_read][15:0];
    end
  end

  // wn = round_4(n * R(k + 1)), and zero for a flushed block. The product n * R(k + 1) is kept in a register and
  // grows by R(k + 1) at each symbol, because a multiply behind the record and symbol registers would not fit in
  // front of stage 0. R(k + 1) is looked up one cycle after the head record changes and copied into the product one
  // cycle later, and a first held symbol waits for that copy.
  logic [16:0] head_reciprocal;
  logic [4:0]  head_tag;
  logic [4:0]  product_tag;
  logic [4:0]  issue_tag_now;
  logic [21:0] weight_product;

  assign issue_tag_now = {issue_have, issue_record};
  assign weight_settled = (product_tag == issue_tag_now);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_reciprocal <= 17'd0;
      head_tag <= 5'd0;
      product_tag <= 5'd0;
      weight_product <= 22'd0;
    end else begin
      head_reciprocal <= lugworm_pkg::SymbolReciprocal[issue_count + 5'd1];
      head_tag <= issue_tag_now;
      if (step && issue_last_word && !issue_done) begin
        weight_product <= weight_product + 22'(head_reciprocal);
      end else if (issue_symbol == 5'd1) begin
        weight_product <= 22'(head_reciprocal);
        product_tag <= head_tag;
      end
    end
  end

  assign weight = (issue_kind == KindInterpolate) ? 12'((weight_product + 22'd8) >> 4) : 12'd0;

  // Beat pipeline, clocked only while it moves
  logic pipeline_clk;
  logic pipeline_busy;
  logic stage0_valid;
  logic stage1_valid;
  logic stage2_valid;

  assign pipeline_busy = step || stage0_valid || stage1_valid || stage2_valid || beat_valid;

  lugworm_clock_gate u_pipeline_gate (
    .clk_in(clk),
    .enable(advance && pipeline_busy),
    .test_enable(scan_en),
    .clk_out(pipeline_clk)
  );

  typedef struct packed {
    logic       ant;
    logic [5:0] index;
    logic signed [5:0] tone;
    logic       last;
    logic       update;
    logic       first;
  } beat_tag_t;

  // Stage 0: difference and base
  logic signed [15:0] stage0_y_i;
  logic signed [15:0] stage0_y_q;
  logic signed [11:0] stage0_c;
  logic signed [11:0] stage0_s;
  logic signed [16:0] stage0_difference_i;
  logic signed [16:0] stage0_difference_q;
  logic signed [16:0] stage0_base_i;
  logic signed [16:0] stage0_base_q;
  logic signed [15:0] stage0_correction_i;
  logic signed [15:0] stage0_correction_q;
  logic [11:0]        stage0_weight;
  beat_tag_t          stage0_tag;
  beat_tag_t          issue_tag;

  assign issue_tag.ant = issue_ant;
  assign issue_tag.index = issue_index;
  assign issue_tag.tone = (issue_position < 6'd28) ? $signed(issue_position - 6'd28) : $signed(issue_position - 6'd27);
  assign issue_tag.last = issue_last && issue_done;
  assign issue_tag.update = (issue_symbol != issue_count);
  assign issue_tag.first = (issue_symbol == 5'd1);

  always_ff @(posedge pipeline_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= beat_step;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    stage0_y_i <= word_data[31:16];
    stage0_y_q <= word_data[15:0];
    stage0_c <= word_c;
    stage0_s <= word_s;
    stage0_difference_i <= 17'(source_next_i) - 17'(source_prev_i);
    stage0_difference_q <= 17'(source_next_q) - 17'(source_prev_q);
    stage0_base_i <= 17'(source_prev_i) + 17'(source_correction_i);
    stage0_base_q <= 17'(source_prev_q) + 17'(source_correction_q);
    stage0_correction_i <= source_correction_i;
    stage0_correction_q <= source_correction_q;
    stage0_weight <= weight;
    stage0_tag <= issue_tag;
  end

  // Stage 1: partial products, the multipliers split at bit 6
  logic signed [22:0] stage1_ic_low;
  logic signed [21:0] stage1_ic_high;
  logic signed [22:0] stage1_qs_low;
  logic signed [21:0] stage1_qs_high;
  logic signed [22:0] stage1_qc_low;
  logic signed [21:0] stage1_qc_high;
  logic signed [22:0] stage1_is_low;
  logic signed [21:0] stage1_is_high;
  logic signed [23:0] stage1_weighted_i_low;
  logic signed [23:0] stage1_weighted_i_high;
  logic signed [23:0] stage1_weighted_q_low;
  logic signed [23:0] stage1_weighted_q_high;
  logic signed [16:0] stage1_base_i;
  logic signed [16:0] stage1_base_q;
  logic signed [15:0] stage1_correction_i;
  logic signed [15:0] stage1_correction_q;
  beat_tag_t          stage1_tag;

  always_ff @(posedge pipeline_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    stage1_ic_low <= stage0_y_i * $signed({1'b0, stage0_c[5:0]});
    stage1_ic_high <= stage0_y_i * $signed(stage0_c[11:6]);
    stage1_qs_low <= stage0_y_q * $signed({1'b0, stage0_s[5:0]});
    stage1_qs_high <= stage0_y_q * $signed(stage0_s[11:6]);
    stage1_qc_low <= stage0_y_q * $signed({1'b0, stage0_c[5:0]});
    stage1_qc_high <= stage0_y_q * $signed(stage0_c[11:6]);
    stage1_is_low <= stage0_y_i * $signed({1'b0, stage0_s[5:0]});
    stage1_is_high <= stage0_y_i * $signed(stage0_s[11:6]);
    stage1_weighted_i_low <= stage0_difference_i * $signed({1'b0, stage0_weight[5:0]});
    stage1_weighted_i_high <= stage0_difference_i * $signed({1'b0, stage0_weight[11:6]});
    stage1_weighted_q_low <= stage0_difference_q * $signed({1'b0, stage0_weight[5:0]});
    stage1_weighted_q_high <= stage0_difference_q * $signed({1'b0, stage0_weight[11:6]});
    stage1_base_i <= stage0_base_i;
    stage1_base_q <= stage0_base_q;
    stage1_correction_i <= stage0_correction_i;
    stage1_correction_q <= stage0_correction_q;
    stage1_tag <= stage0_tag;
  end

  // Stage 2: sums with rounding
  logic signed [29:0] rotated_i;
  logic signed [29:0] rotated_q;
  logic signed [30:0] weighted_i;
  logic signed [30:0] weighted_q;
  logic signed [15:0] stage2_y_i;
  logic signed [15:0] stage2_y_q;
  logic signed [18:0] stage2_weighted_i;
  logic signed [18:0] stage2_weighted_q;
  logic signed [16:0] stage2_base_i;
  logic signed [16:0] stage2_base_q;
  logic signed [15:0] stage2_correction_i;
  logic signed [15:0] stage2_correction_q;
  beat_tag_t          stage2_tag;

  assign rotated_i = 30'(stage1_ic_low) + (30'(stage1_ic_high) <<< 6) + 30'(stage1_qs_low) + (30'(stage1_qs_high) <<< 6) + 30'sd512;
  assign rotated_q = 30'(stage1_qc_low) + (30'(stage1_qc_high) <<< 6) - 30'(stage1_is_low) - (30'(stage1_is_high) <<< 6) + 30'sd512;
  assign weighted_i = 31'(stage1_weighted_i_low) + (31'(stage1_weighted_i_high) <<< 6) + 31'sd2048;
  assign weighted_q = 31'(stage1_weighted_q_low) + (31'(stage1_weighted_q_high) <<< 6) + 31'sd2048;

  always_ff @(posedge pipeline_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    stage2_y_i <= 16'(rotated_i >>> 10);
    stage2_y_q <= 16'(rotated_q >>> 10);
    stage2_weighted_i <= 19'(weighted_i >>> 12);
    stage2_weighted_q <= 19'(weighted_q >>> 12);
    stage2_base_i <= stage1_base_i;
    stage2_base_q <= stage1_base_q;
    stage2_correction_i <= stage1_correction_i;
    stage2_correction_q <= stage1_correction_q;
    stage2_tag <= stage1_tag;
  end

  // Stage 3: interpolated estimate with saturation, the beat register
  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7fff;
    end else if (value < -20'sd32768) begin
      return -16'sh8000;
    end
    return 16'(value);
  endfunction

  logic signed [19:0] estimate_i;
  logic signed [19:0] estimate_q;
  logic               beat_first;

  assign estimate_i = 20'(stage2_base_i) + 20'(stage2_weighted_i);
  assign estimate_q = 20'(stage2_base_q) + 20'(stage2_weighted_q);

  always_ff @(posedge pipeline_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= stage2_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    beat_y_i <= stage2_y_i;
    beat_y_q <= stage2_y_q;
    beat_h_i <= saturate(estimate_i);
    beat_h_q <= saturate(estimate_q);
    beat_c_i <= stage2_correction_i;
    beat_c_q <= stage2_correction_q;
    beat_ant <= stage2_tag.ant;
    beat_d <= stage2_tag.index;
    beat_tone <= stage2_tag.tone;
    beat_last <= stage2_tag.last;
    beat_update <= stage2_tag.update;
    beat_first <= stage2_tag.first;
  end

  // A first held symbol never carries a correction
  assert property (@(posedge clk) !(beat_valid && beat_first && ((beat_c_i != 16'sd0) || (beat_c_q != 16'sd0))))
    else $error("correction on the first symbol of a block");

endmodule
