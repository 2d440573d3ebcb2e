// Control outputs of a netlist after both resets at their minimum length, from an unknown start
`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD_NS = 12.5;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam int CORE_CYCLES = 400;
  localparam int APB_CYCLES = 250;

  // Edges after a reset's release: two through the synchronizer, then the cycle in which it is released
  localparam int SETTLE_EDGES = 3;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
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

  // Clocks, pclk at a phase drawn from the seed
  real pclk_phase_ns;

  initial begin
    forever #(CLK_PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    pclk_phase_ns = $urandom_range(0, 199) / 10.0;
    #(pclk_phase_ns);
    forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
  end

  // Core reset: low for two clk edges, released in the low phase after the second
  int core_checked = 0;
  int core_unknown = 0;
  bit core_done = 0;

  initial begin
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_EDGES) @(posedge clk);
    repeat (CORE_CYCLES) begin
      #(CLK_PERIOD_NS - 1.0);
      core_checked++;
      if ($isunknown({in_ready, out_valid, out_last, osc_valid})) begin
        core_unknown++;
        $error("%0t ns: in_ready %b out_valid %b out_last %b osc_valid %b", $realtime, in_ready, out_valid,
               out_last, osc_valid);
      end
      @(posedge clk);
    end
    core_done = 1;
  end

  // APB reset alike on pclk
  int apb_checked = 0;
  int apb_unknown = 0;
  bit apb_done = 0;

  initial begin
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (SETTLE_EDGES) @(posedge pclk);
    repeat (APB_CYCLES) begin
      #(PCLK_PERIOD_NS - 1.0);
      apb_checked++;
      if ($isunknown({pready, pslverr})) begin
        apb_unknown++;
        $error("%0t ns: pready %b pslverr %b", $realtime, pready, pslverr);
      end
      @(posedge pclk);
    end
    apb_done = 1;
  end

  // Verdict
  initial begin
    wait (core_done && apb_done);
    $display("pclk phase %.1f ns", pclk_phase_ns);
    $display("core outputs: %0d cycles checked, %0d unknown", core_checked, core_unknown);
    $display("apb outputs: %0d cycles checked, %0d unknown", apb_checked, apb_unknown);
    if (core_unknown == 0 && apb_unknown == 0 && core_checked == CORE_CYCLES && apb_checked == APB_CYCLES) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(CORE_CYCLES * CLK_PERIOD_NS * 4);
    $error("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
