// Unit bench of lugworm_combiner and lugworm_refiner against the reference model's vectors

module combiner_tb;

  localparam int MaxTones = 40000;
  localparam int WriteLimit = 40;

  logic               clk = 1'b0;
  logic               core_rst_n = 1'b0;
  logic               beat_valid = 1'b0;
  logic               beat_ant = 1'b0;
  logic signed [15:0] beat_y_i = '0;
  logic signed [15:0] beat_y_q = '0;
  logic signed [15:0] beat_h_i = '0;
  logic signed [15:0] beat_h_q = '0;
  logic signed [15:0] beat_c_i = '0;
  logic signed [15:0] beat_c_q = '0;
  logic [5:0]         beat_d = '0;
  logic signed [5:0]  beat_tone = '0;
  logic               beat_last = 1'b0;
  logic               beat_update = 1'b0;
  logic [2:0]         cfg_mod = '0;
  logic [2:0]         cfg_mu_shift = '0;
  logic [4:0]         cfg_csi_shift = '0;
  logic               advance;
  logic               out_valid;
  logic               out_ready = 1'b1;
  logic [11:0]        out_i;
  logic [11:0]        out_q;
  logic [11:0]        out_csi;
  logic [5:0]         out_tone;
  logic               out_last;
  logic               c_write;
  logic [6:0]         c_addr;
  logic [31:0]        c_data;

  lugworm_combiner dut (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .beat_valid    (beat_valid),
    .beat_ant      (beat_ant),
    .beat_y_i      (beat_y_i),
    .beat_y_q      (beat_y_q),
    .beat_h_i      (beat_h_i),
    .beat_h_q      (beat_h_q),
    .beat_c_i      (beat_c_i),
    .beat_c_q      (beat_c_q),
    .beat_d        (beat_d),
    .beat_tone     (beat_tone),
    .beat_last     (beat_last),
    .beat_update   (beat_update),
    .cfg_mod       (cfg_mod),
    .cfg_mu_shift  (cfg_mu_shift),
    .cfg_csi_shift (cfg_csi_shift),
    .advance       (advance),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_csi       (out_csi),
    .out_tone      (out_tone),
    .out_last      (out_last),
    .c_write       (c_write),
    .c_addr        (c_addr),
    .c_data        (c_data)
  );

  always #6.25 clk = !clk;

  // Vector lines, one per tone
  typedef struct packed {
    logic [2:0]  mod;
    logic [2:0]  mu_shift;
    logic [4:0]  csi_shift;
    logic [5:0]  tone;
    logic        last;
    logic [5:0]  d;
    logic        update;
    logic [15:0] y0_i;
    logic [15:0] y0_q;
    logic [15:0] h0_i;
    logic [15:0] h0_q;
    logic [15:0] c0_i;
    logic [15:0] c0_q;
    logic [15:0] y1_i;
    logic [15:0] y1_q;
    logic [15:0] h1_i;
    logic [15:0] h1_q;
    logic [15:0] c1_i;
    logic [15:0] c1_q;
    logic [11:0] x_i;
    logic [11:0] x_q;
    logic [11:0] csi;
    logic [15:0] c0_new_i;
    logic [15:0] c0_new_q;
    logic [15:0] c1_new_i;
    logic [15:0] c1_new_q;
    logic [2:0]  spare;
  } line_t;

  line_t       lines [MaxTones];
  logic [31:0] count [1];
  int          errors = 0;
  int          cycle = 0;
  int          advancing = 0;

  task automatic fail(input string what);
    if (errors < 20) $display("BENCH FAIL at cycle %0d: %s", cycle, what);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (advance) advancing <= advancing + 1;
  end

  // Expectations, filled as tones are presented and emptied as they are seen
  int   output_queue [$];
  int   write_tone_queue [$];
  int   write_ant_queue [$];
  int   take_advancing [$];
  int   take_cycle [$];
  int   push_cycle [MaxTones];
  int   pushed = 0;
  int   outputs_seen = 0;
  int   writes_seen = 0;
  int   exact_latency_checks = 0;
  bit   stall_free = 1'b1;
  bit   ready_before = 1'b0;
  int   tone_base = 0;

  // Outputs: order, values, and holding while stalled
  logic [42:0] held_output;
  logic        held_valid = 1'b0;

  // Monitors sample just after the falling edge, where the drivers change
  always @(negedge clk) begin
    #1;
    if (!core_rst_n) begin
      if (out_valid || c_write) fail("output in reset");
      held_valid = 1'b0;
    end else begin
      if (held_valid && (!out_valid || {out_last, out_tone, out_csi, out_q, out_i} != held_output)) begin
        fail("output changed while stalled");
      end
      held_valid = out_valid && !out_ready;
      held_output = {out_last, out_tone, out_csi, out_q, out_i};

      if (out_valid && out_ready) begin
        if (output_queue.size() == 0) begin
          fail("output without a tone");
        end else begin
          int n;
          line_t want;
          n = output_queue.pop_front();
          want = lines[n];
          if (out_i != want.x_i || out_q != want.x_q || out_csi != want.csi || out_tone != want.tone ||
              out_last != want.last) begin
            fail($sformatf("tone %0d: got %h %h %h %0d %b, expected %h %h %h %0d %b", n, out_i, out_q, out_csi,
                           $signed(out_tone), out_last, want.x_i, want.x_q, want.csi, $signed(want.tone),
                           want.last));
          end
          outputs_seen++;
        end
      end

      if (c_write) begin
        if (write_tone_queue.size() == 0) begin
          fail("write without an update");
        end else begin
          int n;
          int a;
          line_t want;
          logic [31:0] data;
          n = write_tone_queue.pop_front();
          a = write_ant_queue.pop_front();
          want = lines[n];
          data = (a == 0) ? {want.c0_new_i, want.c0_new_q} : {want.c1_new_i, want.c1_new_q};
          if (c_addr != 7'(2 * want.d + a) || c_data != data) begin
            fail($sformatf("tone %0d antenna %0d: write %0d %h, expected %0d %h", n, a, c_addr, c_data,
                           2 * want.d + a, data));
          end
          if (n - tone_base < pushed && cycle + 1 - push_cycle[n - tone_base] > WriteLimit) begin
            fail($sformatf("tone %0d: write %0d cycles after the skid buffer", n, cycle + 1 - push_cycle[n - tone_base]));
          end
          writes_seen++;
        end
      end
    end
  end

  // Fixed latency: nine advancing edges from the antenna-1 take to the skid
  // buffer, and exactly nine edges when nothing stalled
  always @(negedge clk) begin
    #1;
    if (core_rst_n) begin
      if (!advance && ready_before) fail("advance low although the demapper took the last tone");
      ready_before = out_ready;
      if (!advance || !out_ready) stall_free = 1'b0;
      if (beat_valid && advance && beat_ant) begin
        take_advancing.push_back(advancing + 1);
        take_cycle.push_back(cycle + 1);
      end
      if (dut.push) begin
        if (take_advancing.size() == 0) begin
          fail("tone in the skid buffer without a take");
        end else begin
          int taken_at;
          int taken_cycle;
          taken_at = take_advancing.pop_front();
          taken_cycle = take_cycle.pop_front();
          if (advancing + 1 - taken_at != 9) fail($sformatf("%0d advancing edges to the skid", advancing + 1 - taken_at));
          if (stall_free) begin
            exact_latency_checks++;
            if (cycle + 1 - taken_cycle != 9) fail($sformatf("%0d edges to the skid", cycle + 1 - taken_cycle));
          end
        end
        push_cycle[pushed] = cycle + 1;
        pushed++;
      end
      if (dut.u_refiner.valid_slice && dut.u_refiner.valid_decision) fail("refiner passes collide");
    end
  end

  // Reciprocal of every tone against the specification's four steps, from the
  // antenna-sum register to the refined value
  function automatic longint reciprocal_of(input logic [32:0] power);
    int     exponent;
    longint normalized;
    longint seed;
    longint product;
    exponent = 0;
    for (int b = 0; b < 33; b++) if (power[b]) exponent = b;
    normalized = (exponent >= 15) ? longint'(power) >> (exponent - 15) : longint'(power) << (15 - exponent);
    seed = longint'(lugworm_pkg::ReciprocalSeed[normalized[14:9]]);
    product = (normalized * seed) >> 15;
    return (seed * (65536 - product)) >> 15;
  endfunction

  longint reciprocal_queue [$];
  int     reciprocal_checks = 0;

  always @(negedge clk) begin
    #1;
    if (!core_rst_n) begin
      reciprocal_queue.delete();
    end else if (advance) begin
      if (dut.valid7) begin
        longint want;
        want = reciprocal_queue.pop_front();
        if (want >= 0) begin
          reciprocal_checks++;
          if (longint'(dut.reciprocal7) != want) fail($sformatf("reciprocal %0d, expected %0d", dut.reciprocal7, want));
        end
      end
      if (dut.valid3) reciprocal_queue.push_back(dut.power3 == 0 ? -1 : reciprocal_of(dut.power3));
    end
  end

  // Present one beat and hold it until it is taken
  task automatic present(input int n, input logic ant);
    line_t line;
    line = lines[n];
    beat_valid = 1'b1;
    beat_ant = ant;
    beat_y_i = ant ? line.y1_i : line.y0_i;
    beat_y_q = ant ? line.y1_q : line.y0_q;
    beat_h_i = ant ? line.h1_i : line.h0_i;
    beat_h_q = ant ? line.h1_q : line.h0_q;
    beat_c_i = ant ? line.c1_i : line.c0_i;
    beat_c_q = ant ? line.c1_q : line.c0_q;
    beat_d = line.d;
    beat_tone = line.tone;
    beat_last = line.last;
    beat_update = line.update;
    while (!advance) @(negedge clk);
    @(negedge clk);
    beat_valid = 1'b0;
    beat_ant = $urandom_range(1);
    beat_y_i = 16'($urandom);
    beat_h_i = 16'($urandom);
  endtask

  task automatic expect_tone(input int n);
    output_queue.push_back(n);
    if (lines[n].update) begin
      write_tone_queue.push_back(n);
      write_ant_queue.push_back(0);
      write_tone_queue.push_back(n);
      write_ant_queue.push_back(1);
    end
  endtask

  // Wait for every output, and for every write unless the settings may change
  // under the refiner's last passes, as they do at a packet start
  task automatic drain(input bit outputs_only);
    int waited;
    waited = 0;
    while ((output_queue.size() != 0 || (!outputs_only && write_tone_queue.size() != 0)) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000) fail("pipeline did not drain");
    if (!outputs_only) repeat (4) @(negedge clk);
  endtask

  // out_ready patterns by configuration group
  int stall_mode = 0;

  always @(negedge clk) begin
    case (stall_mode)
      0: out_ready = 1'b1;
      1: out_ready = ($urandom_range(3) != 0);
      2: out_ready = ($urandom_range(1) == 0);
      default: out_ready = (cycle % 64) < 20;
    endcase
  end

  initial begin
    string path;
    int tones;
    int group;
    bit reset_done;

    if (!$value$plusargs("vectors=%s", path)) path = "combiner";
    $readmemh({path, "/tones.hex"}, lines);
    $readmemh({path, "/count.hex"}, count);
    tones = count[0];
    if (tones == 0 || tones > MaxTones) begin
      fail("no vectors");
      $finish;
    end

    repeat (3) @(negedge clk);
    core_rst_n = 1'b1;
    if (!advance) fail("advance low after reset");

    group = 0;
    reset_done = 1'b0;
    for (int n = 0; n < tones; n++) begin
      // New configuration only with the pipeline empty, as at a packet start
      if (n == 0 || lines[n].mod != lines[n - 1].mod || lines[n].mu_shift != lines[n - 1].mu_shift ||
          lines[n].csi_shift != lines[n - 1].csi_shift) begin
        drain(group % 2 == 1);
        cfg_mod = lines[n].mod;
        cfg_mu_shift = lines[n].mu_shift;
        cfg_csi_shift = lines[n].csi_shift;
        stall_mode = (group == 0) ? 0 : group % 4;
        group++;
      end

      // One core reset in mid-stream, with the tones in flight discarded
      if (!reset_done && group == 6 && lines[n].tone[0]) begin
        repeat ($urandom_range(6)) @(negedge clk);
        core_rst_n = 1'b0;
        output_queue.delete();
        write_tone_queue.delete();
        write_ant_queue.delete();
        take_advancing.delete();
        take_cycle.delete();
        repeat (2) @(negedge clk);
        core_rst_n = 1'b1;
        tone_base = n;
        pushed = 0;
        reset_done = 1'b1;
      end

      expect_tone(n);
      repeat ($urandom_range(3) == 0 ? $urandom_range(4) : 0) @(negedge clk);
      present(n, 1'b0);
      repeat ($urandom_range(3) == 0 ? $urandom_range(3) : 0) @(negedge clk);
      present(n, 1'b1);
    end
    drain(1'b0);

    if (!reset_done) fail("no reset in the run");
    if (exact_latency_checks == 0) fail("latency never checked");
    if (reciprocal_checks < 32768) fail("reciprocal not checked for every g");
    $display("tones %0d, outputs %0d, writes %0d, exact latency checks %0d, reciprocal checks %0d", tones, outputs_seen,
             writes_seen, exact_latency_checks, reciprocal_checks);
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

  initial begin
    #10ms;
    fail("watchdog");
    $finish;
  end

endmodule
