// Activity for power: one case at a chosen input pacing, or the input stream idle, with a SAIF dump of the block
module lugworm_power_tb;

  import lugworm_tb_pkg::*;

  localparam real PERIOD_NS = 12.5;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam int LIMIT_EDGES = 400000;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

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

  // Stream source of the testbench
  logic        source_valid;
  logic [11:0] source_i;
  logic [11:0] source_q;
  logic        source_ant;
  logic [5:0]  source_tone;
  logic [1:0]  source_type;
  logic        source_last;

  // The source drives random values on an idle stream. With the stream idle all run, its inputs are held at
  // zero instead, as an FFT with nothing to send would leave them.
  bit idle;

  assign in_valid = idle ? 1'b0 : source_valid;
  assign in_i = idle ? 12'd0 : source_i;
  assign in_q = idle ? 12'd0 : source_q;
  assign in_ant = idle ? 1'b0 : source_ant;
  assign in_tone = idle ? 6'd0 : source_tone;
  assign in_type = idle ? 2'd0 : source_type;
  assign in_last = idle ? 1'b0 : source_last;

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
    .in_valid (source_valid),
    .in_i     (source_i),
    .in_q     (source_q),
    .in_ant   (source_ant),
    .in_tone  (source_tone),
    .in_type  (source_type),
    .in_last  (source_last)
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

  // Clocks; pclk starts at an offset and is asynchronous to clk
  initial begin
    clk = 0;
    forever begin
      #(PERIOD_NS / 2.0 * 1ns);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 0;
    #(3.3ns);
    forever begin
      #(PCLK_PERIOD_NS / 2.0 * 1ns);
      pclk = ~pclk;
    end
  end

  always @(negedge clk) begin
    edge_count++;
    if (edge_count > LIMIT_EDGES) begin
      $display("POWER RUN FAIL (run limit of %0d cycles reached at input line %0d, output tone %0d of %0d)",
               LIMIT_EDGES, source_next, sink_next, sink_end);
      $finish;
    end
  end

  // APB write, changing on the falling edge of pclk
  task automatic apb_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge pclk);
    psel = 1;
    penable = 0;
    pwrite = 1;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1;
    @(posedge pclk);
    while (!pready)
      @(posedge pclk);
    @(negedge pclk);
    psel = 0;
    penable = 0;
  endtask

  task automatic clk_wait(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  initial begin
    string pace;
    string case_file;
    string saif;
    int idle_cycles;
    int window_ps;
    int window_start_edge;
    realtime window_start;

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
    idle = 1;
    edge_count = 0;
    progress_edge = 0;
    error_count = 0;
    printed_count = 0;
    mismatch_count = 0;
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

    if (!$value$plusargs("pace=%s", pace))
      pace = "period";
    if (!$value$plusargs("case=%s", case_file))
      case_file = "workload_m16";
    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = 20000;
    if (!$value$plusargs("saif=%s", saif))
      saif = "";
    if (!$value$plusargs("window_ps=%d", window_ps))
      window_ps = 0;

    load_case(case_file);
    if (error_count != 0 || packet_count == 0) begin
      $display("POWER RUN FAIL (case %s not loaded)", case_file);
      $finish;
    end

    // Both resets, then the first packet's configuration
    // The resets end a quarter period after a rising edge of clk, and at least 3 ns from every edge of pclk, so
    // that no reset synchronizer sees its reset end on its own clock edge.
    #(1ns);
    rst_n = 0;
    presetn = 0;
    clk_wait(4);
    #(PERIOD_NS / 4.0 * 1ns);
    rst_n = 1;
    presetn = 1;
    clk_wait(8);
    apb_write(8'h00, config_line[0][31:0]);
    clk_wait(16);

    // Every packet of the case must share the first one's configuration, which is written once
    for (int p = 1; p < packet_count; p++)
      if (config_line[p][31:0] != config_line[0][31:0]) begin
        $display("POWER RUN FAIL (packet %0d has its own configuration)", p);
        $finish;
      end

    // Window
    // With window_ps the window opens at that time, where the simulator's own activity record is told to start.
    // It must be a rising edge of clk after the configuration.
    if (window_ps != 0) begin
      if (window_ps * 1ps <= $realtime) begin
        $display("POWER RUN FAIL (window at %0d ps, but the configuration ended at %0.3f ns)", window_ps, $realtime);
        $finish;
      end
      #(window_ps * 1ps - 1ps - $realtime);
      @(posedge clk);
      if ($rtoi($realtime * 1000.0 + 0.5) != window_ps) begin
        $display("POWER RUN FAIL (window at %0d ps is not a rising edge of clk)", window_ps);
        $finish;
      end
    end else begin
      @(posedge clk);
    end
    window_start = $realtime;
    window_start_edge = edge_count;
    if (saif != "") begin
      $dumpfile(saif);
      $dumpvars(0, dut);
    end

    if (pace == "idle") begin
      clk_wait(idle_cycles);
    end else begin
      idle = 0;
      source_pace = pace == "back_to_back" ? PACE_BACK_TO_BACK : PACE_PERIOD;
      sink_next = 0;
      sink_end = expect_count;
      source_start_edge = edge_count + 1;
      source_end = input_count;
      source_limit = input_count;
      while (sink_next < sink_end)
        @(posedge clk);
      clk_wait(200);
    end

    $display("window: %0.1f ns from %0.1f ns, %0d cycles of clk, pace %s, case %s", $realtime - window_start,
             window_start, edge_count - window_start_edge, pace, case_file);
    $display("tones: %0d accepted, %0d of %0d output tones compared", source_next, sink_next, sink_end);
    if (error_count == 0)
      $display("POWER RUN PASS");
    else
      $display("POWER RUN FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
