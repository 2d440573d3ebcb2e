// Core reset with both clocks stopped while a status event is pending in the core

`timescale 1ns/1ps

module status_reset_tb;

  localparam realtime ClockPeriod = 12.5;
  localparam realtime ApbPeriod = 20.0;
  localparam realtime ResetLength = 40.0;
  localparam int LastStop = 10;
  localparam logic [1:0] TypeData = 2'd0;
  localparam logic [7:0] AddressStatus = 8'h04;

  logic        clk = 0;
  logic        pclk = 0;
  logic        clk_run = 1;
  logic        pclk_run = 1;
  logic        rst_n = 1;
  logic        presetn = 1;
  logic        test_mode = 0;
  logic        in_valid = 0;
  logic        in_ready;
  logic [5:0]  in_tone = 0;
  logic [1:0]  in_type = 0;
  logic        in_ant = 0;
  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [7:0]  paddr = 0;
  logic [31:0] pwdata = 0;
  logic [31:0] prdata;
  logic        pready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        pslverr;
  logic [7:0]  scan_out;
  logic        out_valid;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [11:0] out_csi;
  logic [5:0]  out_tone;
  logic        out_last;
  logic        osc_valid;
  logic [15:0] osc_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // Clocks that stop low once their run flag drops
  initial forever begin
    #(ClockPeriod / 2);
    if (clk_run || clk)
      clk = !clk;
  end

  initial begin
    #3.7;
    forever begin
      #(ApbPeriod / 2);
      if (pclk_run || pclk)
        pclk = !pclk;
    end
  end

  lugworm dut (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .in_valid(in_valid), .in_ready(in_ready), .in_i(12'd0), .in_q(12'd0), .in_ant(in_ant), .in_tone(in_tone),
    .in_type(in_type), .in_last(1'b0),
    .out_valid(out_valid), .out_ready(1'b1), .out_i(out_i), .out_q(out_q), .out_csi(out_csi), .out_tone(out_tone),
    .out_last(out_last), .osc_valid(osc_valid), .osc_word(osc_word),
    .pclk(pclk), .presetn(presetn), .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr),
    .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr)
  );

  int    errors = 0;
  int    trials = 0;
  string stage = "power-up";

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %.2f ns: %s", $realtime, message);
  endfunction

  // APB transfers and tones are driven and sampled at falling edges, so that nothing races the rising edge
  task automatic apb_transfer(logic write, logic [7:0] address, logic [31:0] data_in, output logic [31:0] data_out);
    logic ready_now;

    @(negedge pclk);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = data_in;
    @(negedge pclk);
    penable = 1;
    do begin
      ready_now = pready;
      data_out = prdata;
      @(negedge pclk);
    end while (!ready_now);
    psel = 0;
    penable = 0;
  endtask

  task automatic apb_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;

    apb_transfer(1'b1, address, data, unused);
  endtask

  task automatic apb_read(logic [7:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'd0, data);
  endtask

  // One antenna-tone, presented until the rising edge that accepts it
  task automatic send_tone(logic [1:0] symbol_type, logic [5:0] tone, logic antenna);
    logic ready_now;

    @(negedge clk);
    in_valid = 1;
    in_type = symbol_type;
    in_tone = tone;
    in_ant = antenna;
    do begin
      ready_now = in_ready;
      @(posedge clk);
    end while (!ready_now);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // One trial. A data tone outside a packet raises RESYNC in the core while pclk is stopped, so nothing of it can
  // reach the register file. clk stops after the edge stop_edges past the one that accepts the tone (edge 0), and
  // the core reset, when there is one, comes and goes before clk runs again. The reset clears every pending status
  // event, so STATUS must stay clear. Without the reset the event must arrive, which shows that the tone raised it.
  task automatic trial(logic bypass, int stop_edges, bit with_reset);
    logic [31:0] status;
    logic [31:0] expected;
    string       reset_text;

    reset_text = with_reset ? "core reset" : "no reset";
    stage = $sformatf("test_mode %0d, clocks stopped after edge %0d of the tone, %s", bypass, stop_edges, reset_text);
    trials++;

    // Both resets with the clocks running, then a clear STATUS
    test_mode = bypass;
    rst_n = 0;
    presetn = 0;
    #100;
    @(negedge pclk);
    presetn = 1;
    @(negedge clk);
    rst_n = 1;
    wait_clk(20);
    apb_write(AddressStatus, 32'hF);
    apb_read(AddressStatus, status);
    if (status != 0)
      fail($sformatf("%s: STATUS %h before the tone", stage, status));

    // pclk stopped, then the tone
    pclk_run = 0;
    #(ApbPeriod);
    send_tone(TypeData, 6'd0, 1'b0);
    @(negedge clk);
    in_valid = 0;
    repeat (stop_edges) @(negedge clk);
    clk_run = 0;
    #(ClockPeriod);

    // Reset of the core alone while both clocks are stopped
    if (with_reset) begin
      rst_n = 0;
      #(ResetLength);
      rst_n = 1;
    end
    #(ClockPeriod);

    // Both clocks again, and the register file after the event could have crossed
    clk_run = 1;
    pclk_run = 1;
    wait_clk(60);
    apb_read(AddressStatus, status);
    expected = with_reset ? 32'd0 : 32'd1;
    if (status != expected)
      fail($sformatf("%s: STATUS %h, expected %h", stage, status, expected));
  endtask

  // Both resets asserted by an edge, so that they act before the first clock edge in four states as well
  initial begin
    #1;
    rst_n = 0;
    presetn = 0;
    for (int bypass = 0; bypass < 2; bypass++) begin
      trial(1'(bypass), 3, 0);
      for (int stop_edges = 0; stop_edges <= LastStop; stop_edges++)
        trial(1'(bypass), stop_edges, 1);
    end

    $display("status reset: %0d trials, clocks stopped after edges 0 to %0d of the tone, test_mode 0 and 1", trials,
             LastStop);
    if (errors == 0 && trials == 2 * (LastStop + 2))
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // A trial that hangs ends the run
  initial begin
    #1ms;
    $display("BENCH FAIL (timeout in %s)", stage);
    $finish;
  end

endmodule
