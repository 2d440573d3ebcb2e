// Unit bench of lugworm_cordic against cordic_vectors.py

module cordic_tb;

  localparam int Width = 40;
  localparam int MaxCases = 90000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.25 clk = !clk;

  // Case: mode, angle, x, y, c, s
  logic [123:0] cases [MaxCases];
  logic [31:0]  count [1];
  string        folder;
  int           errors = 0;

  logic                    start = 1'b0;
  logic                    vectoring;
  logic signed [Width-1:0] vector_x;
  logic signed [Width-1:0] vector_y;
  logic [15:0]             phase;
  logic                    done;
  logic [15:0]             angle;
  logic signed [11:0]      phasor_c;
  logic signed [11:0]      phasor_s;

  lugworm_cordic #(
    .VectorWidth (Width)
  ) dut (
    .clk        (clk),
    .core_rst_n (rst_n),
    .scan_en    (1'b0),
    .start      (start),
    .vectoring  (vectoring),
    .vector_x   (vector_x),
    .vector_y   (vector_y),
    .phase      (phase),
    .done       (done),
    .angle      (angle),
    .phasor_c   (phasor_c),
    .phasor_s   (phasor_s)
  );

  initial begin
    int cycles;
    int longest;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/b1/vectors";
    end
    count[0] = 0;
    $readmemh({folder, "/cordic_count.hex"}, count);
    $readmemh({folder, "/cordic.hex"}, cases);
    if (count[0] == 0) begin
      $display("BENCH FAIL no vectors in %s", folder);
      $finish;
    end

    longest = 0;
    repeat (2) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);

    // Inputs change on the falling edge, away from the gated clock's rising edge
    for (int n = 0; n < int'(count[0]); n++) begin
      vectoring <= cases[n][120];
      phase <= cases[n][119:104];
      vector_x <= cases[n][103:64];
      vector_y <= cases[n][63:24];
      start <= 1'b1;
      @(negedge clk);
      start <= 1'b0;
      // The phase input may change once start has been taken
      phase <= 16'hffff;
      cycles = 1;
      while (!done && cycles < 40) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles > longest) begin
        longest = cycles;
      end
      if (cases[n][120] ? (angle !== cases[n][119:104]) : ({phasor_c, phasor_s} !== cases[n][23:0])) begin
        if (errors < 10) begin
          $display("BENCH FAIL case %0d: vectoring %0d angle %0d c %0d s %0d, expected %h", n, cases[n][120], angle,
                   phasor_c, phasor_s, cases[n]);
        end
        errors++;
      end
    end

    $display("cordic: %0d cases, at most %0d cycles from start to done", count[0], longest);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
