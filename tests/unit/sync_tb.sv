// Unit bench of lugworm_sync and lugworm_reset_sync

module sync_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       core_rst_n;
  logic [2:0] d = '0;
  logic [2:0] q;
  int         errors = 0;

  lugworm_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  lugworm_sync #(.WIDTH(3)) u_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (d),
    .q     (q)
  );

  always #5 clk = !clk;

  task automatic expect_value(input logic [2:0] got, input logic [2:0] want, input string what);
    if (got !== want) begin
      $display("BENCH FAIL %s: got %0h, expected %0h", what, got, want);
      errors++;
    end
  endtask

  initial begin
    d = 3'b101;
    repeat (3) @(posedge clk);
    #1;
    expect_value({2'b0, core_rst_n}, 3'd0, "reset held");
    expect_value(q, 3'd0, "sync in reset");

    // Release takes two edges
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    expect_value({2'b0, core_rst_n}, 3'd0, "release after one edge");
    @(posedge clk);
    #1;
    expect_value({2'b0, core_rst_n}, 3'd1, "release after two edges");

    // Data takes two edges
    @(posedge clk);
    #1;
    expect_value(q, 3'd0, "data after one edge");
    @(posedge clk);
    #1;
    expect_value(q, 3'b101, "data after two edges");
    d = 3'b010;
    @(posedge clk);
    #1;
    expect_value(q, 3'b101, "change after one edge");
    @(posedge clk);
    #1;
    expect_value(q, 3'b010, "change after two edges");

    // Assertion is immediate, between edges
    #2;
    rst_n = 1'b0;
    #1;
    expect_value({2'b0, core_rst_n}, 3'd0, "asynchronous assertion");
    expect_value(q, 3'd0, "sync cleared");

    // Test mode passes the pin through
    test_mode = 1'b1;
    #1;
    expect_value({2'b0, core_rst_n}, 3'd0, "test mode low");
    rst_n = 1'b1;
    #1;
    expect_value({2'b0, core_rst_n}, 3'd1, "test mode high");

    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
