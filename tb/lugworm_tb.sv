// Self-checking testbench of lugworm; +test=NAME selects the run
module lugworm_tb;

  import lugworm_tb_pkg::*;

  localparam int WATCHDOG_EDGES = 20000;
  localparam int LIMIT_EDGES = 3000000;

  // Clocks and resets
  real period_ns;
  real pclk_period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  int pclk_edge;
  int core_release_edge;
  int core_quiet_until;
  int apb_release_edge;
  int apb_quiet_until;

  // Ports
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        in_valid;
  logic        in_ready;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        in_ant;
  logic [5:0]  in_tone;
  logic [1:0]  in_type;
  logic        in_last;
  logic        out_valid;
  logic        out_ready;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [11:0] out_csi;
  logic [5:0]  out_tone;
  logic        out_last;
  logic        osc_valid;
  logic [15:0] osc_word;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [7:0]  paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  lugworm dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_ant    (in_ant),
    .in_tone   (in_tone),
    .in_type   (in_type),
    .in_last   (in_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_csi   (out_csi),
    .out_tone  (out_tone),
    .out_last  (out_last),
    .osc_valid (osc_valid),
    .osc_word  (osc_word),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr)
  );

  lugworm_tb_source source (
    .clk      (clk),
    .in_ready (in_ready),
    .in_valid (in_valid),
    .in_i     (in_i),
    .in_q     (in_q),
    .in_ant   (in_ant),
    .in_tone  (in_tone),
    .in_type  (in_type),
    .in_last  (in_last)
  );

  lugworm_tb_sink sink (
    .clk       (clk),
    .rst_n     (rst_n),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_csi   (out_csi),
    .out_tone  (out_tone),
    .out_last  (out_last)
  );

  // Clock generation; pclk starts at an offset and is asynchronous to clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    if (!$value$plusargs("pclk_period_ns=%f", pclk_period_ns))
      pclk_period_ns = 20.0;
    clk = 0;
    forever begin
      #(period_ns / 2.0 * 1ns);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 0;
    #(3.3ns);
    forever begin
      #(pclk_period_ns / 2.0 * 1ns);
      pclk = ~pclk;
    end
  end

  // Edge numbers: a rising edge sees the count of the edges before it
  always @(negedge clk) begin
    edge_count++;
    if (edge_count - progress_edge > WATCHDOG_EDGES) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (input line %0d, output %0d of %0d, word %0d of %0d)",
                     WATCHDOG_EDGES, source_next, sink_next, sink_end, osc_next, osc_end));
      finish_run();
    end
    if (edge_count > LIMIT_EDGES) begin
      fail("watchdog: run limit reached");
      finish_run();
    end
  end

  always @(negedge pclk)
    pclk_edge++;

  // From a random start the synchronized reset may have no falling edge, so the core's flops keep their start
  // values until the first rising edge of clk with rst_n low. The output checks wait for that edge.
  bit core_reset_acted;

  always @(posedge clk)
    if (!rst_n)
      core_reset_acted <= 1;

  // Outputs low in reset, including the cycle in which the synchronized reset ends
  always @(posedge clk) begin
    if (core_reset_acted && edge_count >= 1 && (!rst_n || edge_count <= core_quiet_until)) begin
      if (in_ready)
        fail("in_ready high while the core is in reset");
      if (out_valid)
        fail("out_valid high while the core is in reset");
      if (osc_valid)
        fail("osc_valid high while the core is in reset");
    end
  end

  // No APB transfer completes while the register file is in reset
  always @(posedge pclk) begin
    if (psel && penable && pready && (!presetn || pclk_edge <= apb_quiet_until))
      fail("pready high while the register file is in reset");
  end

  // Oscillator words, their order, timing and hold
  logic [15:0] osc_held;
  bit osc_known;
  int osc_trigger_line;

  always @(posedge clk) begin
    if (osc_valid) begin
      progress_edge = edge_count;
      if (core_reset_acted && osc_word[15:11] != {5{osc_word[11]}})
        fail($sformatf("oscillator word %0d is outside the 12-bit range", $signed(osc_word)));
      if (osc_check) begin
        if (osc_next >= osc_end) begin
          fail($sformatf("oscillator word %0d with none expected", $signed(osc_word)));
        end else begin
          if (osc_word != osc_line[osc_next][15:0])
            fail_value($sformatf("oscillator word %0d is %0d, expected %0d", osc_next, $signed(osc_word),
                                 $signed(osc_line[osc_next][15:0])));
          osc_trigger_line = osc_next < parsed_osc ? osc_trigger[osc_next] : -1;
          if (osc_trigger_line >= 0) begin
            if (accept_edge[osc_trigger_line] < 0 || accept_edge[osc_trigger_line] >= edge_count)
              fail($sformatf("oscillator word %0d before the first tone of its data symbol", osc_next));
            else if (edge_count - accept_edge[osc_trigger_line] > 64)
              fail($sformatf("oscillator word %0d came %0d cycles after the first tone of its data symbol",
                             osc_next, edge_count - accept_edge[osc_trigger_line]));
          end
          osc_next++;
        end
      end
    end else if (osc_known && rst_n && osc_word != osc_held) begin
      fail("osc_word changed without osc_valid");
    end
    osc_held = osc_word;
    osc_known = rst_n;
  end

  // Demapper stalls placed inside midambles and at packet ends
  bit stall_plan;
  int stall_scan;
  int stall_midamble;
  int stall_points [6] = '{0, 13, 40, 77, 100, 111};
  int stall_position;
  int stall_count;
  bit stall_long_done;

  always @(negedge clk) begin
    while (stall_scan < EXTRA_FIRST && accept_edge[stall_scan] >= 0) begin
      if (stall_plan) begin
        if (line_midamble[stall_scan])
          stall_midamble++;
        stall_position = line_position[stall_scan];
        if (line_symbol[stall_scan] == 1
            && (stall_position == stall_points[stall_midamble % 6]
                || stall_position == stall_points[(stall_midamble + 2) % 6])) begin
          sink_stall_until = edge_count + 30 + (stall_midamble * 11 + stall_position) % 37;
          stall_count++;
        end
        if (input_line[stall_scan][33] && stall_position == 111) begin
          sink_stall_until = edge_count + 250;
          stall_count++;
        end

        // One stall long enough to fill the data buffer
        if (line_symbol[stall_scan] == 0 && stall_position == 0 && stall_midamble == 2 && !stall_long_done) begin
          sink_stall_until = edge_count + 3000;
          stall_long_done = 1;
          stall_count++;
        end
      end
      stall_scan++;
    end
  end

  // APB master
  bit apb_busy;
  bit apb_mid_packet;
  bit apb_reserved_bits;

  task automatic apb_lock();
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1;
  endtask

  task automatic apb_unlock();
    apb_busy = 0;
  endtask

  // APB signals change on the falling edge of pclk and are sampled on the rising edge, because signals
  // assigned in a task right after a rising edge reach the design at that same edge in the simulator.
  task automatic apb_setup(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(negedge pclk);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = data;
  endtask

  task automatic apb_access();
    @(negedge pclk);
    penable = 1;
  endtask

  // Waits for pready from the rising edge that ends the first access cycle on
  task automatic apb_complete(output logic [31:0] read_data, output bit error, output int waits);
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready)
        break;
      waits++;
      if (waits > 2000) begin
        fail($sformatf("APB access to 0x%02h never completed", paddr));
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    progress_edge = edge_count;
    @(negedge pclk);
    psel = 0;
    penable = 0;
    pwrite = 1'($urandom);
    paddr = 8'($urandom);
    pwdata = $urandom;
  endtask

  // A whole transfer, set up from the next falling edge of pclk; the caller holds the lock
  task automatic apb_cycle(input bit write, input logic [7:0] address, input logic [31:0] data,
                           output logic [31:0] read_data, output bit error, output int waits);
    apb_setup(write, address, data);
    apb_access();
    apb_complete(read_data, error, waits);
  endtask

  task automatic apb_checked(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, input bit expect_error);
    bit error;
    int waits;
    apb_lock();
    apb_cycle(write, address, data, read_data, error, waits);
    apb_unlock();
    if (write && !error && address == 8'h00)
      config_shadow = data & CONFIG_MASK;
    if (waits != 0)
      fail($sformatf("APB access to 0x%02h took %0d wait states", address, waits));
    if (error != expect_error)
      fail($sformatf("APB access to 0x%02h gave pslverr %0d", address, error));
    if (expect_error && !write && read_data != 0)
      fail($sformatf("APB read of 0x%02h with pslverr returned 0x%08h", address, read_data));
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] unused;
    apb_checked(1, address, data, unused, expect_error);
  endtask

  task automatic apb_expect(input logic [7:0] address, input logic [31:0] expected, input bit expect_error = 0);
    logic [31:0] value;
    apb_checked(0, address, 0, value, expect_error);
    if (!expect_error && value != expected)
      fail($sformatf("APB read of 0x%02h returned 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  // CONFIG against what the register file should hold when the read is made
  task automatic apb_expect_config();
    logic [31:0] value;
    logic [31:0] expected;
    bit error;
    int waits;
    apb_lock();
    expected = config_shadow;
    apb_cycle(0, 8'h00, 0, value, error, waits);
    apb_unlock();
    if (waits != 0 || error || value != expected)
      fail($sformatf("CONFIG read: %0d wait states, pslverr %0d, 0x%08h, expected 0x%08h", waits, error, value,
                     expected));
  endtask

  task automatic pclk_wait(int cycles);
    repeat (cycles)
      @(posedge pclk);
  endtask

  task automatic clk_wait(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic posedge_number(int edge_number);
    @(posedge clk);
    while (edge_count < edge_number)
      @(posedge clk);
  endtask

  // Resets; each is released a whole number of its own clock's periods after it was asserted
  realtime core_assert_time;
  realtime apb_assert_time;

  always @(negedge rst_n) begin
    #(0.1 * period_ns * 1ns);
    if (core_reset_acted && !rst_n && (in_ready || out_valid || osc_valid))
      fail("stream outputs still high after rst_n fell");
  end

  task automatic core_reset_assert();
    rst_n = 0;
    core_assert_time = $realtime;
    sink_end = sink_next;
    osc_check = 0;
    source_start_edge = LIMIT_EDGES;
  endtask

  task automatic core_reset_release(int low_cycles);
    if (core_assert_time + low_cycles * period_ns * 1ns > $realtime)
      #(core_assert_time + low_cycles * period_ns * 1ns - $realtime);
    rst_n = 1;
    core_release_edge = clk ? edge_count + 1 : edge_count;
    core_quiet_until = core_release_edge + (test_mode ? 0 : 2);
  endtask

  task automatic apb_reset_assert();
    presetn = 0;
    apb_assert_time = $realtime;
    config_shadow = CONFIG_RESET;
  endtask

  task automatic apb_reset_release(int low_cycles);
    if (apb_assert_time + low_cycles * pclk_period_ns * 1ns > $realtime)
      #(apb_assert_time + low_cycles * pclk_period_ns * 1ns - $realtime);
    presetn = 1;
    apb_release_edge = pclk ? pclk_edge + 1 : pclk_edge;
    apb_quiet_until = apb_release_edge + (test_mode ? -1 : 1);
  endtask

  // First edges after a reset that may see a transfer. With test_mode high each reset ends at its pin
  // instead of two edges of its own clock later.
  function automatic int first_core_edge();
    return core_release_edge + (test_mode ? 1 : 3);
  endfunction

  function automatic int first_apb_edge();
    return apb_release_edge + (test_mode ? 0 : 2);
  endfunction

  // The chosen resets at their minimum lengths, from 0.3 of a cycle after the next rising edge of clk. A
  // core reset restarts the source at line resume, presented in the first cycle after the reset ends, and
  // lets it run to resume_end, or to where it was allowed before if resume_end is negative.
  task automatic reset_pulse(bit core, bit apb, int resume, int resume_end);
    int saved_end;
    int saved_limit;
    if (apb)
      apb_lock();
    @(posedge clk);
    #(0.3 * period_ns * 1ns);
    if (core)
      core_reset_assert();
    if (apb)
      apb_reset_assert();
    fork
      if (core) begin
        saved_end = source_end;
        saved_limit = source_limit;
        source_jump(resume);
        source_end = resume_end < 0 ? saved_end : resume_end;
        source_limit = resume_end < 0 ? saved_limit : resume_end;
        core_reset_release(2);
        source_start_edge = first_core_edge();
      end
      if (apb)
        apb_reset_release(2);
    join
    if (apb)
      apb_unlock();
  endtask

  // A tone presented in the first cycle after the reset ends is accepted there
  task automatic check_first_tone_after_reset(int line);
    int first_edge;
    first_edge = first_core_edge();
    posedge_number(first_edge + 1);
    if (present_edge[line] != first_edge)
      fail($sformatf("testbench did not present line %0d in the first cycle after reset", line));
    else if (accept_edge[line] != first_edge)
      fail("tone presented in the first cycle after the core reset was not accepted there");
  endtask

  // An APB read whose setup phase is the first cycle after the register file's reset ends
  task automatic first_read_after_apb_reset(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bit error;
    int waits;
    apb_lock();
    @(posedge pclk);
    while (pclk_edge < first_apb_edge())
      @(posedge pclk);
    if (pclk_edge != first_apb_edge())
      fail("testbench missed the first cycle after presetn");
    apb_cycle(0, address, 0, value, error, waits);
    apb_unlock();
    if (waits != 0 || error)
      fail($sformatf("first APB access after presetn took %0d wait states, pslverr %0d", waits, error));
    if (value != expected)
      fail($sformatf("first APB read of 0x%02h after presetn returned 0x%08h, expected 0x%08h", address, value,
                     expected));
  endtask

  // Stream control. Nothing is presented after a jump until the caller moves source_end and source_limit.
  task automatic source_jump(int line);
    source_end = line;
    source_limit = line;
    source_jump_line = line;
    source_restart = 1;
    @(posedge clk);
    while (source_restart)
      @(posedge clk);
  endtask

  task automatic expect_range(int first_output, int end_output, int first_osc, int end_osc, int compare);
    sink_next = first_output;
    sink_end = end_output;
    sink_compare = compare;
    osc_next = first_osc;
    osc_end = end_osc;
    osc_check = compare == COMPARE_EXACT;
  endtask

  task automatic clear_marks();
    for (int i = 0; i < MAX_INPUT; i++) begin
      present_edge[i] = -1;
      accept_edge[i] = -1;
    end
    for (int j = 0; j < MAX_EXPECT; j++)
      output_edge[j] = -1;
  endtask

  // CONFIG of one packet, read back through the field mask
  task automatic write_config(int packet);
    logic [31:0] value;
    value = config_line[packet][31:0];
    if (apb_reserved_bits)
      value |= $urandom & ~CONFIG_MASK;
    apb_write(8'h00, value);
    apb_expect(8'h00, value & CONFIG_MASK);
  endtask

  int config_delay_lines;
  bit config_skip_first;

  // Presents lines first to last - 1, writing each packet's CONFIG before its training symbol
  task automatic present_lines(int first, int last);
    int first_packet;
    int last_packet;
    int wait_line;
    logic [31:0] junk;
    first_packet = -1;
    last_packet = -1;
    for (int p = 0; p < parsed_packets && p < MAX_PACKETS; p++)
      if (packet_first_line[p] >= first && packet_first_line[p] < last) begin
        if (first_packet < 0)
          first_packet = p;
        last_packet = p;
      end
    source_end = last;
    if (first_packet < 0) begin
      source_limit = last;
    end else begin
      source_limit = packet_first_line[first_packet];
      for (int p = first_packet; p <= last_packet; p++) begin
        if (p > first_packet) begin
          wait_line = packet_first_line[p];
          if (packet_first_line[p - 1] + config_delay_lines < wait_line)
            wait_line = packet_first_line[p - 1] + config_delay_lines;
          while (source_next < wait_line)
            @(posedge clk);
        end
        if (apb_mid_packet && p > first_packet) begin
          junk = $urandom;
          apb_write(8'h00, junk);
          apb_expect(8'h00, junk & CONFIG_MASK);
        end
        if (!(config_skip_first && p == first_packet))
          write_config(p);
        source_limit = p < last_packet ? packet_first_line[p + 1] : last;
      end
    end
    while (source_next < last)
      @(posedge clk);
  endtask

  task automatic wait_outputs(int settle = 200);
    while (sink_next < sink_end || (osc_check && osc_next < osc_end))
      @(posedge clk);
    clk_wait(settle);
  endtask

  // The whole loaded case, checked tone by tone
  task automatic run_case_pass();
    clear_marks();
    stall_scan = 0;
    expect_range(0, expect_count, 0, osc_count, COMPARE_EXACT);
    source_jump(0);
    source_check_drain = 1;
    present_lines(0, input_count);
    source_check_drain = 0;
    wait_outputs();
    if (open_at_end) begin
      reset_pulse(1, 0, EXTRA_FIRST, EXTRA_FIRST);
      clk_wait(8);
    end
  endtask

  // Latency and throughput from the recorded edges
  int worst_latency;
  int latency_count;
  int symbol_sum;
  int symbol_steps;

  function automatic int measure_latency();
    int latency;
    int pass_worst = -1;
    for (int i = 0; i < input_count; i++)
      if (line_midamble[i] && line_block_output[i] >= 0) begin
        if (present_edge[i] < 0 || output_edge[line_block_output[i]] < 0) begin
          fail($sformatf("midamble at line %0d or its block's first output was not seen", i));
        end else begin
          latency = output_edge[line_block_output[i]] - present_edge[i];
          latency_count++;
          if (latency > worst_latency)
            worst_latency = latency;
          if (latency > pass_worst)
            pass_worst = latency;
        end
      end
    return pass_worst;
  endfunction

  function automatic void measure_throughput();
    for (int s = 0; s + 1 < data_symbols && s + 1 < MAX_SYMBOLS; s++)
      if (symbol_block[s] == symbol_block[s + 1] && output_edge[52 * s] >= 0 && output_edge[52 * (s + 1)] >= 0) begin
        symbol_sum += output_edge[52 * (s + 1)] - output_edge[52 * s];
        symbol_steps++;
      end
  endfunction

  // Tones made by the testbench, discarded by the core while no packet is open
  function automatic void make_junk(int first, int count);
    for (int k = first; k < first + count; k++) begin
      input_line[k] = {30'd0, 1'b0, 2'd0, 6'd5, 1'b0, 12'($urandom), 12'($urandom)};
      present_edge[k] = -1;
      accept_edge[k] = -1;
    end
  endfunction

  task automatic present_junk(int count);
    make_junk(EXTRA_FIRST, count);
    source_jump(EXTRA_FIRST);
    source_start_edge = 0;
    source_end = EXTRA_FIRST + count;
    source_limit = EXTRA_FIRST + count;
    while (source_next < EXTRA_FIRST + count)
      @(posedge clk);
  endtask

  // Workload at 20 MHz pacing, demapper ready
  task automatic run_workload();
    real mean;
    load_case("workload_m16");
    source_pace = PACE_PERIOD;
    source_period = 320;
    sink_ready_percent = 100;
    source_check_boundary = 1;
    run_case_pass();
    void'(measure_latency());
    measure_throughput();
    if (symbol_steps == 0) begin
      fail("no pair of held symbols to measure");
    end else begin
      mean = real'(symbol_sum) / real'(symbol_steps);
      $display("held symbols: %0d steps, mean %0.2f cycles", symbol_steps, mean);
      $display("FIGURE symbol_cycles %0d", int'($ceil(mean)));
    end
  endtask

  // One case at 20 MHz and 10 MHz pacing and back to back
  task automatic run_latency(string name);
    int periods [3] = '{320, 640, 0};
    string pacing [3] = '{"20mhz", "10mhz", "back_to_back"};
    int pass_worst;
    load_case(name);
    sink_ready_percent = 100;
    source_check_boundary = 1;
    for (int pass = 0; pass < 3; pass++) begin
      source_pace = periods[pass] > 0 ? PACE_PERIOD : PACE_BACK_TO_BACK;
      source_period = periods[pass];
      run_case_pass();
      pass_worst = measure_latency();
      $display("pass %0d: worst latency so far %0d over %0d midambles", pass, worst_latency, latency_count);
      if (pass_worst < 0)
        fail({"no midamble latency measured at ", pacing[pass]});
      else
        $display("FIGURE latency_cycles_%s %0d", pacing[pass], pass_worst);
    end
  endtask

  // Demapper stalls inside midambles, then random stalls and input gaps as well
  task automatic run_stalls();
    load_case("stall_m8");
    stall_plan = 1;
    source_pace = PACE_BACK_TO_BACK;
    sink_ready_percent = 100;
    run_case_pass();
    source_pace = PACE_RANDOM;
    source_gap_percent = 30;
    source_gap_max = 8;
    sink_ready_percent = 45;
    stall_midamble = 0;
    stall_long_done = 0;
    run_case_pass();
    stall_plan = 0;
    $display("%0d demapper stalls of 30 cycles or more, %0d cycles with a tone waiting for in_ready", stall_count,
             source_wait_cycles);
  endtask

  // STATUS after each stretch of the sequence case, cleared bit by bit
  task automatic check_status(logic [3:0] expected);
    logic [3:0] remaining;
    apb_expect(8'h04, {28'd0, expected});
    remaining = expected;
    for (int b = 0; b < 4; b++)
      if (expected[b]) begin
        apb_write(8'h04, 32'd1 << b);
        remaining[b] = 0;
        apb_expect(8'h04, {28'd0, remaining});
      end
  endtask

  task automatic check_status_contains(logic [3:0] expected);
    logic [31:0] value;
    apb_checked(0, 8'h04, 0, value, 0);
    if ((value[3:0] & expected) != expected)
      fail($sformatf("STATUS is 0x%0h, expected at least 0x%0h", value, expected));
    apb_write(8'h04, 32'hF);
  endtask

  // The loaded case packet by packet, with STATUS read and cleared after each
  task automatic sequence_pass(bit stalls);
    int first;
    int last;
    clear_marks();
    stall_scan = 0;
    stall_midamble = 0;
    stall_long_done = 0;
    stall_plan = stalls;
    expect_range(0, expect_count, 0, osc_count, COMPARE_EXACT);
    apb_write(8'h04, 32'hF);
    apb_expect(8'h04, 0);
    source_jump(0);
    source_check_drain = 1;
    first = 0;
    for (int p = 0; p <= parsed_packets; p++) begin
      last = p < parsed_packets ? packet_first_line[p] : input_count;
      if (last > first) begin
        present_lines(first, last);
        clk_wait(100);
        pclk_wait(10);
        check_status(flags_between(first, last));
      end
      first = last;
    end
    source_check_drain = 0;
    wait_outputs();
    stall_plan = 0;
    $display("%s: %0d of %0d output tones, %0d oscillator words", case_name, sink_next, expect_count, osc_next);
  endtask

  task automatic run_sequence(bit stalls);
    source_pace = stalls ? PACE_RANDOM : PACE_BACK_TO_BACK;
    source_gap_percent = 20;
    source_gap_max = 6;
    sink_ready_percent = stalls ? 45 : 100;
    load_case("sequence");
    sequence_pass(stalls);
    build_zero_case();
    sequence_pass(stalls);
  endtask

  // Register map, pslverr, STATUS clearing, CONFIG per packet with writes in mid-packet
  task automatic run_apb();
    logic [31:0] pattern;
    apb_expect(8'h00, CONFIG_RESET);
    apb_expect(8'h04, 0);

    // Unmapped and unaligned addresses
    for (int a = 1; a < 256; a++)
      if (a != 4 && (a < 8 || a % 29 == 0 || a == 8'hFC))
        apb_expect(8'(a), 0, 1);
    apb_write(8'h01, 32'hFFFF_FFFF, 1);
    apb_write(8'h08, 32'hFFFF_FFFF, 1);
    apb_write(8'hFC, 32'hFFFF_FFFF, 1);
    apb_expect(8'h00, CONFIG_RESET);

    // CONFIG fields and reserved bits
    apb_write(8'h00, 32'hFFFF_FFFF);
    apb_expect(8'h00, CONFIG_MASK);
    apb_write(8'h00, 0);
    apb_expect(8'h00, 0);
    for (int k = 0; k < 8; k++) begin
      pattern = $urandom;
      apb_write(8'h00, pattern);
      apb_expect(8'h00, pattern & CONFIG_MASK);
    end

    // STATUS is write 1 to clear; other writes leave it
    present_junk(4);
    clk_wait(20);
    pclk_wait(10);
    apb_expect(8'h04, 1);
    apb_write(8'h04, 32'hFFFF_FFF0);
    apb_expect(8'h04, 1);
    apb_write(8'h05, 32'hF, 1);
    apb_write(8'h00, 32'hF);
    apb_expect(8'h04, 1);
    apb_write(8'h04, 1);
    apb_expect(8'h04, 0);

    // Events arriving on every cycle beat a clear
    fork
      present_junk(1500);
      begin
        for (int k = 0; k < 4; k++) begin
          pclk_wait(40);
          apb_write(8'h04, 1);
          pclk_wait(20);
          apb_expect(8'h04, 1);
        end
      end
    join
    clk_wait(40);
    pclk_wait(10);
    apb_write(8'h04, 1);
    pclk_wait(10);
    apb_expect(8'h04, 0);

    // The modes case
    load_case("modes");
    apb_reserved_bits = 1;
    apb_mid_packet = 1;
    source_pace = PACE_RANDOM;
    source_gap_percent = 10;
    source_gap_max = 4;
    sink_ready_percent = 85;
    run_case_pass();
    pclk_wait(10);
    apb_expect(8'h04, {28'd0, flags_between(0, input_count)});
    apb_mid_packet = 0;
    apb_reserved_bits = 0;
  endtask

  // The model cuts a _pre case where the reset falls, inside a symbol of the named type; otherwise the
  // reset goes to position 56 of the last such symbol
  function automatic int reset_line(int symbol_type);
    int line;
    line = input_count - 1;
    if (line_symbol[line] == symbol_type && line_position[line] > 0 && line_position[line] < 111)
      return line;
    line = input_count / 2;
    for (int i = 0; i < input_count; i++)
      if (line_symbol[i] == symbol_type && line_position[i] == 56)
        line = i;
    return line;
  endfunction

  // A core reset inside a _pre case, then its _post case from the first cycle after the reset. With
  // apb_in_reset, an APB read is under way as rst_n falls and CONFIG is written while it is low.
  task automatic reset_pre_post(string name, int symbol_type, int low_cycles, bit apb_in_reset);
    int line;
    logic [31:0] value;
    logic [31:0] config_value;
    bit error;
    int waits;

    load_case({name, "_pre"});
    clear_marks();
    source_pace = PACE_BACK_TO_BACK;
    sink_ready_percent = 100;
    expect_range(0, expect_count, 0, osc_count, COMPARE_EXACT);
    line = reset_line(symbol_type);
    source_jump(0);
    present_lines(0, line + 1);
    source_end = input_count;
    source_limit = input_count;

    if (apb_in_reset) begin
      apb_lock();
      apb_setup(0, 8'h00, 0);
    end
    @(posedge clk);
    #(0.3 * period_ns * 1ns);
    core_reset_assert();
    $display("%s_pre: %0d of %0d output tones before the reset at line %0d", name, sink_next, expect_count, line);

    load_case({name, "_post"});
    clear_marks();
    expect_range(0, 0, 0, 0, COMPARE_EXACT);
    config_value = packet_count > 0 ? config_line[0][31:0] : CONFIG_RESET;
    fork
      if (apb_in_reset) begin
        apb_access();
        apb_complete(value, error, waits);
        apb_unlock();
        if (waits != 0 || error || value != config_shadow)
          fail($sformatf("APB read under rst_n: %0d wait states, pslverr %0d, data 0x%08h", waits, error, value));
        apb_write(8'h00, config_value);
        if (rst_n)
          fail("testbench wrote CONFIG after rst_n had risen");
        apb_expect(8'h00, config_value & CONFIG_MASK);
      end
      begin
        source_jump(0);
        core_reset_release(low_cycles);
        source_start_edge = first_core_edge();
      end
    join

    expect_range(0, expect_count, 0, osc_count, COMPARE_EXACT);
    config_skip_first = apb_in_reset;
    fork
      present_lines(0, input_count);
      check_first_tone_after_reset(0);
      apb_expect_config();
    join
    config_skip_first = 0;
    wait_outputs();
    pclk_wait(10);
    check_status_contains(flags_between(0, input_count));
  endtask

  // presetn alone twice in packet 0, then both resets together in packet 1; packet 2 is checked exactly
  task automatic resets_in_traffic();
    int point;
    int second;
    logic [31:0] value;
    bit error;
    int waits;

    load_case("stall_m8");
    if (parsed_packets < 3) begin
      fail("stall_m8 has fewer than three packets");
      return;
    end
    clear_marks();
    source_pace = PACE_BACK_TO_BACK;
    sink_ready_percent = 100;
    config_delay_lines = 448;
    point = packet_first_line[0] + 112 * 2 + 56;
    second = packet_first_line[1] + 112 * 2 + 56;
    if (point >= packet_end_line(0) || second >= packet_end_line(1))
      fail("stall_m8 packets are too short for the reset run");
    expect_range(0, expect_count, 0, osc_count, COMPARE_EXACT);
    source_jump(0);
    fork
      present_lines(0, input_count);
      begin
        // presetn alone with the APB idle
        while (source_next < point)
          @(posedge clk);
        reset_pulse(0, 1, 0, -1);
        first_read_after_apb_reset(8'h00, CONFIG_RESET);
        apb_expect(8'h04, 0);

        // presetn alone with a read under way, which completes after the reset
        apb_lock();
        apb_setup(0, 8'h04, 0);
        #(0.2 * pclk_period_ns * 1ns);
        apb_reset_assert();
        apb_access();
        apb_reset_release(2);
        apb_complete(value, error, waits);
        apb_unlock();
        if (waits == 0 || error || value != 0)
          fail($sformatf("APB read across presetn: %0d wait states, pslverr %0d, data 0x%08h", waits, error, value));

        // Both together in packet 1; its rest is discarded and packet 2 starts afresh
        while (source_next < second)
          @(posedge clk);
        reset_pulse(1, 1, source_next, -1);
        fork
          check_first_tone_after_reset(source_jump_line);
          first_read_after_apb_reset(8'h00, CONFIG_RESET);
        join
        expect_range(packet_first_output[2], expect_count, packet_first_osc[2], osc_count, COMPARE_EXACT);
      end
    join
    wait_outputs();
    config_delay_lines = 112;
  endtask

  // Resets in each cycle of the status and configuration transfers between the clocks
  task automatic reset_sweep();
    int p;
    int first;
    int last;
    bit core;
    bit apb;

    load_case("modes");
    source_pace = PACE_BACK_TO_BACK;
    sink_ready_percent = 100;
    for (int d = 0; d < 16; d++)
      for (int kind = 0; kind < 3; kind++) begin
        core = kind != 1;
        apb = kind != 0;

        // A status event, the reset d cycles after its tone, then a fresh event must still arrive
        clear_marks();
        expect_range(0, 0, 0, 0, COMPARE_EXACT);
        present_junk(1);
        make_junk(EXTRA_FIRST + 1, 1);
        posedge_number(accept_edge[EXTRA_FIRST] + d);
        reset_pulse(core, apb, EXTRA_FIRST + 1, EXTRA_FIRST + 2);
        fork
          if (core)
            check_first_tone_after_reset(EXTRA_FIRST + 1);
          if (apb)
            first_read_after_apb_reset(8'h04, 0);
        join
        clk_wait(10);
        pclk_wait(10);
        apb_write(8'h04, 32'hF);
        pclk_wait(10);
        apb_expect(8'h04, 0);
        present_junk(1);
        clk_wait(10);
        pclk_wait(10);
        apb_expect(8'h04, 1);
        apb_write(8'h04, 32'hF);

        // A packet whose configuration is in flight when the reset comes
        p = (3 * d + kind) % parsed_packets;
        first = packet_first_line[p];
        last = packet_end_line(p);
        clear_marks();
        write_config(p);
        if (kind == 1)
          expect_range(packet_first_output[p], packet_end_output(p), 0, 0, COMPARE_LOOSE);
        else
          expect_range(packet_first_output[p], packet_first_output[p], 0, 0, COMPARE_EXACT);
        source_jump(first);
        source_start_edge = 0;
        source_end = last;
        source_limit = last;
        while (accept_edge[first] < 0)
          @(posedge clk);
        posedge_number(accept_edge[first] + d);
        if (kind == 1) begin
          reset_pulse(0, 1, 0, -1);
          first_read_after_apb_reset(8'h00, CONFIG_RESET);
          while (source_next < last)
            @(posedge clk);
          wait_outputs(50);
        end else begin
          make_junk(EXTRA_FIRST + 1, 1);
          if (kind == 2)
            reset_pulse(1, 1, EXTRA_FIRST + 1, EXTRA_FIRST + 2);
          else
            reset_pulse(1, 0, first, first + 1);
          fork
            check_first_tone_after_reset(source_jump_line);
            if (kind == 2)
              first_read_after_apb_reset(8'h00, CONFIG_RESET);
          join
        end

        // The packet again from its start, checked exactly; after rst_n alone the core fetches the
        // CONFIG that the register file still holds
        clear_marks();
        expect_range(packet_first_output[p], packet_end_output(p), packet_first_osc[p], packet_end_osc(p),
                     COMPARE_EXACT);
        config_skip_first = kind == 0;
        if (kind != 0)
          source_jump(first);
        present_lines(first, last);
        config_skip_first = 0;
        wait_outputs(50);
      end
  endtask

  // With test_mode high, each reset alone and both together in the middle of a packet, then the packet
  // again from its start. The synchronizers are bypassed, so a tone is accepted in the first cycle after
  // rst_n rises and an APB access completes in the first cycle after presetn rises.
  task automatic reset_bypass();
    int p;
    int first;
    int last;
    bit core;
    bit apb;

    load_case("modes");
    source_pace = PACE_BACK_TO_BACK;
    sink_ready_percent = 100;
    clk_wait(2);
    test_mode = 1;
    for (int kind = 0; kind < 3; kind++) begin
      core = kind != 1;
      apb = kind != 0;
      p = (kind + 1) % parsed_packets;
      first = packet_first_line[p];
      last = packet_end_line(p);

      // The reset falls in the packet's third symbol
      clear_marks();
      write_config(p);
      expect_range(packet_first_output[p], packet_end_output(p), packet_first_osc[p], packet_end_osc(p),
                   COMPARE_EXACT);
      source_jump(first);
      source_start_edge = 0;
      source_end = last;
      source_limit = last;
      while (accept_edge[first] < 0)
        @(posedge clk);
      posedge_number(accept_edge[first] + 280);
      make_junk(EXTRA_FIRST + 1, 1);
      if (core)
        reset_pulse(1, apb, EXTRA_FIRST + 1, EXTRA_FIRST + 2);
      else
        reset_pulse(0, 1, 0, -1);
      fork
        if (core)
          check_first_tone_after_reset(EXTRA_FIRST + 1);
        if (apb)
          first_read_after_apb_reset(8'h00, CONFIG_RESET);
      join
      if (!core) begin
        while (source_next < last)
          @(posedge clk);
        wait_outputs(50);
      end

      // After rst_n alone the core fetches the CONFIG that the register file still holds
      clear_marks();
      expect_range(packet_first_output[p], packet_end_output(p), packet_first_osc[p], packet_end_osc(p),
                   COMPARE_EXACT);
      config_skip_first = kind == 0;
      source_jump(first);
      source_start_edge = 0;
      present_lines(first, last);
      config_skip_first = 0;
      wait_outputs(50);
    end
    test_mode = 0;
  endtask

  task automatic run_resets();
    reset_pre_post("reset_mid_packet", 0, 2, 0);
    reset_pre_post("reset_mid_training", 2, 20, 1);
    resets_in_traffic();
    reset_sweep();
    reset_bypass();
  endtask

  // The review cases of the model at their own widths
  task automatic run_review();
    load_case("cfo_10mhz");
    source_pace = PACE_PERIOD;
    source_period = 640;
    sink_ready_percent = 100;
    run_case_pass();
    load_case("delay_200ns");
    source_period = 320;
    run_case_pass();
    load_case("osc_step");
    source_pace = PACE_RANDOM;
    source_gap_percent = 20;
    source_gap_max = 6;
    sink_ready_percent = 80;
    run_case_pass();
  endtask

  // Words past the 12-bit range at either width, each followed by the next estimate
  task automatic run_osc_limit();
    string names [7] = '{"osc_limit_20mhz_high", "osc_limit_20mhz_low", "osc_limit_10mhz_high",
                         "osc_limit_10mhz_low", "osc_limit_20mhz_far_high", "osc_limit_20mhz_far_low",
                         "osc_limit_corrupt_midamble"};
    int periods [7] = '{320, 320, 640, 640, 320, 320, 320};
    int held;
    int followed;
    int mismatches;
    for (int c = 0; c < 7; c++) begin
      load_case(names[c]);
      mismatches = mismatch_count;

      // A case whose words all stay inside the range tests nothing here
      held = 0;
      followed = 0;
      for (int k = 0; k < osc_count; k++)
        if (osc_line[k][15:0] == 16'h07FF || osc_line[k][15:0] == 16'hF800) begin
          held++;
          if (k + 1 < osc_count)
            followed++;
        end
      if (followed == 0)
        fail({names[c], " has no word at the limit with a word after it"});

      source_pace = PACE_PERIOD;
      source_period = periods[c];
      sink_ready_percent = 100;
      if (c == 6) begin
        source_pace = PACE_RANDOM;
        source_gap_percent = 20;
        source_gap_max = 6;
        sink_ready_percent = 80;
      end
      run_case_pass();
      $display("%s: %0d of %0d output tones, %0d of %0d oscillator words, %0d at the limit, %0d differed",
               names[c], sink_next, expect_count, osc_next, osc_count, held, mismatch_count - mismatches);
    end
  endtask

  // Run end
  task automatic finish_run();
    $display("drain: at most %0d tones of earlier blocks left when a midamble or training symbol started",
             drain_worst);
    $display("index checks: %0d of %0d bound, %0d reads checked", index_checks_bound, INDEX_CHECKS,
             index_checks_made);
    if (index_checks_bound != 0 && index_checks_bound != INDEX_CHECKS)
      fail("only some of the table index checks are bound");
    if (mismatch_count > 0)
      $display("%0d output tones or oscillator words differed from the model", mismatch_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin
    string test;
    int seed;

    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
    rst_n = 1;
    presetn = 1;
    edge_count = 0;
    pclk_edge = 0;
    progress_edge = 0;
    error_count = 0;
    core_release_edge = 0;
    core_quiet_until = 0;
    apb_release_edge = 0;
    apb_quiet_until = 0;
    source_pace = PACE_BACK_TO_BACK;
    source_period = 320;
    source_gap_percent = 0;
    source_gap_max = 1;
    source_next = 0;
    source_end = 0;
    source_limit = 0;
    source_start_edge = 0;
    source_current = -1;
    source_restart = 0;
    source_jump_line = 0;
    source_check_boundary = 0;
    source_check_drain = 0;
    drain_worst = 0;
    source_wait_cycles = 0;
    sink_ready_percent = 100;
    sink_stall_until = 0;
    sink_next = 0;
    sink_end = 0;
    sink_compare = COMPARE_EXACT;
    osc_next = 0;
    osc_end = 0;
    osc_check = 0;
    osc_known = 0;
    core_reset_acted = 0;
    stall_plan = 0;
    stall_scan = 0;
    stall_midamble = 0;
    stall_count = 0;
    stall_long_done = 0;
    apb_busy = 0;
    apb_mid_packet = 0;
    apb_reserved_bits = 0;
    config_delay_lines = 112;
    config_skip_first = 0;
    worst_latency = -1;
    latency_count = 0;
    symbol_sum = 0;
    symbol_steps = 0;
    case_name = "";
    printed_count = 0;
    mismatch_count = 0;
    config_shadow = CONFIG_RESET;
    core_assert_time = 0;
    apb_assert_time = 0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // Both resets at the start, at their minimum lengths, from whatever state the flops hold. The design's
    // assertions stay off until rst_n rises, because with the synchronized reset starting low the flops take
    // the reset only at an edge of their own clock, which for a gated clock may come late.
    $assertoff;
    #(1ns);
    core_reset_assert();
    apb_reset_assert();
    fork
      begin
        core_reset_release(2);
        $asserton;
      end
      apb_reset_release(2);
    join
    clk_wait(8);
    pclk_wait(4);
    source_start_edge = 0;

    // No tone has been presented, so no status event can have come from the start state
    clk_wait(8);
    apb_expect(8'h04, 0);

    case (test)
      "workload": run_workload();
      "latency_m4": run_latency("latency_m4");
      "latency_m8": run_latency("latency_m8");
      "latency_m16": run_latency("latency_m16");
      "stalls": run_stalls();
      "sequence": run_sequence(0);
      "sequence_stalls": run_sequence(1);
      "apb": run_apb();
      "resets": run_resets();
      "review": run_review();
      "osc_limit": run_osc_limit();
      default: fail({"unknown test ", test});
    endcase

    if (test == "workload" || test.substr(0, 6) == "latency") begin
      if (latency_count == 0)
        fail("no midamble latency measured");
      else begin
        $display("FIGURE latency_cycles %0d", worst_latency);
        // The specification's latency chain gives 21 edges, one under the limit of 22
        if (worst_latency != 21)
          fail($sformatf("latency %0d cycles, the specification's chain gives 21", worst_latency));
      end
    end
    finish_run();
  end

endmodule
