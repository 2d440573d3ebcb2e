// Vector storage, stream bookkeeping and the symbol parser shared by the testbench modules
package lugworm_tb_pkg;

  localparam int MAX_INPUT = 1 << 17;
  localparam int MAX_EXPECT = 1 << 16;
  localparam int MAX_OSC = 1024;
  localparam int MAX_PACKETS = 256;
  localparam int MAX_SYMBOLS = MAX_INPUT / 112 + 16;
  localparam logic [63:0] EMPTY = 64'hFFFF_FFFF_FFFF_FFFF;

  localparam logic [3:0] FLAG_RESYNC = 4'b0001;
  localparam logic [3:0] FLAG_SEQUENCE = 4'b0010;
  localparam logic [3:0] FLAG_MISSING = 4'b0100;
  localparam logic [3:0] FLAG_EARLY = 4'b1000;

  // Pilot tones, their signs before the polarity, the training sequence L(i) on them, and the amplitude used
  // in the cases made here
  localparam int PILOT_TONES [4] = '{-21, -7, 7, 21};
  localparam int PILOT_SIGN [4] = '{1, 1, 1, -1};
  localparam int PILOT_TRAINING [4] = '{1, -1, 1, 1};
  localparam int PILOT_AMPLITUDE = 600;

  localparam logic [31:0] CONFIG_MASK = 32'h001F_0773;
  localparam logic [31:0] CONFIG_RESET = 32'h000C_0240;

  // Loaded case
  string case_name;
  logic [63:0] input_line [MAX_INPUT];
  logic [63:0] expect_line [MAX_EXPECT];
  logic [63:0] osc_line [MAX_OSC];
  logic [63:0] config_line [MAX_PACKETS];
  logic [63:0] packet_line [MAX_PACKETS];
  logic [63:0] count_line [4];
  logic [63:0] status_line [2];
  int input_count;
  int expect_count;
  int osc_count;
  int packet_count;

  // Parser results, one entry per input line
  int line_position [MAX_INPUT];
  int line_symbol [MAX_INPUT];
  bit line_chunk [MAX_INPUT];
  bit line_boundary [MAX_INPUT];
  bit line_midamble [MAX_INPUT];
  int line_block_output [MAX_INPUT];

  // On the second tone of a midamble or training symbol, the number of output tones that come before its
  // symbol's start and that must have drained by then
  int line_drain_output [MAX_INPUT];
  logic [3:0] line_flags [MAX_INPUT];

  // Parser results per data symbol, sent oscillator word and packet
  int symbol_block [MAX_SYMBOLS];
  int data_symbols;
  int osc_trigger [MAX_OSC];
  int parsed_osc;
  int packet_first_line [MAX_PACKETS];
  int packet_first_output [MAX_PACKETS];
  int packet_first_osc [MAX_PACKETS];
  int parsed_packets;
  int parsed_outputs;
  bit open_at_end;

  // Stream bookkeeping, edges counted from the start of the run
  int present_edge [MAX_INPUT];
  int accept_edge [MAX_INPUT];
  int output_edge [MAX_EXPECT];

  // Source control
  localparam int PACE_BACK_TO_BACK = 0;
  localparam int PACE_PERIOD = 1;
  localparam int PACE_RANDOM = 2;
  int source_pace;
  int source_period;
  int source_gap_percent;
  int source_gap_max;
  int source_next;
  int source_end;
  int source_limit;
  int source_start_edge;
  int source_current;
  bit source_restart;
  int source_jump_line;
  bit source_check_boundary;
  bit source_check_drain;
  int drain_worst;
  int source_wait_cycles;

  // Sink control
  localparam int COMPARE_EXACT = 0;
  localparam int COMPARE_LOOSE = 1;
  int sink_ready_percent;
  int sink_stall_until;
  int sink_next;
  int sink_end;
  int sink_compare;
  int osc_next;
  int osc_end;
  bit osc_check;

  // Region of the input store for tones that the testbench makes itself
  localparam int EXTRA_FIRST = MAX_INPUT - 4096;

  // CONFIG as the register file should hold it
  logic [31:0] config_shadow;

  // Shared run state
  int edge_count;
  int progress_edge;
  int error_count;

  int printed_count;
  int mismatch_count;

  // Table index checks bound into the RTL; a netlist has none of their modules
  localparam int INDEX_CHECKS = 8;
  int index_checks_bound = 0;
  longint index_checks_made = 0;

  function automatic void fail(string message);
    error_count++;
    printed_count++;
    if (printed_count <= 40)
      $display("ERROR at edge %0d (%s): %s", edge_count, case_name, message);
    if (printed_count == 41)
      $display("ERROR further errors are counted but not printed");
  endfunction

  // Wrong output values are counted apart, so that one bad stretch leaves room for other messages
  function automatic void fail_value(string message);
    mismatch_count++;
    if (mismatch_count <= 10)
      fail(message);
    else
      error_count++;
  endfunction

  function automatic int spacing_m(logic [31:0] config_word);
    case (config_word[1:0])
      2'd0: return 4;
      2'd1: return 8;
      default: return 16;
    endcase
  endfunction

  function automatic int position_tone(int position);
    int tone_position;
    tone_position = position / 2;
    return tone_position < 28 ? tone_position - 28 : tone_position - 27;
  endfunction

  function automatic bit is_pilot(int tone);
    return tone == -21 || tone == -7 || tone == 7 || tone == 21;
  endfunction

  function automatic int signed_field(logic [63:0] value, int low, int width);
    int result;
    result = int'((value >> low) & ((64'd1 << width) - 1));
    if (result >= (1 << (width - 1)))
      result -= 1 << width;
    return result;
  endfunction

  // The sentinel fill shows how many lines each file brought
  function automatic void load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;

    for (int i = 0; i < MAX_INPUT; i++)
      input_line[i] = EMPTY;
    for (int i = 0; i < MAX_EXPECT; i++)
      expect_line[i] = EMPTY;
    for (int i = 0; i < MAX_OSC; i++)
      osc_line[i] = EMPTY;
    for (int i = 0; i < MAX_PACKETS; i++) begin
      config_line[i] = EMPTY;
      packet_line[i] = EMPTY;
    end
    for (int i = 0; i < 4; i++)
      count_line[i] = EMPTY;
    for (int i = 0; i < 2; i++)
      status_line[i] = EMPTY;

    $readmemh({folder, "count.hex"}, count_line);
    if (count_line[0] == EMPTY || count_line[1] == EMPTY || count_line[2] == EMPTY) begin
      fail($sformatf("%scount.hex is missing or short", folder));
      input_count = 0;
      expect_count = 0;
      osc_count = 0;
      packet_count = 0;
      return;
    end
    input_count = int'(count_line[0]);
    expect_count = int'(count_line[1]);
    osc_count = int'(count_line[2]);
    if (input_count >= EXTRA_FIRST || expect_count >= MAX_EXPECT || osc_count >= MAX_OSC) begin
      fail("case is larger than the testbench stores");
      input_count = 0;
      expect_count = 0;
      osc_count = 0;
    end

    $readmemh({folder, "input.hex"}, input_line);
    $readmemh({folder, "expect.hex"}, expect_line);
    $readmemh({folder, "osc.hex"}, osc_line);
    $readmemh({folder, "config.hex"}, config_line);
    $readmemh({folder, "packets.hex"}, packet_line);
    $readmemh({folder, "status.hex"}, status_line);

    if (input_count > 0 && input_line[input_count - 1] == EMPTY)
      fail("input.hex is shorter than count.hex says");
    if (input_line[input_count] != EMPTY)
      fail("input.hex is longer than count.hex says");
    if (expect_count > 0 && expect_line[expect_count - 1] == EMPTY)
      fail("expect.hex is shorter than count.hex says");
    if (expect_line[expect_count] != EMPTY)
      fail("expect.hex is longer than count.hex says");
    if (osc_count > 0 && osc_line[osc_count - 1] == EMPTY)
      fail("osc.hex is shorter than count.hex says");

    packet_count = 0;
    while (packet_count < MAX_PACKETS && packet_line[packet_count] != EMPTY)
      packet_count++;
    for (int p = 0; p < packet_count; p++)
      if (config_line[p] == EMPTY)
        fail($sformatf("config.hex has no word for packet %0d", p));

    for (int i = 0; i < MAX_INPUT; i++) begin
      present_edge[i] = -1;
      accept_edge[i] = -1;
    end
    for (int j = 0; j < MAX_EXPECT; j++)
      output_edge[j] = -1;

    parse_case();
  endfunction

  // Cases made here from the specification alone
  function automatic logic [63:0] input_word(int i, int q, int antenna, int tone, int symbol_type, bit last);
    return {30'd0, last, 2'(symbol_type), 6'(tone), 1'(antenna), 12'(q), 12'(i)};
  endfunction

  function automatic void clear_case(string name);
    case_name = name;
    for (int i = 0; i < MAX_INPUT; i++)
      input_line[i] = EMPTY;
    for (int i = 0; i < MAX_EXPECT; i++)
      expect_line[i] = EMPTY;
    for (int i = 0; i < MAX_OSC; i++)
      osc_line[i] = EMPTY;
    for (int i = 0; i < MAX_PACKETS; i++) begin
      config_line[i] = EMPTY;
      packet_line[i] = EMPTY;
    end
    input_count = 0;
    expect_count = 0;
    osc_count = 0;
    packet_count = 0;
  endfunction

  // One symbol whose data tones are zero, with the given pilots on both antennas
  function automatic void add_symbol(int symbol_type, bit last, int pilot_i [4], int pilot_q [4]);
    int tone;
    int value_i;
    int value_q;
    for (int p = 0; p < 112; p++) begin
      tone = position_tone(p);
      value_i = 0;
      value_q = 0;
      for (int k = 0; k < 4; k++)
        if (tone == PILOT_TONES[k]) begin
          value_i = pilot_i[k];
          value_q = pilot_q[k];
        end
      input_line[input_count] = input_word(value_i, value_q, p & 1, tone, symbol_type, last && p == 111);
      input_count++;
    end
  endfunction

  // Pilot polarity q(n) of the next data symbol, from the scrambler
  function automatic int next_polarity(ref logic [6:0] scrambler);
    bit b;
    b = scrambler[6] ^ scrambler[3];
    scrambler = {scrambler[5:0], b};
    return b ? -1 : 1;
  endfunction

  // Data tones at zero give N = 0, so every output tone is zero; its weight is zero as long as
  // P >> CSI_SHIFT is, which holds for P = 0 or CSI_SHIFT 31 with small estimates
  function automatic void add_zero_outputs(int symbols, bit last);
    int tone;
    for (int n = 0; n < symbols; n++)
      for (int p = 0; p < 112; p += 2) begin
        tone = position_tone(p);
        if (!is_pilot(tone)) begin
          expect_line[expect_count] = {21'd0, 1'b0, 6'(tone), 12'd0, 12'd0, 12'd0};
          expect_count++;
        end
      end
    if (last)
      expect_line[expect_count - 1][42] = 1'b1;
  endfunction

  function automatic void add_packet(logic [31:0] config_word);
    packet_line[packet_count] = 64'(input_count);
    config_line[packet_count] = 64'(config_word);
    packet_count++;
  endfunction

  // Five packets of zero data tones. The first, at M = 4, has 36 data symbols before its midamble, so the
  // count of data symbols since the last estimate must stop at its limit instead of wrapping to M, and the
  // midamble sends no oscillator word. The second carries pilots alone, inverted in its data symbols against
  // the training symbol, so that the tracker measures half a turn; it ends before a midamble. The third, at
  // M = 16, puts every data symbol's pilots 0.45 of a turn ahead of the tracker's prediction, so that the
  // phase increment runs past half a turn per symbol and the word of the second midamble stops at +2047. The
  // fourth, at M = 4, has pilots on its training symbol and midamble only. Every data symbol's correlation
  // is then zero, whose angle is 0, so the tracker stays at rest and the midamble's word is 0. The fifth is
  // the third with the pilots 0.35 of a turn behind, whose word stops at -2048.
  function automatic void build_zero_case();
    int none [4] = '{0, 0, 0, 0};
    int training [4];
    int inverted [4];
    logic [6:0] scrambler;
    int polarity;

    clear_case("zero_built");

    add_packet({11'd0, 5'd12, 5'd0, 3'd2, 1'b0, 3'd4, 2'd0, 2'd0});
    add_symbol(2, 0, none, none);
    for (int n = 0; n < 36; n++)
      add_symbol(0, 0, none, none);
    add_symbol(1, 0, none, none);
    add_symbol(0, 1, none, none);
    add_zero_outputs(37, 1);

    add_packet({11'd0, 5'd31, 5'd0, 3'd2, 1'b0, 3'd1, 2'd0, 2'd0});
    training = '{PILOT_AMPLITUDE, PILOT_AMPLITUDE, PILOT_AMPLITUDE, PILOT_AMPLITUDE};
    add_symbol(2, 0, training, none);
    scrambler = 7'h7F;
    for (int n = 0; n < 3; n++) begin
      polarity = next_polarity(scrambler);
      for (int k = 0; k < 4; k++)
        inverted[k] = -PILOT_SIGN[k] * polarity * PILOT_TRAINING[k] * PILOT_AMPLITUDE;
      add_symbol(0, n == 2, inverted, none);
    end
    add_zero_outputs(3, 1);

    add_packet({11'd0, 5'd31, 5'd0, 3'd2, 1'b0, 3'd1, 2'd0, 2'd2});
    add_runaway_packet(0.45);
    add_zero_outputs(37, 1);

    add_packet({11'd0, 5'd31, 5'd0, 3'd2, 1'b0, 3'd1, 2'd0, 2'd0});
    add_symbol(2, 0, training, none);
    for (int n = 0; n < 4; n++)
      add_symbol(0, 0, none, none);
    add_symbol(1, 0, training, none);
    add_symbol(0, 1, none, none);
    add_zero_outputs(5, 1);
    osc_line[osc_count] = 64'h0000;
    osc_count++;

    // Here round_16(T R(17)) is about -57,540, which wraps to +7,996 in 16 bits, so the word also shows that
    // the value is clamped at 16 bits before the limit
    add_packet({11'd0, 5'd31, 5'd0, 3'd2, 1'b0, 3'd1, 2'd0, 2'd2});
    add_runaway_packet(-0.35);
    add_zero_outputs(37, 1);

    count_line[0] = 64'(input_count);
    count_line[1] = 64'(expect_count);
    count_line[2] = 64'(osc_count);
    status_line[0] = {60'd0, FLAG_MISSING};
    parse_case();
  endfunction

  // Training symbol, 20 data symbols (a missing midamble after 16), a midamble that sends no word, 16 data
  // symbols, a midamble that sends one and a last data symbol. The tracker follows the update rules of the
  // specification with each residual taken as intended; the true residuals differ only by rounding. The
  // training symbol and midambles carry A exp(j P) on their pilots, so that G is A/2 times L(i), and a
  // data symbol's pilot k carries its sign, q(n) and L(i) times A exp(j (P + lead)).
  function automatic void add_runaway_packet(real lead);
    localparam int SYMBOLS = 40;
    int phase;
    int increment;
    int measured;
    int carried;
    int error;
    int prediction [SYMBOLS + 2];
    int symbol_type;
    int pilot_i [4];
    int pilot_q [4];
    int none [4] = '{0, 0, 0, 0};
    logic [6:0] scrambler;
    int polarity;
    real turns;
    real scale;

    phase = 0;
    increment = 0;
    prediction[0] = 0;
    prediction[1] = 0;
    prediction[2] = 0;
    scrambler = 7'h7F;
    for (int j = 0; j < SYMBOLS; j++) begin
      symbol_type = j == 0 ? 2 : (j == 21 || j == 38 ? 1 : 0);

      // Pilots
      turns = real'(prediction[j]) / 16777216.0 + (symbol_type == 0 ? lead : 0.0);
      polarity = symbol_type == 0 ? next_polarity(scrambler) : 1;
      for (int k = 0; k < 4; k++) begin
        scale = PILOT_AMPLITUDE * (symbol_type == 0 ? PILOT_SIGN[k] * polarity * PILOT_TRAINING[k] : 1);
        pilot_i[k] = int'($floor(scale * $cos(2.0 * 3.141592653589793 * turns) + 0.5));
        pilot_q[k] = int'($floor(scale * $sin(2.0 * 3.141592653589793 * turns) + 0.5));
      end
      if (j == SYMBOLS - 1)
        add_symbol(0, 1, none, none);
      else
        add_symbol(symbol_type, 0, pilot_i, pilot_q);

      // Tracker update, predicting symbol j + 2
      if (symbol_type == 0) begin
        measured = prediction[j] + (int'($floor(lead * 65536.0 + 0.5)) <<< 8);
        carried = phase + increment;
        error = measured - carried;
        phase = carried + (error >>> 1);
        increment = increment + (error >>> 3);
      end else if (symbol_type == 1) begin
        phase = phase + increment;
      end
      if (j > 0)
        prediction[j + 2] = phase + (increment <<< 1);
    end

    // The mean advance is far beyond half a turn per symbol, so u = sat_12(...) is the limit of the lead's sign
    osc_line[osc_count] = lead > 0.0 ? 64'h07FF : 64'hF800;
    osc_count++;
  endfunction

  // Walks the input as the specification's symbol sequencing does, to find packets, blocks,
  // symbol boundaries, status events and the tones that trigger an oscillator word
  function automatic void parse_case();
    bit open;
    int position;
    int symbol_type;
    int held;
    int since_estimate;
    int m;
    int block_id;
    int block_output;
    int discard_run;
    int drain_output;
    bit osc_pending;
    logic [63:0] line;
    int tone;
    int antenna;
    int in_type;
    bit last;
    bit start;

    open = 0;
    position = 0;
    symbol_type = 0;
    held = 0;
    since_estimate = 0;
    m = 4;
    block_id = 0;
    block_output = 0;
    discard_run = 0;
    drain_output = -1;
    osc_pending = 0;
    data_symbols = 0;
    parsed_osc = 0;
    parsed_packets = 0;
    parsed_outputs = 0;

    for (int i = 0; i < input_count; i++) begin
      line = input_line[i];
      last = line[33];
      in_type = int'(line[32:31]);
      tone = signed_field(line, 25, 6);
      antenna = int'(line[24]);
      line_flags[i] = 4'b0000;
      line_chunk[i] = 0;
      line_boundary[i] = 0;
      line_midamble[i] = 0;
      line_block_output[i] = -1;
      line_drain_output[i] = -1;
      start = 0;

      // Packet start, or an early training symbol inside a packet
      if (open && position == 0 && in_type == 2) begin
        line_flags[i] |= FLAG_EARLY;
        start = 1;
      end
      if (!open && in_type == 2 && tone == -28 && antenna == 0)
        start = 1;

      // Discarded while no packet is open
      if (!open && !start) begin
        line_flags[i] |= FLAG_RESYNC;
        line_position[i] = -1;
        line_symbol[i] = -1;
        if (discard_run == 0 || discard_run == 112) begin
          line_chunk[i] = 1;
          discard_run = 0;
        end
        discard_run++;
        continue;
      end
      discard_run = 0;

      if (start) begin
        if (parsed_packets < MAX_PACKETS) begin
          packet_first_line[parsed_packets] = i;
          packet_first_output[parsed_packets] = parsed_outputs;
          packet_first_osc[parsed_packets] = parsed_osc;
          m = parsed_packets < packet_count ? spacing_m(config_line[parsed_packets][31:0]) : 4;
        end
        parsed_packets++;
        open = 1;
        position = 0;
        held = 0;
        since_estimate = 0;
        osc_pending = 0;
      end

      // Symbol type and sequencing at position 0
      if (position == 0) begin
        line_chunk[i] = 1;
        symbol_type = start ? 2 : (in_type == 1 ? 1 : 0);
        drain_output = symbol_type == 2 ? parsed_outputs : -1;
        if (symbol_type == 0) begin
          if (osc_pending && parsed_osc < MAX_OSC) begin
            osc_trigger[parsed_osc] = i;
            parsed_osc++;
          end
          osc_pending = 0;
          if (held == m) begin
            line_flags[i] |= FLAG_MISSING;
            held = 0;
          end
          if (held == 0) begin
            block_id++;
            block_output = parsed_outputs;
          end
          if (data_symbols < MAX_SYMBOLS)
            symbol_block[data_symbols] = block_id;
          data_symbols++;
          held++;
          if (since_estimate < 31)
            since_estimate++;
          parsed_outputs += 52;
          line_boundary[i] = 1;
        end
        if (symbol_type == 1) begin
          osc_pending = since_estimate == m;
          line_midamble[i] = 1;
          line_block_output[i] = held > 0 ? block_output : -1;
          drain_output = held > 0 ? block_output : parsed_outputs;
          held = 0;
          since_estimate = 0;
          line_boundary[i] = 1;
        end
      end

      // Tone and antenna against the position, early last
      if (tone != position_tone(position) || antenna != (position & 1))
        line_flags[i] |= FLAG_SEQUENCE;
      if (last && position != 111)
        line_flags[i] |= FLAG_SEQUENCE;
      line_position[i] = position;
      line_symbol[i] = symbol_type;
      if (position == 1)
        line_drain_output[i] = drain_output;

      // Symbol end, and the packet end on in_last
      if (position == 111) begin
        position = 0;
        if (last) begin
          open = 0;
          held = 0;
          osc_pending = 0;
        end
      end else begin
        position++;
      end
    end
    open_at_end = open;

    // The parser must agree with the model on the counts it can see
    if (parsed_outputs != expect_count && !open_at_end)
      fail($sformatf("parser finds %0d output tones, expect.hex has %0d", parsed_outputs, expect_count));
    if (parsed_osc != osc_count && !open_at_end)
      fail($sformatf("parser finds %0d oscillator words, osc.hex has %0d", parsed_osc, osc_count));
    if (parsed_packets != packet_count)
      fail($sformatf("parser finds %0d packets, packets.hex has %0d", parsed_packets, packet_count));
    if (status_line[0] == EMPTY)
      fail("status.hex is missing");
    else if (status_line[0][3:0] != flags_between(0, input_count))
      fail($sformatf("parser finds STATUS 0x%0h, status.hex has 0x%0h", flags_between(0, input_count),
                     status_line[0][3:0]));
    for (int p = 0; p < packet_count && p < parsed_packets; p++)
      if (packet_first_line[p] != int'(packet_line[p]))
        fail($sformatf("packet %0d starts at line %0d, packets.hex says %0d", p, packet_first_line[p],
                       int'(packet_line[p])));
  endfunction

  function automatic int packet_end_line(int packet);
    return packet + 1 < parsed_packets ? packet_first_line[packet + 1] : input_count;
  endfunction

  function automatic int packet_end_output(int packet);
    return packet + 1 < parsed_packets ? packet_first_output[packet + 1] : expect_count;
  endfunction

  function automatic int packet_end_osc(int packet);
    return packet + 1 < parsed_packets ? packet_first_osc[packet + 1] : osc_count;
  endfunction

  function automatic logic [3:0] flags_between(int first, int last);
    logic [3:0] flags;
    flags = 4'b0000;
    for (int i = first; i < last; i++)
      flags |= line_flags[i];
    return flags;
  endfunction

endpackage
