// Configuration taken by a packet that starts just after presetn ends

`timescale 1ns/1ps

module presetn_window_tb;

  localparam realtime ClockPeriod = 12.5;
  localparam realtime ApbPeriod = 20.0;
  localparam int SymbolLength = 112;
  localparam int SourceLines = 5376;
  localparam logic [7:0] AddressConfig = 8'h00;
  localparam logic [31:0] OldConfig = 32'h0009_0330;
  localparam logic [31:0] NewConfig = 32'h000D_0452;
  localparam logic [31:0] DefaultConfig = 32'h000C_0240;

  logic        clk = 0;
  logic        pclk = 0;
  logic        rst_n = 0;
  logic        presetn = 0;
  logic        in_valid = 0;
  logic        in_ready;
  logic [11:0] in_i = 0;
  logic [11:0] in_q = 0;
  logic        in_ant = 0;
  logic [5:0]  in_tone = 0;
  logic [1:0]  in_type = 0;
  logic        in_last = 0;
  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [7:0]  paddr = 0;
  logic [31:0] pwdata = 0;
  logic        pready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] prdata;
  logic        pslverr;
  logic        out_valid;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [11:0] out_csi;
  logic [5:0]  out_tone;
  logic        out_last;
  logic        osc_valid;
  logic [15:0] osc_word;
  logic [7:0]  scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  always #(ClockPeriod / 2) clk = !clk;

  // The phase of pclk against clk, which sets how late the register file's reset reaches the core
  realtime apb_phase = 3.7;

  initial begin
    int phase_ps;
    if ($value$plusargs("apb_phase_ps=%d", phase_ps))
      apb_phase = phase_ps / 1000.0;
    #(apb_phase);
    forever #(ApbPeriod / 2) pclk = !pclk;
  end

  lugworm dut (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .in_valid(in_valid), .in_ready(in_ready), .in_i(in_i), .in_q(in_q), .in_ant(in_ant), .in_tone(in_tone),
    .in_type(in_type), .in_last(in_last),
    .out_valid(out_valid), .out_ready(1'b1), .out_i(out_i), .out_q(out_q), .out_csi(out_csi), .out_tone(out_tone),
    .out_last(out_last), .osc_valid(osc_valid), .osc_word(osc_word),
    .pclk(pclk), .presetn(presetn), .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr),
    .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr)
  );

  logic [35:0] source [SourceLines];
  initial $readmemh("tests/cases/latency_m8/input.hex", source);

  // Configuration that the core takes, as a CONFIG word
  logic [31:0] taken;

  always @(posedge clk)
    if (dut.u_apb_regs.config_valid && dut.u_control.config_open)
      taken <= {11'd0, dut.u_apb_regs.config_csi_shift, 5'd0, dut.u_apb_regs.config_mu_shift, 1'b0,
                dut.u_apb_regs.config_mod, 2'd0, dut.u_apb_regs.config_spacing};

  // APB write, setup phase at a pclk edge
  realtime write_done;

  task automatic apb_write(logic [31:0] data);
    psel <= 1;
    penable <= 0;
    pwrite <= 1;
    paddr <= AddressConfig;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1;
    do @(posedge pclk); while (!pready);
    write_done = $realtime;
    psel <= 0;
    penable <= 0;
  endtask

  // Training symbol and the first data tone, accepted at the first clk edge after the start time
  realtime accepted_at;

  task automatic send_start(realtime start);
    if ($realtime < start)
      #(start - $realtime);
    @(negedge clk);
    for (int index = 0; index <= SymbolLength; index++) begin
      in_valid <= 1;
      in_i <= source[index][11:0];
      in_q <= source[index][23:12];
      in_ant <= source[index][24];
      in_tone <= source[index][30:25];
      in_type <= source[index][32:31];
      do @(posedge clk); while (!in_ready);
      if (index == 0)
        accepted_at = $realtime;
      #1;
    end
    in_valid <= 0;
  endtask

  // One trial: presetn rises at a given phase, the held write and the packet follow
  int trials = 0;
  int bad = 0;

  task automatic run_trial(realtime rise_offset, int start_edges);
    realtime base;
    realtime rise;
    rst_n = 0;
    presetn = 1;
    #(5 * ClockPeriod);
    rst_n = 1;
    #500;
    apb_write(OldConfig);
    #300;
    base = 100.0 * $ceil($realtime / 100.0) + 1000.0;
    #(base - 150.0 - $realtime);
    presetn = 0;
    taken = 0;
    fork
      apb_write(NewConfig);
      begin
        rise = base + rise_offset;
        #(rise - $realtime);
        presetn = 1;
      end
      send_start(base + rise_offset + start_edges * ClockPeriod - ClockPeriod);
    join
    #(20 * ClockPeriod);
    trials++;
    $display("TRIAL rise %.2f accept %.2f write %.2f taken %h", rise_offset, accepted_at - rise, write_done - rise,
             taken);
    if (taken != NewConfig && taken != DefaultConfig)
      bad++;
  endtask

  initial begin
    int phases;
    int edges;
    if (!$value$plusargs("phases=%d", phases))
      phases = 200;
    if (!$value$plusargs("edges=%d", edges))
      edges = 14;
    $display("PHASE %.2f", apb_phase);
    #(1.0);
    presetn = 1;
    for (int phase = 0; phase < phases; phase++)
      for (int start = 0; start < edges; start++)
        run_trial(phase * 100.0 / phases, start);
    $display("DONE %0d trials, %0d with neither configuration", trials, bad);
    $finish;
  end

endmodule
