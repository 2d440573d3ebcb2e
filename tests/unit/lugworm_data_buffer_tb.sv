// Directed bench of the data buffer: fills all 18 slots, reads them back in order and wraps around once

module lugworm_data_buffer_tb;

  logic               clk = 1'b0;
  logic               core_rst_n = 1'b0;
  logic               rot_valid = 1'b0;
  logic signed [15:0] rot_i = '0;
  logic signed [15:0] rot_q = '0;
  logic [6:0]         rot_pos = '0;
  logic [1:0]         rot_type = '0;
  logic               resid_valid = 1'b0;
  logic signed [11:0] resid_c = '0;
  logic signed [11:0] resid_s = '0;
  logic               slot_free;
  logic               word_valid;
  logic [31:0]        word_data;
  logic signed [11:0] word_c;
  logic signed [11:0] word_s;
  logic               word_pop = 1'b0;

  lugworm_data_buffer dut (
    .clk(clk), .core_rst_n(core_rst_n), .scan_en(1'b0),
    .rot_valid(rot_valid), .rot_i(rot_i), .rot_q(rot_q), .rot_pos(rot_pos), .rot_type(rot_type),
    .resid_valid(resid_valid), .resid_c(resid_c), .resid_s(resid_s),
    .slot_free(slot_free),
    .word_valid(word_valid), .word_data(word_data), .word_c(word_c), .word_s(word_s), .word_pop(word_pop)
  );

  always #5 clk = !clk;

  int errors = 0;
  int corrupt;

  function automatic logic is_pilot(input int position);
    return (position == 7) || (position == 21) || (position == 34) || (position == 48);
  endfunction

  // Word of symbol n at antenna-tone position p
  function automatic logic [31:0] pattern(input int n, input int p);
    return {16'(n * 300 + p), 16'(-(n * 7) - p)};
  endfunction

  task automatic write_symbol(input int n);
    for (int p = 0; p < 112; p++) begin
      @(negedge clk);
      rot_valid = 1'b1;
      rot_type = 2'd0;
      rot_pos = 7'(p);
      {rot_i, rot_q} = pattern(n, p);
    end
    @(negedge clk);
    rot_valid = 1'b0;

    // A midamble passes without touching the banks
    for (int p = 0; p < 112; p++) begin
      @(negedge clk);
      rot_valid = 1'b1;
      rot_type = 2'd1;
      rot_pos = 7'(p);
      {rot_i, rot_q} = 32'hdead_beef;
    end
    @(negedge clk);
    rot_valid = 1'b0;
    resid_valid = 1'b1;
    resid_c = 12'(1000 - n);
    resid_s = 12'(n - 9);
    @(negedge clk);
    resid_valid = 1'b0;
  endtask

  task automatic read_symbol(input int n);
    for (int p = 0; p < 112; p++) begin
      if (is_pilot(p >> 1)) begin
        continue;
      end
      @(negedge clk);
      while (!word_valid) begin
        @(negedge clk);
      end
      if (word_data !== (pattern(n, p) ^ 32'(corrupt)) || word_c !== 12'(1000 - n) || word_s !== 12'(n - 9)) begin
        if (errors < 10) begin
          $display("ERROR symbol %0d position %0d: %h (%0d %0d) expected %h", n, p, word_data, word_c, word_s,
                   pattern(n, p));
        end
        errors++;
      end
      word_pop = 1'b1;
      @(negedge clk);
      word_pop = 1'b0;
    end
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt") ? 1 : 0;
    repeat (3) @(negedge clk);
    core_rst_n = 1'b1;
    @(negedge clk);
    if (!slot_free) begin
      $display("ERROR no free slot after reset");
      errors++;
    end

    // Fill every slot
    for (int n = 0; n < 18; n++) begin
      write_symbol(n);
    end
    repeat (4) @(negedge clk);
    if (slot_free) begin
      $display("ERROR a slot is free with 18 held");
      errors++;
    end

    // Read back in order; the first slot freed makes room again
    read_symbol(0);
    repeat (2) @(negedge clk);
    if (!slot_free) begin
      $display("ERROR no slot freed after the first symbol was read");
      errors++;
    end
    for (int n = 1; n < 18; n++) begin
      read_symbol(n);
    end

    // Wrap into slot 0 again
    write_symbol(18);
    read_symbol(18);
    repeat (10) @(negedge clk);
    if (word_valid) begin
      $display("ERROR word left over");
      errors++;
    end

    $display("errors %0d", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
