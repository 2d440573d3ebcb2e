// Directed bench of the input stage: packet hunting, position checks, in_last, the wait at a symbol's first tone
// and in_ready at symbol boundaries

module lugworm_input_tb;

  logic               clk = 1'b0;
  logic               core_rst_n = 1'b0;
  logic               in_valid = 1'b0;
  logic               in_ready;
  logic signed [11:0] in_i = '0;
  logic signed [11:0] in_q = '0;
  logic               in_ant = 1'b0;
  logic signed [5:0]  in_tone = '0;
  logic [1:0]         in_type = '0;
  logic               in_last = 1'b0;
  logic               slot_free = 1'b1;
  logic               drain_busy = 1'b0;
  logic               block_held = 1'b0;
  logic               handoff_hold = 1'b0;
  logic               tone_valid;
  logic signed [11:0] tone_i;
  logic signed [11:0] tone_q;
  logic [6:0]         tone_pos;
  logic [1:0]         tone_type;
  logic               tone_packet_start;
  logic               tone_last;
  logic               early_training;
  logic               resync_event;
  logic               sequence_event;

  lugworm_input dut (.*);

  always #5 clk = !clk;

  int errors = 0;
  int accepted = 0;
  int released = 0;
  int resyncs = 0;
  int sequences = 0;
  int earlies = 0;
  int lasts = 0;
  int corrupt;

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      accepted <= accepted + 1;
    end
    if (tone_valid) begin
      released <= released + 1;
    end
    resyncs <= resyncs + int'(resync_event);
    sequences <= sequences + int'(sequence_event);
    earlies <= earlies + int'(early_training);
    lasts <= lasts + int'(tone_valid && tone_last);
  end

  task automatic check(input string what, input int value, input int expected);
    if (value != expected + corrupt) begin
      $display("ERROR %s: %0d expected %0d", what, value, expected);
      errors++;
    end
  endtask

  function automatic logic signed [5:0] tone_at(input int position);
    int i;
    i = position >> 1;
    return 6'((i < 28) ? i - 28 : i - 27);
  endfunction

  // Presents one antenna-tone and waits until it is accepted
  task automatic send(input int position, input logic [1:0] kind, input logic last, input logic signed [5:0] tone);
    @(negedge clk);
    in_valid = 1'b1;
    in_type = kind;
    in_tone = tone;
    in_ant = position[0];
    in_last = last;
    in_i = 12'(position);
    in_q = 12'(-position);
    @(posedge clk);
    while (!in_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  task automatic send_symbol(input logic [1:0] kind, input logic last);
    for (int p = 0; p < 112; p++) begin
      send(p, kind, last && (p == 111), tone_at(p));
    end
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt") ? 1 : 0;
    repeat (3) @(posedge clk);
    #1;
    core_rst_n = 1'b1;

    // in_ready stays low in the cycle the synchronized reset ends
    check("in_ready after reset", int'(in_ready), 0);
    @(posedge clk);
    #1;
    check("in_ready one cycle later", int'(in_ready), 1);

    // Tones outside a packet are discarded
    send(40, 2'd0, 1'b0, 6'sd3);
    send(1, 2'd2, 1'b0, -6'sd28);
    repeat (2) @(negedge clk);
    check("resync events", resyncs, 2);
    check("released before a packet", released, 0);

    // Training, then a data symbol with a wrong tone, a wrong antenna and an early in_last
    send_symbol(2'd2, 1'b0);
    for (int p = 0; p < 112; p++) begin
      send(p, (p == 0) ? 2'd3 : 2'd1, p == 50, (p == 9) ? 6'sd5 : tone_at(p));
    end
    repeat (2) @(negedge clk);
    check("released tones", released, 224);
    check("sequence events", sequences, 2);
    check("type 3 taken as data", int'(tone_type), 0);

    // A midamble waits while an earlier block drains
    drain_busy = 1'b1;
    send(0, 2'd1, 1'b0, -6'sd28);
    repeat (5) @(negedge clk);
    check("in_ready while waiting", int'(in_ready), 0);
    check("released while waiting", released, 224);
    drain_busy = 1'b0;
    repeat (3) @(negedge clk);
    check("released after the drain", released, 225);
    check("midamble type", int'(tone_type), 1);
    for (int p = 1; p < 112; p++) begin
      send(p, 2'd0, p == 111, tone_at(p));
    end
    repeat (2) @(negedge clk);
    check("packet end", lasts, 1);

    // The next packet's training waits for the flushed block
    block_held = 1'b1;
    send(0, 2'd2, 1'b0, -6'sd28);
    repeat (4) @(negedge clk);
    check("training held", released, 336);
    block_held = 1'b0;
    repeat (3) @(negedge clk);
    check("training released", released, 337);
    check("packet start", int'(tone_packet_start), 1);
    for (int p = 1; p < 112; p++) begin
      send(p, 2'd2, 1'b0, tone_at(p));
    end

    // No free slot holds in_ready low at the boundary
    slot_free = 1'b0;
    repeat (3) @(negedge clk);
    check("in_ready without a slot", int'(in_ready), 0);
    slot_free = 1'b1;
    repeat (2) @(negedge clk);
    check("in_ready with a slot", int'(in_ready), 1);
    send_symbol(2'd0, 1'b0);

    // An early training symbol inside the packet asks for a flush
    block_held = 1'b1;
    send(0, 2'd2, 1'b0, -6'sd28);
    repeat (2) @(negedge clk);
    block_held = 1'b0;
    repeat (3) @(negedge clk);
    check("early training", earlies, 1);
    check("accepted", accepted, 2 + 112 * 5 + 1);

    $display("errors %0d", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
