// Unit bench of lugworm_sram around the kit's macro model

module sram_tb;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        p0_en = 1'b0;
  logic        p0_we = 1'b0;
  logic [7:0]  p0_addr = '0;
  logic [31:0] p0_wdata = '0;
  logic [31:0] p0_rdata;
  logic        p1_en = 1'b0;
  logic [7:0]  p1_addr = '0;
  logic [31:0] p1_rdata;
  logic [31:0] expected [256];
  logic [31:0] p0_captured;
  logic [31:0] p1_captured;
  int          errors = 0;

  lugworm_sram dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (p0_en),
    .p0_we    (p0_we),
    .p0_addr  (p0_addr),
    .p0_wdata (p0_wdata),
    .p0_rdata (p0_rdata),
    .p1_en    (p1_en),
    .p1_addr  (p1_addr),
    .p1_rdata (p1_rdata)
  );

  always #6.25 clk = !clk;

  // Capture flops as the users have them
  always_ff @(posedge clk) begin
    p0_captured <= p0_rdata;
    p1_captured <= p1_rdata;
  end

  task automatic check(input logic [31:0] got, input logic [31:0] want, input string what);
    if (got !== want) begin
      $display("BENCH FAIL %s: got %08h, expected %08h", what, got, want);
      errors++;
    end
  endtask

  initial begin
    // Write every word through port 0
    for (int a = 0; a < 256; a++) begin
      expected[a] = $urandom;
      @(negedge clk);
      p0_en = 1'b1;
      p0_we = 1'b1;
      p0_addr = 8'(a);
      p0_wdata = expected[a];
    end
    @(negedge clk);
    p0_en = 1'b0;
    p0_we = 1'b0;

    // Read both ports every cycle, on different rows, the captured word one edge later
    // The wrapper's assertion stops the bench if both ports select one row (address bits 7 to 1) while port 1 reads.
    for (int n = 0; n < 300; n++) begin
      int a0;
      int a1;
      a0 = $urandom_range(255);
      a1 = (a0 + 2 + $urandom_range(251)) % 256;
      @(negedge clk);
      p0_en = 1'b1;
      p0_addr = 8'(a0);
      p1_en = 1'b1;
      p1_addr = 8'(a1);
      @(posedge clk);
      @(posedge clk);
      #1;
      check(p0_captured, expected[a0], "port 0 read");
      check(p1_captured, expected[a1], "port 1 read");
    end

    // Write on port 0 while port 1 reads another row
    for (int n = 0; n < 100; n++) begin
      int a0;
      int a1;
      a0 = $urandom_range(255);
      a1 = (a0 + 2 + $urandom_range(251)) % 256;
      @(negedge clk);
      p0_en = 1'b1;
      p0_we = 1'b1;
      p0_addr = 8'(a0);
      p0_wdata = $urandom;
      expected[a0] = p0_wdata;
      p1_en = 1'b1;
      p1_addr = 8'(a1);
      @(posedge clk);
      @(negedge clk);
      p0_we = 1'b0;
      p0_en = 1'b0;
      p1_en = 1'b0;
      @(posedge clk);
      #1;
      check(p1_captured, expected[a1], "port 1 read beside a write");
    end

    // Read back the written words on port 1
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      p1_en = 1'b1;
      p1_addr = 8'(a);
      @(posedge clk);
      @(posedge clk);
      #1;
      check(p1_captured, expected[a], "port 1 read back");
    end

    // An unselected port takes no clock edge and keeps its last read data
    @(negedge clk);
    p0_en = 1'b1;
    p0_addr = 8'd7;
    p1_en = 1'b1;
    p1_addr = 8'd9;
    @(negedge clk);
    p0_en = 1'b0;
    p1_en = 1'b0;
    for (int n = 0; n < 4; n++) begin
      @(posedge clk);
      #1;
      check(p0_captured, expected[7], "port 0 held while unselected");
      check(p1_captured, expected[9], "port 1 held while unselected");
    end

    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
