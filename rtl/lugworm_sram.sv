// 256x32 SRAM with one read-write and one read port

module lugworm_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  // Port clocks
  // Each port's clock runs only in cycles that select it. An unselected port then keeps its last read data, which
  // no user reads, since every user takes read data only in the cycle after a selecting one.
  logic clock0;
  logic clock1;

  lugworm_clock_gate u_clock0_gate (
    .clk_in      (clk),
    .enable      (p0_en),
    .test_enable (scan_en),
    .clk_out     (clock0)
  );

  lugworm_clock_gate u_clock1_gate (
    .clk_in      (clk),
    .enable      (p1_en),
    .test_enable (scan_en),
    .clk_out     (clock1)
  );

  // Read data follows the falling edge after the request and is lost shortly
  // after the next rising edge, so the user must capture it at that edge.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clock0),
    .csb0   (!p0_en),
    .web0   (!p0_we),
    .wmask0 (4'hF),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clock1),
    .csb1   (!p1_en),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

  // One row on both ports
  // At ss the macro's port 1 loses a read that turns every bit from 1 to 0 when port 0 selects the same row in that
  // cycle, so the users must never put both ports on one row while port 1 reads. addr[0] drives the column
  // multiplexer and addr[7:1] the word line.
  assert property (@(posedge clk) !(p1_en && p0_en && (p0_addr[7:1] == p1_addr[7:1])))
    else $error("%m: port 1 reads row %0d while port 0 selects it", p1_addr[7:1]);

endmodule
