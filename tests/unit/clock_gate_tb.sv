// Unit bench of lugworm_clock_gate around the kit's cell model

module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic clk_out;
  int   gated_edges = 0;
  int   errors = 0;

  lugworm_clock_gate dut (
    .clk_in      (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .clk_out     (clk_out)
  );

  always #5 clk = !clk;

  always @(posedge clk_out) gated_edges++;

  // Count gated edges over four clock cycles
  task automatic count_edges(input int expected, input string what);
    int start;
    start = gated_edges;
    repeat (4) @(posedge clk);
    #1;
    if (gated_edges - start != expected) begin
      $display("BENCH FAIL %s: %0d edges, expected %0d", what, gated_edges - start, expected);
      errors++;
    end
  endtask

  initial begin
    repeat (2) @(posedge clk);
    #1;
    count_edges(0, "disabled");

    enable = 1'b1;
    count_edges(4, "enabled");

    // Enable falling while the clock is high must not cut the pulse short
    @(posedge clk);
    #2;
    enable = 1'b0;
    if (clk_out !== 1'b1) begin
      $display("BENCH FAIL glitch: gated clock dropped with the enable");
      errors++;
    end
    #1;
    count_edges(0, "disabled again");

    // Enable rising while the clock is high must not start a pulse
    @(posedge clk);
    #2;
    enable = 1'b1;
    #1;
    if (clk_out !== 1'b0) begin
      $display("BENCH FAIL glitch: gated clock rose in mid-cycle");
      errors++;
    end
    enable = 1'b0;
    #5;

    test_enable = 1'b1;
    count_edges(4, "test enable");
    test_enable = 1'b0;
    count_edges(0, "test enable released");

    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
