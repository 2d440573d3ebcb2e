// Demapper stream: ready patterns, comparison with the expected tones and the stall rules
module lugworm_tb_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [11:0] out_i,
  input  logic [11:0] out_q,
  input  logic [11:0] out_csi,
  input  logic [5:0]  out_tone,
  input  logic        out_last
);

  import lugworm_tb_pkg::*;

  bit stalled;
  logic [42:0] held;
  logic [42:0] word;
  logic [42:0] expected;
  bit ready;

  initial begin
    out_ready = 0;
    stalled = 0;
    held = 0;
  end

  function automatic string describe(logic [42:0] value);
    return $sformatf("i %0d q %0d csi %0d tone %0d last %0d", $signed(value[11:0]), $signed(value[23:12]),
                     value[35:24], $signed(value[41:36]), value[42]);
  endfunction

  always @(posedge clk) begin
    word = {out_last, out_tone, out_csi, out_q, out_i};

    // Valid and data hold while stalled
    if (!rst_n)
      stalled = 0;
    if (stalled) begin
      if (!out_valid)
        fail("out_valid fell while out_ready was low");
      else if (word != held)
        fail($sformatf("output changed while stalled: %s, then %s", describe(held), describe(word)));
    end
    stalled = rst_n && out_valid && !out_ready;
    held = word;

    // Transfer and comparison
    if (out_valid && out_ready) begin
      progress_edge = edge_count;
      if (sink_next >= sink_end) begin
        fail($sformatf("output tone with none expected: %s", describe(word)));
      end else begin
        expected = expect_line[sink_next][42:0];
        if (sink_compare == COMPARE_EXACT && word != expected)
          fail_value($sformatf("output %0d is %s, expected %s", sink_next, describe(word), describe(expected)));
        if (sink_compare == COMPARE_LOOSE && word[41:36] != expected[41:36])
          fail_value($sformatf("output %0d has tone %0d, expected %0d", sink_next, $signed(word[41:36]),
                         $signed(expected[41:36])));
        output_edge[sink_next] = edge_count;
        sink_next++;
      end
    end

    // Ready for the next cycle
    ready = sink_ready_percent >= 100 || ($urandom % 100) < sink_ready_percent;
    if (edge_count + 1 < sink_stall_until)
      ready = 0;
    out_ready <= ready;
  end

endmodule
