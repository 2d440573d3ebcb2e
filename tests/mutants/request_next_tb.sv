// Unit bench of the interpolator's reads of E for each kind of block record

`timescale 1ns/1ps

module request_next_tb;

  localparam realtime ClockPeriod = 12.5;
  localparam int WordsPerSymbol = 104;
  localparam int RecordCycles = 5000;
  localparam logic [1:0] KindFlush = 2'd0;
  localparam logic [1:0] KindInterpolate = 2'd1;
  localparam logic [1:0] KindDiscard = 2'd2;
  localparam logic [1:0] KindUnused = 2'd3;

  // CSI_SHIFT, MU_SHIFT and MOD as the interpolator holds them after reset, so that no record waits for a switch
  localparam logic [10:0] Settings = {5'd12, 3'd2, 3'd4};

  logic        clk = 0;
  logic        core_rst_n = 1;
  logic        close_valid = 0;
  logic [1:0]  close_kind = 0;
  logic [4:0]  close_count = 0;
  logic        close_half = 0;
  logic        e_busy = 0;
  logic        handoff_ant = 0;
  logic [5:0]  handoff_d = 0;
  logic        out_valid = 0;
  logic [31:0] word_data = 0;
  logic        drain_busy;
  logic        word_pop;
  logic        handoff_pop;
  logic        beat_valid;
  logic        beat_ant;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        e_p1_rdata;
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
  /* verilator lint_on UNUSEDSIGNAL */

  always #(ClockPeriod / 2) clk = !clk;

  // The estimator is idle, the refiner writes nothing and the combiner always advances
  lugworm_interpolator dut (
    .clk(clk), .core_rst_n(core_rst_n), .scan_en(1'b0),
    .close_valid(close_valid), .close_kind(close_kind), .close_count(close_count), .close_half(close_half),
    .close_last(1'b0), .close_settings(Settings), .mark_last(1'b0), .drain_busy(drain_busy),
    .word_valid(1'b1), .word_data(word_data), .word_c(12'sd1024), .word_s(12'sd0), .word_pop(word_pop),
    .handoff_valid(1'b1), .handoff_pop(handoff_pop),
    .handoff_hprev_i(16'sd300), .handoff_hprev_q(-16'sd200), .handoff_hnext_i(16'sd310), .handoff_hnext_q(-16'sd190),
    .handoff_d(handoff_d), .handoff_ant(handoff_ant),
    .e_busy(e_busy), .e_p0_en(1'b0), .e_p0_we(1'b0), .e_p0_addr(8'd0), .e_p0_wdata(32'd0), .e_p1_en(1'b0),
    .e_p1_addr(8'd0), .e_p1_rdata(e_p1_rdata),
    .c_write(1'b0), .c_addr(7'd0), .c_data(32'd0),
    .advance(1'b1), .beat_valid(beat_valid), .beat_ant(beat_ant), .beat_y_i(beat_y_i), .beat_y_q(beat_y_q),
    .beat_h_i(beat_h_i), .beat_h_q(beat_h_q), .beat_c_i(beat_c_i), .beat_c_q(beat_c_q), .beat_d(beat_d),
    .beat_tone(beat_tone), .beat_last(beat_last), .beat_update(beat_update), .cfg_mod(cfg_mod),
    .cfg_mu_shift(cfg_mu_shift), .cfg_csi_shift(cfg_csi_shift),
    .out_valid(out_valid), .out_ready(1'b1)
  );

  // Hand-off queue in tone order, antenna 0 then 1, and held words that change at every pop
  always_ff @(posedge clk) begin
    if (handoff_pop) begin
      handoff_ant <= !handoff_ant;
      if (handoff_ant)
        handoff_d <= (handoff_d == 6'd51) ? 6'd0 : handoff_d + 6'd1;
    end
    if (word_pop)
      word_data <= $urandom;
  end

  // One output tone for each beat of antenna 1, as the combiner gives
  always_ff @(posedge clk)
    out_valid <= beat_valid && beat_ant;

  // Reads of E, seen at the wrapper's port selects. The estimator selects neither port in this bench, so every
  // select is the interpolator's: port 0 reads H_next, port 1 reads H_prev.
  int next_reads = 0;
  int prev_reads = 0;
  int beats = 0;
  int next_wrong_half = 0;
  logic half_now = 0;

  always @(negedge clk) begin
    if (dut.u_sram_e.p0_en) begin
      next_reads++;
      if (dut.u_sram_e.p0_we)
        fail("H_next request writes E");
      if (dut.u_sram_e.p0_addr[7] == half_now)
        next_wrong_half++;
    end
    if (dut.u_sram_e.p1_en)
      prev_reads++;
    if (beat_valid)
      beats++;
  end

  int errors = 0;
  int records = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %.2f ns: %s", $realtime, message);
  endfunction

  function automatic string kind_name(logic [1:0] kind);
    case (kind)
      KindFlush: return "flush";
      KindInterpolate: return "interpolate";
      KindDiscard: return "discard";
      default: return "unused code 3";
    endcase
  endfunction

  // One record, closed as control closes a block, and run until the interpolator has drained it. The estimator is
  // busy for a few cycles after each record that carries a new estimate, as when it writes E.
  task automatic run_record(logic [1:0] kind, int count, logic half);
    int    expected_next;
    int    expected_prev;
    int    expected_beats;
    int    cycles;
    string name;

    records++;
    name = $sformatf("record %0d (%s, k = %0d)", records, kind_name(kind), count);
    @(negedge clk);
    next_reads = 0;
    prev_reads = 0;
    beats = 0;
    next_wrong_half = 0;
    half_now = half;
    close_valid = 1;
    close_kind = kind;
    close_count = 5'(count);
    close_half = half;
    e_busy = (kind != KindFlush);
    @(negedge clk);
    close_valid = 0;
    repeat (4) @(negedge clk);
    e_busy = 0;

    cycles = 0;
    while (drain_busy && cycles < RecordCycles) begin
      @(negedge clk);
      cycles++;
    end
    if (drain_busy)
      fail($sformatf("%s: not drained after %0d cycles", name, RecordCycles));
    repeat (20) @(negedge clk);

    // A flush reads H_prev for every held symbol. An interpolated block takes its first symbol from the hand-off
    // queue and reads H_prev and H_next for the others. A discard reads nothing.
    case (kind)
      KindFlush: begin
        expected_next = 0;
        expected_prev = WordsPerSymbol * count;
        expected_beats = WordsPerSymbol * count;
      end
      KindInterpolate: begin
        expected_next = WordsPerSymbol * (count - 1);
        expected_prev = WordsPerSymbol * (count - 1);
        expected_beats = WordsPerSymbol * count;
      end
      KindDiscard: begin
        expected_next = 0;
        expected_prev = 0;
        expected_beats = 0;
      end
      default: begin
        expected_next = 0;
        expected_prev = prev_reads;
        expected_beats = beats;
      end
    endcase

    $display("%s: %0d reads of H_next, %0d of H_prev, %0d beats", name, next_reads, prev_reads, beats);
    if (next_reads != expected_next)
      fail($sformatf("%s: %0d reads of H_next, expected %0d", name, next_reads, expected_next));
    if (next_wrong_half != 0)
      fail($sformatf("%s: %0d reads of H_next in the half of H_prev", name, next_wrong_half));
    if (prev_reads != expected_prev)
      fail($sformatf("%s: %0d reads of H_prev, expected %0d", name, prev_reads, expected_prev));
    if (beats != expected_beats)
      fail($sformatf("%s: %0d beats, expected %0d", name, beats, expected_beats));
  endtask

  // Reset asserted by an edge, so that it acts before the first clock edge in four states as well
  initial begin
    #1;
    core_rst_n = 0;
    repeat (3) @(negedge clk);
    core_rst_n = 1;
    repeat (3) @(negedge clk);

    // Control never closes a block with code 3, so those records are driven here at the unit's inputs
    run_record(KindFlush, 2, 0);
    run_record(KindUnused, 2, 0);
    run_record(KindInterpolate, 3, 0);
    run_record(KindUnused, 1, 1);
    run_record(KindDiscard, 0, 1);
    run_record(KindInterpolate, 1, 0);
    run_record(KindUnused, 16, 1);
    run_record(KindFlush, 16, 1);
    run_record(KindInterpolate, 16, 1);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL (timeout)");
    $finish;
  end

endmodule
