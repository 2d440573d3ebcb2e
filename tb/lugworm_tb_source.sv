// FFT stream driver with back-to-back, symbol-period and random pacing
module lugworm_tb_source (
  input  logic        clk,
  input  logic        in_ready,
  output logic        in_valid,
  output logic [11:0] in_i,
  output logic [11:0] in_q,
  output logic        in_ant,
  output logic [5:0]  in_tone,
  output logic [1:0]  in_type,
  output logic        in_last
);

  import lugworm_tb_pkg::*;

  // Once a block has drained, only the latency chain behind the data banks and the skid buffer hold its
  // tones, about eight of them; twice that leaves room for any arrangement of those stages
  localparam int DRAIN_PIPELINE = 16;

  int gap;
  int pending;
  int chunk_edge;
  bit in_midamble;
  logic [63:0] line;

  initial begin
    in_valid = 0;
    in_i = 0;
    in_q = 0;
    in_ant = 0;
    in_tone = 0;
    in_type = 0;
    in_last = 0;
    gap = 0;
    chunk_edge = -100000;
    in_midamble = 0;
  end

  function automatic bit chunk_due(int line_index, int present);
    if (source_pace != PACE_PERIOD || line_index >= EXTRA_FIRST || !line_chunk[line_index])
      return 1;
    return present >= chunk_edge + source_period;
  endfunction

  always @(posedge clk) begin

    // Symbol boundary with the demapper ready
    if (in_valid && source_current >= 0 && source_check_boundary && source_current < EXTRA_FIRST)
      if (line_boundary[source_current] && present_edge[source_current] == edge_count && !in_ready)
        fail($sformatf("in_ready low at position 0 of the symbol at line %0d", source_current));

    if (in_valid && !in_ready)
      source_wait_cycles++;

    // A midamble or training symbol starts only once the blocks before it have drained
    if (in_valid && in_ready && source_current >= 0 && source_check_drain && source_current < EXTRA_FIRST)
      if (line_drain_output[source_current] >= 0) begin
        pending = line_drain_output[source_current] - sink_next;
        if (pending > drain_worst)
          drain_worst = pending;
        if (pending > DRAIN_PIPELINE)
          fail($sformatf("symbol at line %0d started with %0d tones of earlier blocks still to leave",
                         source_current, pending));
      end

    // Transfer
    if (in_valid && in_ready && source_current >= 0) begin
      accept_edge[source_current] = edge_count;
      progress_edge = edge_count;
      source_next = source_current + 1;
      source_current = -1;
      gap = 0;
      if (source_pace == PACE_RANDOM && !in_midamble && ($urandom % 100) < source_gap_percent)
        gap = 1 + $urandom % source_gap_max;
    end

    // Restart requested by the test sequence, for instance in reset
    if (source_restart) begin
      source_current = -1;
      source_next = source_jump_line;
      source_restart = 0;
      gap = 0;
      chunk_edge = -100000;
    end

    // Next tone
    if (source_current < 0) begin
      if (gap > 0) begin
        gap--;
      end else if (source_next < source_end && source_next < source_limit && edge_count + 1 >= source_start_edge
                   && chunk_due(source_next, edge_count + 1)) begin
        source_current = source_next;
        present_edge[source_current] = edge_count + 1;
        if (source_current < EXTRA_FIRST && line_chunk[source_current]) begin
          chunk_edge = edge_count + 1;
          in_midamble = line_midamble[source_current];
        end
      end
    end

    // Drive the presented tone, or idle values
    if (source_current >= 0) begin
      line = input_line[source_current];
      in_valid <= 1;
      in_i <= line[11:0];
      in_q <= line[23:12];
      in_ant <= line[24];
      in_tone <= line[30:25];
      in_type <= line[32:31];
      in_last <= line[33];
    end else begin
      in_valid <= 0;
      in_i <= 12'($urandom);
      in_q <= 12'($urandom);
      in_ant <= 1'($urandom);
      in_tone <= 6'($urandom);
      in_type <= 2'($urandom);
      in_last <= 1'($urandom);
    end
  end

endmodule
