// Constant tables of the Lugworm-CE arithmetic

package lugworm_pkg;

  // Symbol types
  localparam logic [1:0] TypeData     = 2'd0;
  localparam logic [1:0] TypeMidamble = 2'd1;
  localparam logic [1:0] TypeTraining = 2'd2;

  // Long training sequence from tone -28 to 28, a set bit where L(i) is -1
  // Positions 56 to 63 hold no tone. They read as +1 so that every value of a six-bit position is defined.
  localparam logic [0:63] TrainingNegative = 64'b00001100101000000110010100000110010101111100110101000011_00000000;

  // CORDIC angle values, atan(2^-k) in 2^-16 turn
  // The four-bit step counter rests at 14 after the last step, so steps 14 and 15 hold a zero angle to keep that
  // read defined. No step past 13 is ever applied.
  localparam int CordicSteps = 14;
  localparam logic [0:15][15:0] CordicAngle = {
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1,
    16'd0, 16'd0
  };

  // Rotation start value, 2^14 over the CORDIC gain
  localparam logic signed [17:0] CordicStart = 18'sd9949;

  // Nearest integer to numerator / denominator, for positive operands
  function automatic int round_ratio(input longint numerator, input longint denominator);
    return int'((2 * numerator + denominator) / (2 * denominator));
  endfunction

  // Reciprocal values R(j) = round(2^16 / j), j = 1 to 17
  // The table covers all 32 values of a five-bit index. R(0) and R(18) to R(31) are zero, a zero weight that no
  // block of 1 to 16 symbols can select.
  typedef logic [0:31][16:0] symbol_reciprocal_t;

  function automatic symbol_reciprocal_t make_symbol_reciprocal();
    symbol_reciprocal_t values;
    values = '0;
    for (int j = 1; j <= 17; j++) begin
      values[j] = 17'(round_ratio(64'd65536, longint'(j)));
    end
    return values;
  endfunction

  localparam symbol_reciprocal_t SymbolReciprocal = make_symbol_reciprocal();

  // Reciprocal seed values T(k) = round(2^22 / (2 k + 129)), k = 0 to 63
  typedef logic [0:63][15:0] reciprocal_seed_t;

  function automatic reciprocal_seed_t make_reciprocal_seed();
    reciprocal_seed_t values;
    for (int k = 0; k < 64; k++) begin
      values[k] = 16'(round_ratio(64'd4194304, longint'(2 * k + 129)));
    end
    return values;
  endfunction

  localparam reciprocal_seed_t ReciprocalSeed = make_reciprocal_seed();

endpackage
