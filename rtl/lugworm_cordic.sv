// Iterative CORDIC, one step a cycle
//
// In vectoring mode it returns the 16-bit angle of a wide complex value: the value is first shifted right until
// both parts fit in 15 signed bits, turned into the right half-plane, and then rotated to the real axis in 14
// steps. In rotation mode it turns a 16-bit phase into a phasor of magnitude 1024. The vector inputs must stay
// unchanged in the cycle of start and the cycle after it; the phase is taken with start. The datapath runs on a
// gated clock that stops while the unit is idle.

module lugworm_cordic #(
  parameter int VectorWidth = 40
) (
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  input  logic                          start,
  input  logic                          vectoring,
  input  logic signed [VectorWidth-1:0] vector_x,
  input  logic signed [VectorWidth-1:0] vector_y,
  input  logic [15:0]                   phase,

  output logic                          done,
  output logic [15:0]                   angle,
  output logic signed [11:0]            phasor_c,
  output logic signed [11:0]            phasor_s
);

  import lugworm_pkg::*;

  localparam int ShiftWidth = $clog2(VectorWidth);

  typedef enum logic [1:0] {
    StateIdle,
    StateNormalize,
    StateIterate,
    StateFinish
  } state_t;

  state_t state;
  logic busy;
  logic [3:0] step;
  logic mode_vectoring;

  logic signed [17:0] x;
  logic signed [17:0] y;
  logic [15:0] z;
  logic [ShiftWidth-1:0] shift;
  logic zero_input;

  // Datapath clock
  logic datapath_clk;

  lugworm_clock_gate u_datapath_gate (
    .clk_in      (clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .clk_out     (datapath_clk)
  );

  // Normalizing shift
  logic [VectorWidth-1:0] magnitude_bits;
  logic [ShiftWidth-1:0] shift_needed;

  assign magnitude_bits = (vector_x ^ {VectorWidth{vector_x[VectorWidth-1]}})
                        | (vector_y ^ {VectorWidth{vector_y[VectorWidth-1]}});

  always_comb begin
    shift_needed = '0;
    for (int b = 14; b < VectorWidth; b++) begin
      if (magnitude_bits[b]) begin
        shift_needed = ShiftWidth'(b - 13);
      end
    end
  end

  logic signed [VectorWidth-1:0] shifted_x;
  logic signed [VectorWidth-1:0] shifted_y;

  assign shifted_x = vector_x >>> shift;
  assign shifted_y = vector_y >>> shift;

  // Rotation start
  logic phase_right_half;

  assign phase_right_half = (phase[15] == phase[14]);

  // One step
  logic clockwise;
  logic signed [17:0] x_step;
  logic signed [17:0] y_step;
  logic [15:0] angle_step;

  assign clockwise = mode_vectoring ? !y[17] : z[15];
  assign x_step = x >>> step;
  assign y_step = y >>> step;
  assign angle_step = CordicAngle[step];

  // Control
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= StateIdle;
      step <= 4'd0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        StateIdle: begin
          if (start) begin
            state <= vectoring ? StateNormalize : StateIterate;
            step <= 4'd0;
            busy <= 1'b1;
          end
        end
        StateNormalize: begin
          state <= StateIterate;
        end
        StateIterate: begin
          step <= step + 4'd1;
          if (step == 4'(CordicSteps - 1)) begin
            state <= StateFinish;
          end
        end
        default: begin
          state <= StateIdle;
          busy <= 1'b0;
          done <= 1'b1;
        end
      endcase
    end
  end

  // Datapath
  always_ff @(posedge datapath_clk) begin
    case (state)
      StateIdle: begin
        mode_vectoring <= vectoring;
        shift <= shift_needed;
        zero_input <= (vector_x == '0) && (vector_y == '0);
        x <= phase_right_half ? CordicStart : -CordicStart;
        y <= 18'sd0;
        z <= phase_right_half ? phase : {!phase[15], phase[14:0]};
      end
      StateNormalize: begin
        x <= shifted_x[VectorWidth-1] ? -18'(shifted_x) : 18'(shifted_x);
        y <= shifted_x[VectorWidth-1] ? -18'(shifted_y) : 18'(shifted_y);
        z <= shifted_x[VectorWidth-1] ? 16'h8000 : 16'h0000;
      end
      StateIterate: begin
        if (clockwise) begin
          x <= x + y_step;
          y <= y - x_step;
          z <= z + angle_step;
        end else begin
          x <= x - y_step;
          y <= y + x_step;
          z <= z - angle_step;
        end
      end
      default: begin
        if (mode_vectoring) begin
          angle <= zero_input ? 16'h0000 : z;
        end else begin
          phasor_c <= 12'((x + 18'sd8) >>> 4);
          phasor_s <= 12'((y + 18'sd8) >>> 4);
        end
      end
    endcase
  end

endmodule
