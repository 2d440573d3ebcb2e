// Core reset with the clock stopped while the refiner updates the running correction

`timescale 1ns/1ps

module refiner_reset_tb;

  localparam realtime ClockPeriod = 12.5;
  localparam realtime ApbPeriod = 20.0;
  localparam realtime ResetLength = 40.0;
  localparam int LastStop = 10;
  localparam int Window = 40;
  localparam int TonesPerPacket = 104;
  localparam int WritesPerPacket = 104;
  localparam logic [1:0] TypeData = 2'd0;
  localparam logic [1:0] TypeTraining = 2'd2;

  logic        clk = 0;
  logic        pclk = 0;
  logic        clk_run = 1;
  logic        rst_n = 1;
  logic        presetn = 1;
  logic        test_mode = 0;
  logic        in_valid = 0;
  logic        in_ready;
  logic [11:0] in_i = 0;
  logic [11:0] in_q = 0;
  logic [5:0]  in_tone = 0;
  logic [1:0]  in_type = 0;
  logic        in_ant = 0;
  logic        in_last = 0;
  logic        out_valid;
  logic        out_last;
  logic        osc_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [7:0]  scan_out;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [11:0] out_csi;
  logic [5:0]  out_tone;
  logic [15:0] osc_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // clk stops low once its run flag drops
  initial forever begin
    #(ClockPeriod / 2);
    if (clk_run || clk)
      clk = !clk;
  end

  initial begin
    #3.7;
    forever #(ApbPeriod / 2) pclk = !pclk;
  end

  lugworm dut (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .in_valid(in_valid), .in_ready(in_ready), .in_i(in_i), .in_q(in_q), .in_ant(in_ant), .in_tone(in_tone),
    .in_type(in_type), .in_last(in_last),
    .out_valid(out_valid), .out_ready(1'b1), .out_i(out_i), .out_q(out_q), .out_csi(out_csi), .out_tone(out_tone),
    .out_last(out_last), .osc_valid(osc_valid), .osc_word(osc_word),
    .pclk(pclk), .presetn(presetn), .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .paddr(8'd0),
    .pwdata(32'd0), .prdata(prdata), .pready(pready), .pslverr(pslverr)
  );

  int    errors = 0;
  int    trials = 0;
  string stage = "power-up";

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %.2f ns: %s", $realtime, message);
  endfunction

  // Transfers at the ports, and writes to the correction store C
  int outputs = 0;
  int last_marks = 0;
  int oscillator_words = 0;
  int writes = 0;

  always @(posedge clk) begin
    if (out_valid === 1'b1)
      outputs++;
    if (out_valid === 1'b1 && out_last === 1'b1)
      last_marks++;
    if (osc_valid === 1'b1)
      oscillator_words++;
  end

  // No port shows a write to C before the next block has cleared its marks, so the write enable is read inside
  always @(posedge clk) begin
    if (dut.c_write === 1'b1)
      writes++;
  end

  // One antenna-tone, presented at a falling edge until the rising edge that accepts it
  task automatic send_tone(logic [1:0] symbol_type, int position, logic last);
    logic ready_now;
    int   tone_position;

    tone_position = position / 2;
    @(negedge clk);
    in_valid = 1;
    in_type = symbol_type;
    in_ant = 1'(position % 2);
    in_tone = 6'((tone_position < 28) ? tone_position - 28 : tone_position - 27);
    in_i = 12'(256 + 8 * tone_position);
    in_q = 12'(128 - 4 * position);
    in_last = last;
    do begin
      ready_now = in_ready;
      @(posedge clk);
    end while (!ready_now);
  endtask

  task automatic send_symbol(logic [1:0] symbol_type, logic last);
    for (int position = 0; position < 112; position++)
      send_tone(symbol_type, position, last && position == 111);
    @(negedge clk);
    in_valid = 0;
    in_last = 0;
  endtask

  // A training symbol and two data symbols, the second with in_last. The packet ends with a flush of a two-symbol
  // block, so the refiner writes a correction for both antennas of every data tone of the first symbol.
  task automatic send_packet();
    send_symbol(TypeTraining, 1'b0);
    send_symbol(TypeData, 1'b0);
    send_symbol(TypeData, 1'b1);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // One trial. The packet's block is flushed, and clk stops after edge stop_edges past the one that accepts the
  // first output tone (edge 0), while the refiner updates the first symbol's corrections. The core reset, when there
  // is one, comes and goes before clk runs again. It clears the refiner's pipeline, so no write may reach C and no
  // tone may leave until a new packet arrives. That packet must then give all its tones and corrections. Without the
  // reset the pipeline must write C when clk runs again, which shows that it held an update.
  task automatic trial(logic bypass, int stop_edges, bit with_reset);
    string reset_text;
    int    outputs_before;
    int    writes_before;
    int    words_before;
    int    last_before;

    reset_text = with_reset ? "core reset" : "no reset";
    stage = $sformatf("test_mode %0d, clock stopped after edge %0d of the first output tone, %s", bypass, stop_edges,
                      reset_text);
    trials++;

    // Core reset with clk running
    test_mode = bypass;
    rst_n = 0;
    #100;
    @(negedge clk);
    rst_n = 1;
    wait_clk(20);

    // The packet, and clk stopped while its first tones leave
    send_packet();
    do
      @(negedge clk);
    while (out_valid !== 1'b1);
    @(negedge clk);
    repeat (stop_edges) @(negedge clk);
    clk_run = 0;
    #(ClockPeriod);

    // Reset of the core while clk is stopped
    if (with_reset) begin
      rst_n = 0;
      #(ResetLength);
      rst_n = 1;
    end
    #(ClockPeriod);

    // clk again, with no input
    outputs_before = outputs;
    writes_before = writes;
    words_before = oscillator_words;
    clk_run = 1;
    wait_clk(Window);

    if (!with_reset) begin
      if (writes == writes_before)
        fail($sformatf("%s: no write to C when clk ran again, so the refiner held no update", stage));
      return;
    end

    if (writes != writes_before)
      fail($sformatf("%s: %0d write(s) to C, expected none", stage, writes - writes_before));
    if (outputs != outputs_before)
      fail($sformatf("%s: %0d output tones, expected none", stage, outputs - outputs_before));
    if (oscillator_words != words_before)
      fail($sformatf("%s: %0d oscillator words, expected none", stage, oscillator_words - words_before));

    // A new packet after the reset
    outputs_before = outputs;
    writes_before = writes;
    last_before = last_marks;
    send_packet();
    wait_clk(400);
    if (outputs - outputs_before != TonesPerPacket || last_marks - last_before != 1)
      fail($sformatf("%s: next packet gave %0d output tones and %0d out_last, expected %0d and 1", stage,
                     outputs - outputs_before, last_marks - last_before, TonesPerPacket));
    if (writes - writes_before != WritesPerPacket)
      fail($sformatf("%s: next packet wrote C %0d times, expected %0d", stage, writes - writes_before,
                     WritesPerPacket));
  endtask

  // Both resets asserted by an edge, so that they act before the first clock edge in four states as well
  initial begin
    #1;
    rst_n = 0;
    presetn = 0;
    #100;
    @(negedge pclk);
    presetn = 1;
    for (int bypass = 0; bypass < 2; bypass++) begin
      trial(1'(bypass), 3, 0);
      for (int stop_edges = 0; stop_edges <= LastStop; stop_edges++)
        trial(1'(bypass), stop_edges, 1);
    end

    $display("refiner reset: %0d trials, clock stopped after edges 0 to %0d of the first output tone, test_mode 0 and 1",
             trials, LastStop);
    if (errors == 0 && trials == 2 * (LastStop + 2))
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // A trial that hangs ends the run
  initial begin
    #5ms;
    $display("BENCH FAIL (timeout in %s)", stage);
    $finish;
  end

endmodule
