// Packet and block sequencing
//
// Counts the data symbols of the block being held and since the last estimate, and closes a block when a midamble
// arrives, when a data symbol takes the place of a midamble, at an early training symbol and at the packet's end.
// Each closed block is handed to the interpolator as a record with its length, its kind, the half of the estimate
// store that holds H_prev and the packet's combiner settings. It also fetches the configuration at reset exit and at
// every packet start, takes the answer only during the packet's training symbol, and raises the MISSING and EARLY
// events.

module lugworm_control (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        tone_valid,
  input  logic [6:0]  tone_pos,
  input  logic [1:0]  tone_type,
  input  logic        tone_packet_start,
  input  logic        tone_last,
  input  logic        early_training,

  output logic        config_request,
  input  logic        config_valid,
  input  logic [1:0]  config_spacing,
  input  logic [2:0]  config_mod,
  input  logic [2:0]  config_mu_shift,
  input  logic [4:0]  config_csi_shift,

  output logic [4:0]  cfg_m,
  output logic [4:0]  sym_since_estimate,
  output logic        block_held,

  output logic        close_valid,
  output logic [1:0]  close_kind,
  output logic [4:0]  close_count,
  output logic        close_half,
  output logic        close_last,
  output logic [10:0] close_settings,
  output logic        mark_last,

  output logic        missing_event,
  output logic        early_event
);

  import lugworm_pkg::*;

  localparam logic [1:0] KindFlush       = 2'd0;
  localparam logic [1:0] KindInterpolate = 2'd1;
  localparam logic [1:0] KindDiscard     = 2'd2;

  logic [4:0] held_count;
  logic [4:0] since_estimate;
  logic       estimate_half;
  logic       midamble_closed;
  logic       configured;
  logic       config_open;
  logic [10:0] settings;

  // Symbol starts
  logic data_start;
  logic midamble_start;
  logic training_start;
  logic missing;

  assign data_start = tone_valid && (tone_pos == 7'd0) && (tone_type == TypeData);
  assign midamble_start = tone_valid && (tone_pos == 7'd0) && (tone_type == TypeMidamble);
  assign training_start = tone_valid && (tone_pos == 7'd0) && tone_packet_start;
  assign missing = data_start && (held_count == cfg_m);

  // An answer is taken from the training's first tone until the packet's next symbol, so that one that comes late
  // never changes a packet's configuration while it runs
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_open <= 1'b1;
    end else if (training_start) begin
      config_open <= 1'b1;
    end else if (data_start || midamble_start || early_training || (tone_valid && tone_last)) begin
      config_open <= 1'b0;
    end
  end

  // Configuration taken for the packet
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_m <= 5'd4;
      settings <= {5'd12, 3'd2, 3'd4};
    end else if (config_valid && config_open) begin
      case (config_spacing)
        2'd0:    cfg_m <= 5'd4;
        2'd1:    cfg_m <= 5'd8;
        default: cfg_m <= 5'd16;
      endcase
      settings <= {config_csi_shift, config_mu_shift, config_mod};
    end
  end

  assign sym_since_estimate = since_estimate;
  assign block_held = (held_count != 5'd0);

  // Block records
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      close_valid <= 1'b0;
      close_kind <= KindFlush;
      close_count <= 5'd0;
      close_half <= 1'b0;
      close_last <= 1'b0;
      close_settings <= '0;
      mark_last <= 1'b0;
    end else begin
      close_valid <= 1'b0;
      mark_last <= 1'b0;
      close_settings <= settings;
      close_half <= estimate_half;
      close_count <= held_count;
      if (early_training) begin
        close_valid <= block_held;
        close_kind <= KindFlush;
        close_last <= 1'b1;
      end else if (missing) begin
        close_valid <= 1'b1;
        close_kind <= KindFlush;
        close_last <= 1'b0;
      end else if (midamble_start) begin
        close_valid <= 1'b1;
        close_kind <= block_held ? KindInterpolate : KindDiscard;
        close_last <= 1'b0;
      end else if (tone_valid && tone_last) begin
        close_valid <= block_held;
        close_kind <= KindFlush;
        close_last <= 1'b1;
        mark_last <= !block_held && midamble_closed;
      end
    end
  end

  // Symbol counters and the estimate half
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_count <= 5'd0;
      since_estimate <= 5'd0;
      estimate_half <= 1'b0;
      midamble_closed <= 1'b0;
    end else begin
      if (training_start) begin
        held_count <= 5'd0;
        since_estimate <= 5'd0;
        estimate_half <= 1'b0;
        midamble_closed <= 1'b0;
      end else if (early_training) begin
        held_count <= 5'd0;
      end else if (midamble_start) begin
        held_count <= 5'd0;
        since_estimate <= 5'd0;
        estimate_half <= !estimate_half;
        midamble_closed <= block_held;
      end else if (data_start) begin
        held_count <= missing ? 5'd1 : held_count + 5'd1;
        if (since_estimate != 5'd31) begin
          since_estimate <= since_estimate + 5'd1;
        end
        midamble_closed <= 1'b0;
      end else if (tone_valid && tone_last) begin
        held_count <= 5'd0;
      end
    end
  end

  // Configuration requests
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      configured <= 1'b0;
      config_request <= 1'b0;
    end else begin
      configured <= 1'b1;
      config_request <= !configured || training_start;
    end
  end

  // Status events
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      missing_event <= 1'b0;
      early_event <= 1'b0;
    end else begin
      missing_event <= missing;
      early_event <= early_training;
    end
  end

endmodule
