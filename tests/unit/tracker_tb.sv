// Unit bench of the phase tracker and midamble estimator against tracker_vectors.py

module tracker_tb;

  localparam int MaxTones = 16384;
  localparam int MaxEntries = 8192;
  localparam int MaxWords = 64;
  localparam int DrainCycles = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.25 clk = !clk;

  // Vectors
  logic [43:0] stimulus [MaxTones];
  logic [47:0] rot_expect [MaxTones];
  logic [23:0] resid_expect [MaxWords * 4];
  logic [70:0] handoff_expect [MaxEntries];
  logic [15:0] osc_expect [MaxWords];
  logic [31:0] counts [5];

  string folder;
  int gap_percent;
  int stall;
  int reset_at;
  int pause;
  int pause_left = 0;
  int errors = 0;

  // Input register, as the input stage loads it
  logic               tone_valid = 1'b0;
  logic signed [11:0] tone_i;
  logic signed [11:0] tone_q;
  logic [6:0]         tone_pos;
  logic [1:0]         tone_type;
  logic               tone_packet_start;
  logic [4:0]         sym_since_estimate;
  logic [4:0]         cfg_m;
  logic               in_ready = 1'b0;

  // Tracker and estimator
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
  logic               osc_valid;
  logic signed [15:0] osc_word;
  logic               handoff_valid;
  logic               handoff_pop;
  logic signed [15:0] handoff_hprev_i;
  logic signed [15:0] handoff_hprev_q;
  logic signed [15:0] handoff_hnext_i;
  logic signed [15:0] handoff_hnext_q;
  logic [5:0]         handoff_d;
  logic               handoff_ant;
  logic               handoff_hold;
  logic               e_busy;
  logic               e_p0_en;
  logic               e_p0_we;
  logic [7:0]         e_p0_addr;
  logic [31:0]        e_p0_wdata;
  logic               e_p1_en;
  logic [7:0]         e_p1_addr;
  logic [31:0]        e_p1_rdata;

  lugworm_phase_tracker u_tracker (
    .clk               (clk),
    .core_rst_n        (rst_n),
    .scan_en           (1'b0),
    .tone_valid        (tone_valid),
    .tone_i            (tone_i),
    .tone_q            (tone_q),
    .tone_pos          (tone_pos),
    .tone_type         (tone_type),
    .tone_packet_start (tone_packet_start),
    .rot_valid         (rot_valid),
    .rot_i             (rot_i),
    .rot_q             (rot_q),
    .rot_pos           (rot_pos),
    .rot_type          (rot_type),
    .entry_prediction  (entry_prediction),
    .resid_valid       (resid_valid),
    .resid_c           (resid_c),
    .resid_s           (resid_s),
    .pilot_valid       (pilot_valid),
    .pilot_index       (pilot_index),
    .pilot_i           (pilot_i),
    .pilot_q           (pilot_q),
    .osc_valid         (osc_valid),
    .osc_word          (osc_word)
  );

  lugworm_midamble_estimator u_estimator (
    .clk                (clk),
    .core_rst_n         (rst_n),
    .scan_en            (1'b0),
    .tone_valid         (tone_valid),
    .tone_pos           (tone_pos),
    .tone_type          (tone_type),
    .sym_since_estimate (sym_since_estimate),
    .cfg_m              (cfg_m),
    .rot_valid          (rot_valid),
    .rot_i              (rot_i),
    .rot_q              (rot_q),
    .rot_pos            (rot_pos),
    .rot_type           (rot_type),
    .entry_prediction   (entry_prediction),
    .pilot_valid        (pilot_valid),
    .pilot_index        (pilot_index),
    .pilot_i            (pilot_i),
    .pilot_q            (pilot_q),
    .handoff_valid      (handoff_valid),
    .handoff_pop        (handoff_pop),
    .handoff_hprev_i    (handoff_hprev_i),
    .handoff_hprev_q    (handoff_hprev_q),
    .handoff_hnext_i    (handoff_hnext_i),
    .handoff_hnext_q    (handoff_hnext_q),
    .handoff_d          (handoff_d),
    .handoff_ant        (handoff_ant),
    .handoff_hold       (handoff_hold),
    .e_busy             (e_busy),
    .e_p0_en            (e_p0_en),
    .e_p0_we            (e_p0_we),
    .e_p0_addr          (e_p0_addr),
    .e_p0_wdata         (e_p0_wdata),
    .e_p1_en            (e_p1_en),
    .e_p1_addr          (e_p1_addr),
    .e_p1_rdata         (e_p1_rdata),
    .osc_valid          (osc_valid),
    .osc_word           (osc_word)
  );

  // Estimate store with the macro's timing: read data after the falling edge
  logic [31:0] e_memory [256];
  logic [7:0]  e_read_address;
  logic        e_read_pending = 1'b0;

  always @(posedge clk) begin
    if (e_p0_en && e_p0_we) begin
      e_memory[e_p0_addr] <= e_p0_wdata;
    end
    e_read_pending <= e_p1_en;
    e_read_address <= e_p1_addr;
  end

  always @(negedge clk) begin
    e_p1_rdata <= e_read_pending ? e_memory[e_read_address] : 32'hdead_beef;
  end

  // Stimulus, with random gaps and in_ready from handoff_hold as in the input stage
  int edge_count = 0;
  int offered = 0;
  logic presenting = 1'b0;
  int midamble_edge = -1;
  int data_start_edge = -1;
  int pilot_edge = -1;
  int last_pilot_edge = -1;
  logic latency_pending = 1'b0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!rst_n) begin
      offered <= 0;
      presenting <= 1'b0;
      in_ready <= 1'b0;
      tone_valid <= 1'b0;
      latency_pending <= 1'b0;
    end else begin
      in_ready <= !handoff_hold;
      tone_valid <= 1'b0;
      if (presenting && in_ready) begin
        tone_valid <= 1'b1;
        tone_packet_start <= stimulus[offered][43];
        tone_type <= stimulus[offered][42:41];
        tone_pos <= stimulus[offered][40:34];
        sym_since_estimate <= stimulus[offered][33:29];
        cfg_m <= stimulus[offered][28:24];
        tone_q <= stimulus[offered][23:12];
        tone_i <= stimulus[offered][11:0];
        if (stimulus[offered][42:41] == 2'd1 && stimulus[offered][40:34] == 7'd0) begin
          midamble_edge <= edge_count;
          latency_pending <= 1'b1;
        end
        if (stimulus[offered][42:41] == 2'd0 && stimulus[offered][40:34] == 7'd0) begin
          data_start_edge <= edge_count;
        end
        if (stimulus[offered][42:41] == 2'd0 && stimulus[offered][40:34] == 7'd97) begin
          pilot_edge <= edge_count;
        end
        if (stimulus[offered][40:34] == 7'd97) begin
          last_pilot_edge <= edge_count;
        end
        offered <= offered + 1;
        presenting <= 1'b0;
      end
      if (pause_left > 0) begin
        pause_left <= pause_left - 1;
      end
      if (!presenting || in_ready) begin
        if (pause > 0 && pause_left == 0 && $urandom_range(199) == 0) begin
          pause_left <= pause;
          presenting <= 1'b0;
        end else if (pause_left == 0 && offered + ((presenting && in_ready) ? 1 : 0) < int'(counts[0])) begin
          presenting <= ($urandom_range(99) >= gap_percent);
        end else begin
          presenting <= 1'b0;
        end
      end
    end
  end

  // Hand-off pops, stalled for 40 cycles out of every 160 in the stall run
  assign handoff_pop = handoff_valid && !(stall != 0 && (edge_count % 160) < 40);

  // Output checks
  int rot_count = 0;
  int resid_count = 0;
  int handoff_count = 0;
  int osc_count = 0;
  int worst_resid = 0;
  int worst_entry = 0;
  int worst_osc = 0;
  int hold_cycles = 0;
  int deepest_queue = 0;
  int latency_checks = 0;
  int most_predictions = 0;

  always @(posedge clk) begin
    // A core reset starts every check from the beginning of the vectors
    if (!rst_n) begin
      if (rot_valid || resid_valid || handoff_valid || osc_valid || pilot_valid || e_p0_en || e_p1_en || e_busy) begin
        $display("BENCH FAIL output active in reset");
        errors++;
      end
      rot_count = 0;
      resid_count = 0;
      handoff_count = 0;
      osc_count = 0;
    end

    if (rot_valid) begin
      if ({rot_pos, rot_type, rot_i, rot_q} !== rot_expect[rot_count][40:0]) begin
        if (errors < 10) begin
          $display("BENCH FAIL rot %0d: pos %0d type %0d %0d %0d, expected %h", rot_count, rot_pos, rot_type,
                   rot_i, rot_q, rot_expect[rot_count]);
        end
        errors++;
      end
      rot_count++;
    end

    if (resid_valid) begin
      if ({resid_c, resid_s} !== resid_expect[resid_count]) begin
        $display("BENCH FAIL resid %0d: %0d %0d, expected %h", resid_count, resid_c, resid_s,
                 resid_expect[resid_count]);
        errors++;
      end
      if (edge_count - pilot_edge > worst_resid) begin
        worst_resid = edge_count - pilot_edge;
      end
      resid_count++;
    end

    // Predictions of data symbols and midambles alike count from the symbol's tone at position 97
    if (u_tracker.queue_push && gap_percent == 0 && edge_count - last_pilot_edge > worst_entry) begin
      worst_entry = edge_count - last_pilot_edge;
    end

    if (handoff_pop) begin
      if ({handoff_ant, handoff_d, handoff_hprev_i, handoff_hprev_q, handoff_hnext_i, handoff_hnext_q}
          !== handoff_expect[handoff_count]) begin
        if (errors < 10) begin
          $display("BENCH FAIL hand-off %0d: ant %0d d %0d prev %0d %0d next %0d %0d, expected %h", handoff_count,
                   handoff_ant, handoff_d, handoff_hprev_i, handoff_hprev_q, handoff_hnext_i, handoff_hnext_q,
                   handoff_expect[handoff_count]);
        end
        errors++;
      end
      handoff_count++;
    end

    // Tone -28 antenna 1 is written at edge 6 and is seen at the next edge
    if (latency_pending && handoff_valid && handoff_d == 6'd0 && handoff_ant) begin
      latency_pending <= 1'b0;
      latency_checks++;
      if (gap_percent == 0 && stall == 0 && edge_count - 1 - midamble_edge != 6) begin
        $display("BENCH FAIL hand-off entry of tone -28 antenna 1 written at edge %0d", edge_count - 1 - midamble_edge);
        errors++;
      end
    end

    if (handoff_hold) begin
      hold_cycles++;
    end
    if (int'(u_tracker.queue_count) > most_predictions) begin
      most_predictions = int'(u_tracker.queue_count);
    end
    if (int'(u_estimator.queue_count) > deepest_queue) begin
      deepest_queue = int'(u_estimator.queue_count);
    end

    if (osc_valid) begin
      if (osc_word !== osc_expect[osc_count]) begin
        $display("BENCH FAIL oscillator word %0d: %0d, expected %0d", osc_count, osc_word,
                 $signed(osc_expect[osc_count]));
        errors++;
      end
      if (edge_count - data_start_edge > worst_osc) begin
        worst_osc = edge_count - data_start_edge;
      end
      osc_count++;
    end

    if ((e_p0_en || e_p1_en) && !e_busy) begin
      $display("BENCH FAIL E access without e_busy");
      errors++;
    end
  end

  // Run
  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/b1/vectors";
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    if (!$value$plusargs("pause=%d", pause)) begin
      pause = 0;
    end
    $readmemh({folder, "/count.hex"}, counts);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/rot.hex"}, rot_expect);
    $readmemh({folder, "/resid.hex"}, resid_expect);
    $readmemh({folder, "/handoff.hex"}, handoff_expect);
    $readmemh({folder, "/osc.hex"}, osc_expect);
    if (counts[0] == 0) begin
      $display("BENCH FAIL no vectors in %s", folder);
      $finish;
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // Reset in mid-traffic, at the minimum length of two cycles, then replay the whole stream
    if (reset_at > 0) begin
      while (offered < reset_at) begin
        @(posedge clk);
      end
      #3 rst_n <= 1'b0;
      repeat (2) @(posedge clk);
      #3 rst_n <= 1'b1;
      $display("tracker: reset after %0d tones", reset_at);
    end

    while (offered < int'(counts[0]) && edge_count < 40 * MaxTones) begin
      @(posedge clk);
    end
    repeat (DrainCycles) @(posedge clk);

    if (rot_count != int'(counts[1]) || resid_count != int'(counts[2]) || handoff_count != int'(counts[3])
        || osc_count != int'(counts[4])) begin
      $display("BENCH FAIL counts: rot %0d of %0d, resid %0d of %0d, hand-off %0d of %0d, words %0d of %0d",
               rot_count, counts[1], resid_count, counts[2], handoff_count, counts[3], osc_count, counts[4]);
      errors++;
    end
    $display("tracker: %0d tones in %0d cycles, gap %0d%%, stall %0d", offered, edge_count, gap_percent, stall);
    $display("tracker: %0d midambles, hand-off hold in %0d cycles, at most %0d queued, %0d predictions waiting",
             latency_checks, hold_cycles, deepest_queue, most_predictions);
    $display("FIGURE resid_cycles_after_last_pilot %0d", worst_resid);
    if (gap_percent == 0) begin
      $display("FIGURE entry_cycles_after_position_97 %0d", worst_entry);
    end
    $display("FIGURE osc_cycles_after_data_start %0d", worst_osc);
    if (worst_osc > 64) begin
      $display("BENCH FAIL oscillator word %0d cycles after its data symbol started", worst_osc);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
