// Read model of the SRAM wrapper for the stale read check, in place of rtl/lugworm_sram.sv

module lugworm_sram (
  input  logic        clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  // The macro's own figures: read data from 3 ns after the falling edge, held until 1 ns after the next rising edge
  localparam realtime ReadDelay = 3ns;
  localparam realtime HoldDelay = 1ns;

  logic [31:0] memory [256];
  logic        read0;
  logic        write0;
  logic [7:0]  row0;
  logic [31:0] data0;
  logic        read1;
  logic [7:0]  row1;

  // Undefined read data is a fresh random word, because the simulator has two states and would turn X into a
  // constant that a stale read could match.
  function automatic logic [31:0] undefined_word();
    return $urandom;
  endfunction

  // Requests at the rising edge
  // Read data turns undefined after every rising edge, so a port's data is defined only in the cycle that follows
  // a selected read of that port, whether or not the port's clock is gated in the design.
  always @(posedge clk) begin
    read0 <= p0_en && !p0_we;
    write0 <= p0_en && p0_we;
    row0 <= p0_addr;
    data0 <= p0_wdata;
    read1 <= p1_en;
    row1 <= p1_addr;
    p0_rdata <= #(HoldDelay) undefined_word();
    p1_rdata <= #(HoldDelay) undefined_word();
  end

  // Write and read data at the falling edge
  // A read of the row that port 0 writes in the same cycle is undefined in the macro.
  always @(negedge clk) begin
    if (write0) begin
      memory[row0] <= data0;
    end
    if (read0) begin
      p0_rdata <= #(ReadDelay) memory[row0];
    end
    if (read1) begin
      p1_rdata <= #(ReadDelay) ((write0 && (row0 == row1)) ? undefined_word() : memory[row1]);
    end
  end

  // Reads served, printed so that the run script sees the model in place of the wrapper
  longint reads = 0;

  always @(posedge clk) begin
    reads <= reads + longint'(p0_en && !p0_we) + longint'(p1_en);
  end

  final
    $display("sram read model: %0d reads in %m", reads);

endmodule
