// Runs one generated case through the top and compares the output with the model

module lugworm_cases_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic        in_ant = 1'b0;
  logic [5:0]  in_tone = '0;
  logic [1:0]  in_type = '0;
  logic        in_last = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [11:0] out_csi;
  logic [5:0]  out_tone;
  logic        out_last;
  logic        osc_valid;
  logic [15:0] osc_word;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [7:0]  paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [7:0]  scan_out;

  lugworm dut (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .in_valid(in_valid), .in_ready(in_ready), .in_i(in_i), .in_q(in_q), .in_ant(in_ant), .in_tone(in_tone),
    .in_type(in_type), .in_last(in_last),
    .out_valid(out_valid), .out_ready(out_ready), .out_i(out_i), .out_q(out_q), .out_csi(out_csi),
    .out_tone(out_tone), .out_last(out_last),
    .osc_valid(osc_valid), .osc_word(osc_word),
    .pclk(pclk), .presetn(presetn), .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr),
    .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr)
  );

  always #6.25 clk = !clk;
  always #10 pclk = !pclk;

  // Case files
  string       folder;
  logic [33:0] input_lines [65536];
  logic [42:0] expect_lines [32768];
  logic [15:0] osc_lines [256];
  logic [31:0] config_lines [64];
  logic [31:0] packet_lines [64];
  int          input_count;
  int          expect_count;
  logic [31:0] counts [3];
  int          packets;
  int          exact;
  int          stall;
  int          gaps;
  int          burst;

  string       post_folder;
  int          phase;

  task automatic load(input string name);
    $readmemh({name, "/count.hex"}, counts);
    input_count = counts[0];
    expect_count = counts[1];
    $readmemh({name, "/input.hex"}, input_lines);
    $readmemh({name, "/expect.hex"}, expect_lines);
    $readmemh({name, "/osc.hex"}, osc_lines);
    $readmemh({name, "/config.hex"}, config_lines);
    $readmemh({name, "/packets.hex"}, packet_lines);
    // Unread entries keep the old file's values, and packet starts only rise
    packets = 1;
    while (packets < 64 && packet_lines[packets] > packet_lines[packets - 1] && packet_lines[packets] < counts[0]) begin
      packets++;
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/latency_m4";
    end
    if (!$value$plusargs("post=%s", post_folder)) begin
      post_folder = "";
    end
    exact = $test$plusargs("exact");
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    if (!$value$plusargs("gaps=%d", gaps)) begin
      gaps = 0;
    end
    if (!$value$plusargs("burst=%d", burst)) begin
      burst = 0;
    end
    phase = 0;
    load(folder);
  end

  // APB write
  task automatic apb_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge pclk);
    psel <= 1'b1;
    pwrite <= 1'b1;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    while (!pready) begin
      @(posedge pclk);
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  // Input stream, pausing at each packet until its CONFIG is written
  int line = 0;
  int packet = 0;
  int configured = -1;
  int edges = 0;
  int latency_worst = 0;
  int latency_count = 0;
  int midamble_edge = -1;
  int errors = 0;
  int outputs = 0;
  int osc_seen = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  task automatic configure_packets();
    packet = 0;
    configured = -1;
    while (packet < packets) begin
      wait (line >= int'(packet_lines[packet]) - 40 || line == int'(packet_lines[packet]));
      if (packet > 0) begin
        wait (line > int'(packet_lines[packet - 1]) + 120 || line == int'(packet_lines[packet]));
      end
      apb_write(8'h00, config_lines[packet]);
      configured = packet;
      packet++;
    end
  endtask

  // With a second folder the core is reset once the first one has been fed, and the second starts afresh
  int first_outputs = 0;
  int first_errors = 0;

  initial begin
    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    configure_packets();
    if (post_folder != "") begin
      wait (line == input_count);
      repeat (40) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (2) @(posedge clk);
      @(negedge clk);
      first_outputs = outputs;
      first_errors = errors;
      load(post_folder);
      phase = 1;
      line = 0;
      outputs = 0;
      errors = 0;
      osc_seen = 0;
      rst_n = 1'b1;
      configure_packets();
    end
  end

  logic presented;
  logic first_midamble_tone;

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      line <= line + 1;
    end
  end

  always @(negedge clk) begin
    automatic int next = line;
    automatic logic [33:0] word;
    if (rst_n && next < input_count) begin
      automatic int next_packet = 0;
      for (int p = 0; p < packets; p++) begin
        if (int'(packet_lines[p]) <= next) begin
          next_packet = p;
        end
      end
      if (((next < int'(packet_lines[0])) || (configured >= next_packet)) && (in_valid || gaps == 0 || ($urandom % 100) >= gaps)) begin
        word = input_lines[next];
        in_valid <= 1'b1;
        in_last <= word[33];
        in_type <= word[32:31];
        in_tone <= word[30:25];
        in_ant <= word[24];
        in_q <= word[23:12];
        in_i <= word[11:0];
      end else begin
        in_valid <= 1'b0;
      end
    end else begin
      in_valid <= 1'b0;
    end
    // Bursts hold the demapper off for the given number of cycles at every 173rd edge
    if (burst != 0) begin
      out_ready <= (edges % 173) >= burst;
    end else if (stall != 0) begin
      out_ready <= ($urandom % 100) >= stall;
    end
  end

  // Latency from the first cycle a midamble's first tone is presented to the first output accepted after it
  assign first_midamble_tone = in_valid && (in_type == 2'd1) && (in_tone == 6'h24) && !in_ant;

  always @(posedge clk) begin
    if (first_midamble_tone && !presented) begin
      presented <= 1'b1;
      midamble_edge <= edges;
    end
    if (!first_midamble_tone) begin
      presented <= 1'b0;
    end
    if (out_valid && out_ready) begin
      if (midamble_edge >= 0) begin
        $display("LATENCY %0d", edges - midamble_edge);
        latency_count <= latency_count + 1;
        if (edges - midamble_edge > latency_worst) begin
          latency_worst <= edges - midamble_edge;
        end
        midamble_edge <= -1;
      end
      if (outputs >= expect_count) begin
        $display("ERROR extra output %h", {out_last, out_tone, out_csi, out_q, out_i});
        errors <= errors + 1;
      end else if (exact ? ({out_last, out_tone, out_csi, out_q, out_i} !== expect_lines[outputs])
                         : ({out_last, out_tone} !== expect_lines[outputs][42:36])) begin
        if (errors < 20) begin
          $display("ERROR output %0d: %h expected %h", outputs, {out_last, out_tone, out_csi, out_q, out_i},
                   expect_lines[outputs]);
        end
        errors <= errors + 1;
      end
      outputs <= outputs + 1;
    end
    if (osc_valid) begin
      if (osc_seen < int'(counts[2]) && osc_word !== osc_lines[osc_seen]) begin
        $display("ERROR osc %0d: %h expected %h", osc_seen, osc_word, osc_lines[osc_seen]);
        errors <= errors + 1;
      end
      osc_seen <= osc_seen + 1;
    end
  end

  // Cycle trace for debugging
  int trace_cycles;

  initial begin
    if (!$value$plusargs("trace=%d", trace_cycles)) begin
      trace_cycles = 0;
    end
  end

  always @(posedge clk) begin
    if (edges < trace_cycles && edges > trace_cycles - 40) begin
      $display("edge %0d rst %b ready %b valid %b line %0d free %b drain %b held %b hold %b wait %b tone %b out %b%b adv %b",
               edges, dut.core_rst_n, in_ready, in_valid, line, dut.slot_free, dut.drain_busy, dut.block_held,
               dut.handoff_hold, dut.u_input.waiting, dut.tone_valid, out_valid, out_ready, dut.advance);
      $display("  records %0d issue %0d fetch %0d kind %0d count %0d symbol %0d index %0d word %b estimate %b handoff %b",
               dut.u_interpolator.record_write, dut.u_interpolator.issue_record, dut.u_interpolator.fetch_record,
               dut.u_interpolator.issue_kind, dut.u_interpolator.issue_count, dut.u_interpolator.issue_symbol,
               dut.u_interpolator.issue_index, dut.word_valid, dut.u_interpolator.estimate_valid, dut.handoff_valid);
    end
  end

  // Faults injected once to see the review assertions fire: r7 puts the estimator on E's read port during a fetch,
  // r8 lands a correction write on a block start, r10 drops in_ready at a symbol boundary
  string fault;
  bit    injected = 1'b0;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end
  end

  always @(negedge clk) begin
    if (!injected && fault == "r7" && dut.u_interpolator.request_prev) begin
      injected = 1'b1;
      force dut.e_p1_en = 1'b1;
      @(negedge clk);
      release dut.e_p1_en;
    end
    if (!injected && fault == "r8" && dut.u_interpolator.block_start) begin
      injected = 1'b1;
      force dut.c_write = 1'b1;
      @(negedge clk);
      release dut.c_write;
    end
    if (!injected && fault == "r10" && dut.u_input.boundary && line > 200) begin
      injected = 1'b1;
      force dut.u_input.ready_q = 1'b0;
      @(negedge clk);
      release dut.u_input.ready_q;
    end
  end

  // Beats handed to the combiner
  int beat_limit;
  int beats = 0;

  initial begin
    if (!$value$plusargs("beats=%d", beat_limit)) begin
      beat_limit = 0;
    end
  end

  always @(posedge clk) begin
    if (dut.beat_valid && dut.advance) begin
      if (beats < beat_limit) begin
        $display("BEAT %0d h %0d %0d c %0d %0d y %0d %0d", beats, dut.beat_h_i, dut.beat_h_q, dut.beat_c_i, dut.beat_c_q,
                 dut.beat_y_i, dut.beat_y_q);
      end
      beats <= beats + 1;
    end
  end

  // End when every expected tone has left or the stream has gone quiet
  initial begin
    automatic int quiet = 0;
    wait (rst_n);
    wait (phase == 1 || post_folder == "");
    while (quiet < 3000) begin
      @(posedge clk);
      quiet = (out_valid || (line < input_count)) ? 0 : quiet + 1;
      if (edges > 2000000) begin
        break;
      end
    end
    $display("CASE %s%s lines %0d of %0d outputs %0d of %0d osc %0d of %0d errors %0d worst latency %0d over %0d",
             folder, (post_folder == "") ? "" : {" then ", post_folder}, line, input_count, outputs, expect_count, osc_seen, counts[2], errors,
             latency_worst, latency_count);
    if (post_folder != "") begin
      $display("BEFORE RESET outputs %0d errors %0d", first_outputs, first_errors);
    end
    if (first_errors == 0 && errors == 0 && outputs == expect_count && line == input_count && osc_seen == int'(counts[2])) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
