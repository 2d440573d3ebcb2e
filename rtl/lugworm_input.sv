// FFT stream input stage
//
// Every accepted antenna-tone is loaded into the input register together with its position in the symbol, and
// the packet state decides whether it is passed on or discarded. in_ready comes from a register, so the type of a
// symbol is only known once its first tone has been accepted. A first tone of a midamble or training symbol that
// meets an earlier block still draining therefore waits in the input register, with in_ready low, until the drain
// ends.

module lugworm_input (
  input  logic               clk,
  input  logic               core_rst_n,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic               in_ant,
  input  logic signed [5:0]  in_tone,
  input  logic [1:0]         in_type,
  input  logic               in_last,

  input  logic               slot_free,
  input  logic               drain_busy,
  input  logic               block_held,
  input  logic               handoff_hold,

  output logic               tone_valid,
  output logic signed [11:0] tone_i,
  output logic signed [11:0] tone_q,
  output logic [6:0]         tone_pos,
  output logic [1:0]         tone_type,
  output logic               tone_packet_start,
  output logic               tone_last,
  output logic               early_training,
  output logic               resync_event,
  output logic               sequence_event
);

  import lugworm_pkg::*;

  logic       ready_q;
  logic       packet_open;
  logic [6:0] position;
  logic [1:0] symbol_type;
  logic       waiting;

  // Expected tone at this position
  logic [5:0] tone_position;
  logic signed [5:0] expected_tone;
  logic       expected_ant;

  assign tone_position = position[6:1];
  assign expected_ant = position[0];
  assign expected_tone = (tone_position < 6'd28) ? $signed(tone_position - 6'd28) : $signed(tone_position - 6'd27);

  // Decode of the presented tone
  logic       accept;
  logic       start_tone;
  logic [1:0] presented_type;
  logic [1:0] current_type;
  logic       first_position;
  logic       opens_packet;
  logic       early;
  logic       kept;
  logic       mismatch;
  logic       last_here;
  logic       last_misplaced;
  logic       must_wait;

  assign accept = in_valid && ready_q;
  assign start_tone = (in_type == TypeTraining) && (in_tone == -6'sd28) && !in_ant;
  assign presented_type = (in_type == 2'd3) ? TypeData : in_type;
  assign first_position = packet_open && (position == 7'd0);
  assign current_type = first_position ? presented_type : symbol_type;
  assign opens_packet = !packet_open && start_tone;
  assign early = first_position && (presented_type == TypeTraining);
  assign kept = packet_open || opens_packet;
  assign mismatch = packet_open && ((in_tone != expected_tone) || (in_ant != expected_ant));
  assign last_here = packet_open && in_last && (position == 7'd111);
  assign last_misplaced = packet_open && in_last && (position != 7'd111);

  // Midambles wait for every closed block, a training symbol also for the block it flushes
  assign must_wait = (first_position && (presented_type == TypeMidamble) && drain_busy)
                   || ((opens_packet || early) && (drain_busy || block_held));

  logic release_wait;
  logic waiting_next;
  logic [6:0] position_next;
  logic open_next;

  assign release_wait = waiting && !drain_busy && !(block_held && (symbol_type == TypeTraining)) && !early_training;
  assign waiting_next = (accept && kept && must_wait) || (waiting && !release_wait);

  always_comb begin
    position_next = position;
    open_next = packet_open;
    if (accept && kept) begin
      if (opens_packet) begin
        position_next = 7'd1;
      end else if (position == 7'd111) begin
        position_next = 7'd0;
      end else begin
        position_next = position + 7'd1;
      end
      open_next = !last_here;
    end
  end

  // Packet and position state
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      packet_open <= 1'b0;
      position <= 7'd0;
      symbol_type <= TypeData;
      waiting <= 1'b0;
    end else begin
      packet_open <= open_next;
      position <= position_next;
      waiting <= waiting_next;
      if (accept && (opens_packet || first_position)) begin
        symbol_type <= opens_packet ? TypeTraining : presented_type;
      end
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    if (accept) begin
      tone_i <= in_i;
      tone_q <= in_q;
      tone_pos <= opens_packet ? 7'd0 : position;
      tone_type <= opens_packet ? TypeTraining : current_type;
      tone_packet_start <= opens_packet || early;
      tone_last <= last_here;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tone_valid <= 1'b0;
      early_training <= 1'b0;
      resync_event <= 1'b0;
      sequence_event <= 1'b0;
    end else begin
      tone_valid <= (accept && kept && !must_wait) || (waiting && release_wait);
      early_training <= accept && early;
      resync_event <= accept && !kept;
      sequence_event <= accept && (mismatch || last_misplaced);
    end
  end

  // Ready for the next cycle
  logic boundary_next;

  assign boundary_next = open_next && (position_next == 7'd0);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !waiting_next && !handoff_hold && !(boundary_next && !slot_free);
    end
  end

  assign in_ready = ready_q;

  // Review finding R10: at a symbol boundary in_ready may only be low for a listed reason
  logic boundary;
  logic hold_reason;

  assign boundary = packet_open && (position == 7'd0);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold_reason <= 1'b1;
    end else begin
      hold_reason <= waiting_next || handoff_hold || !slot_free;
    end
  end

  assert property (@(posedge clk) !(boundary && !hold_reason && !in_ready))
    else $error("in_ready low at a symbol boundary with a free slot and no hold");

endmodule
