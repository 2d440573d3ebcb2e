// Bench of the wrapper's one-row assertion: one access pattern per run, chosen by +case

module sram_row_tb;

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
  string       name;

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

  // One cycle of both ports, set up at the falling edge and taken at the next rising edge
  task automatic access(input logic read1, input logic select0, input logic write0, input int address0,
                        input int address1);
    @(negedge clk);
    p0_en = select0;
    p0_we = write0;
    p0_addr = 8'(address0);
    p0_wdata = 32'hFFFF_FFFF;
    p1_en = read1;
    p1_addr = 8'(address1);
  endtask

  task automatic idle();
    @(negedge clk);
    p0_en = 1'b0;
    p0_we = 1'b0;
    p1_en = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      name = "";
    end

    // Warm-up on rows far apart
    access(1'b1, 1'b1, 1'b1, 200, 10);
    access(1'b1, 1'b1, 1'b0, 201, 11);
    idle();

    case (name)
      // Each of these puts port 1 on the row that port 0 selects, and the assertion must stop the run
      "same_word": access(1'b1, 1'b1, 1'b0, 74, 74);
      "read_column": access(1'b1, 1'b1, 1'b0, 75, 74);
      "write_column": access(1'b1, 1'b1, 1'b1, 74, 75);

      // Neighbouring rows and one-port cycles, where it must stay quiet
      "quiet": begin
        access(1'b1, 1'b1, 1'b0, 75, 76);
        access(1'b1, 1'b1, 1'b1, 76, 75);
        access(1'b1, 1'b1, 1'b0, 0, 255);
        access(1'b1, 1'b1, 1'b1, 128, 0);
        access(1'b0, 1'b1, 1'b1, 74, 74);
        access(1'b0, 1'b1, 1'b0, 74, 75);
        access(1'b1, 1'b0, 1'b0, 74, 74);
        access(1'b1, 1'b0, 1'b1, 75, 74);
        access(1'b0, 1'b0, 1'b0, 74, 74);
      end

      default: begin
        $display("BENCH FAIL unknown case '%s'", name);
        $finish;
      end
    endcase
    idle();
    idle();

    $display("case %s: end reached", name);
    $display("BENCH PASS");
    $finish;
  end

endmodule
