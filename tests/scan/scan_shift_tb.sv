// Shift of a pseudo-random pattern through every scan chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count, lengths, clocks and polarity, traced from the netlist under test
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam real PCLK_OFFSET_NS = 10.0;
  localparam int PATTERN_BITS = 256;
  localparam int REPORTED_MISMATCHES = 5;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        in_ready;
  logic        out_valid;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [11:0] out_csi;
  logic [5:0]  out_tone;
  logic        out_last;
  logic        osc_valid;
  logic [15:0] osc_word;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // Shift mode: scan_en and test_mode high, both resets inactive, functional inputs idle
  lugworm dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_i      (12'd0),
    .in_q      (12'd0),
    .in_ant    (1'b0),
    .in_tone   (6'd0),
    .in_type   (2'd0),
    .in_last   (1'b0),
    .out_valid (out_valid),
    .out_ready (1'b1),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_csi   (out_csi),
    .out_tone  (out_tone),
    .out_last  (out_last),
    .osc_valid (osc_valid),
    .osc_word  (osc_word),
    .pclk      (pclk),
    .presetn   (1'b1),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     (8'd0),
    .pwdata    (32'd0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr)
  );

  // Both clocks at the shift period, pclk a quarter period later
  initial begin
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PERIOD_NS / 2) pclk = ~pclk;
  end

  int compared [CHAINS];
  int mismatches [CHAINS];
  bit finished [CHAINS];

  // One process per chain on its own clock: drive after the falling edge, sample before the rising edge
  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    wire chain_clock = ON_PCLK[k] ? pclk : clk;
    bit sent [$];
    logic [31:0] state;
    logic expected;

    initial begin
      state = 32'h1 + k * 32'h9e3779b9;
      for (int t = 0; t < LENGTH[k] + PATTERN_BITS; t++) begin
        @(negedge chain_clock);
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        sent.push_back(state[0]);
        scan_in[k] = state[0];
        #(PERIOD_NS / 2 - 1.0);
        if (t >= LENGTH[k]) begin
          expected = sent[t - LENGTH[k]] ^ INVERTED[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (mismatches[k] <= REPORTED_MISMATCHES) begin
              $error("chain %0d, shift %0d: scan_out %b, expected %b", k, t, scan_out[k], expected);
            end
          end
        end
      end
      finished[k] = 1;
    end
  end

  // Verdict
  initial begin
    int failed;
    if (CHAINS != $bits(scan_in)) begin
      $error("SCAN FAIL: %0d chains traced for %0d scan inputs", CHAINS, $bits(scan_in));
      $finish;
    end
    wait (finished.and() == 1);
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d %s length %0d: %0d bits compared, %0d mismatches", k, ON_PCLK[k] ? "pclk" : "clk",
               LENGTH[k], compared[k], mismatches[k]);
      if (mismatches[k] != 0 || compared[k] != PATTERN_BITS) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

  // Watchdog
  initial begin
    int longest;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = LENGTH[k] > longest ? LENGTH[k] : longest;
    end
    #((longest + PATTERN_BITS + 10) * PERIOD_NS * 2);
    $error("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
