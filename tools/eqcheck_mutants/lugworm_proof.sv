// The design as the mutant proofs see it: every reset at its pin reaches the design for at least the
// specification's minimum length, two edges of its own clock, however short the pulse at the proof's input

module lugworm_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        in_ant,
  input  logic [5:0]  in_tone,
  input  logic [1:0]  in_type,
  input  logic        in_last,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic [11:0] out_csi,
  output logic [5:0]  out_tone,
  output logic        out_last,

  output logic        osc_valid,
  output logic [15:0] osc_word,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [7:0]  paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr
);

  // Core reset held for two clk edges after the pin rises
  logic [1:0] core_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_count <= 2'd0;
    end else if (!core_count[1]) begin
      core_count <= core_count + 2'd1;
    end
  end

  // Register file reset held for two pclk edges after the pin rises
  logic [1:0] apb_count;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_count <= 2'd0;
    end else if (!apb_count[1]) begin
      apb_count <= apb_count + 2'd1;
    end
  end

  lugworm u_design (
    .clk       (clk),
    .rst_n     (core_count[1]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_ant    (in_ant),
    .in_tone   (in_tone),
    .in_type   (in_type),
    .in_last   (in_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_csi   (out_csi),
    .out_tone  (out_tone),
    .out_last  (out_last),
    .osc_valid (osc_valid),
    .osc_word  (osc_word),
    .pclk      (pclk),
    .presetn   (apb_count[1]),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr)
  );

endmodule
