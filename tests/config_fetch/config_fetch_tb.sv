// Packet configuration across presetn, each case checked against a reference run with presetn held high

`timescale 1ns/1ps

module config_fetch_tb;

  localparam realtime ClockPeriod = 12.5;
  localparam realtime ApbPeriod = 20.0;
  localparam realtime PacketTime = 2000.0;
  localparam realtime TimeLimit = 120000.0;
  localparam int SymbolLength = 112;
  localparam int ToneCount = 52;
  localparam int SourceLines = 5376;
  localparam int LongPacket = 3248;
  localparam int ShortPacket = 2 * SymbolLength;
  localparam int SecondPacketLine = 3248;
  localparam int EventMargin = 8;
  localparam logic [1:0] TypeMidamble = 2'd1;
  localparam logic [1:0] TypeTraining = 2'd2;
  localparam logic [7:0] AddressConfig = 8'h00;
  localparam logic [7:0] AddressStatus = 8'h04;
  localparam logic [31:0] DefaultConfig = 32'h000C_0240;

  logic        clk = 0;
  logic        pclk = 0;
  logic        rst_n = 0;
  logic        presetn = 0;
  logic        in_valid = 0;
  logic        in_ready;
  logic [11:0] in_i = 0;
  logic [11:0] in_q = 0;
  logic        in_ant = 0;
  logic [5:0]  in_tone = 0;
  logic [1:0]  in_type = 0;
  logic        in_last = 0;
  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [7:0]  paddr = 0;
  logic [31:0] pwdata = 0;
  logic [31:0] prdata;
  logic        pready;
  logic        out_valid;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [11:0] out_csi;
  logic [5:0]  out_tone;
  logic        out_last;
  logic        osc_valid;
  logic [15:0] osc_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        pslverr;
  logic [7:0]  scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  always #(ClockPeriod / 2) clk = !clk;

  initial begin
    #3.7;
    forever #(ApbPeriod / 2) pclk = !pclk;
  end

  lugworm dut (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .in_valid(in_valid), .in_ready(in_ready), .in_i(in_i), .in_q(in_q), .in_ant(in_ant), .in_tone(in_tone),
    .in_type(in_type), .in_last(in_last),
    .out_valid(out_valid), .out_ready(1'b1), .out_i(out_i), .out_q(out_q), .out_csi(out_csi), .out_tone(out_tone),
    .out_last(out_last), .osc_valid(osc_valid), .osc_word(osc_word),
    .pclk(pclk), .presetn(presetn), .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr),
    .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr)
  );

  string case_name;
  string side;
  bit    reference_side;
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %.2f ns: %s", $realtime, message);
  endfunction

  // Packets taken from the latency_m8 case
  logic [35:0] source [SourceLines];

  initial $readmemh("tests/cases/latency_m8/input.hex", source);

  // What the run saw at the ports
  logic [42:0] tones [$];
  logic [15:0] words [$];
  logic [3:0]  events [$];
  int          event_inputs [$];
  int          accepted = 0;
  int          stalls = 0;
  int          lasts = 0;
  realtime     first_accept = -1;
  realtime     first_present = -1;

  always @(posedge clk) begin
    if (rst_n) begin
      if (in_valid && in_ready) begin
        accepted++;
        if (first_accept < 0)
          first_accept = $realtime;
      end
      if (in_valid && !in_ready)
        stalls++;
      if (out_valid) begin
        tones.push_back({out_last, out_tone, out_csi, out_q, out_i});
        if (out_last)
          lasts++;
      end
      if (osc_valid)
        words.push_back(osc_word);
      if (dut.status_event != 4'd0) begin
        events.push_back(dut.status_event);
        event_inputs.push_back(accepted);
      end
    end
  end

  // APB transfers, setup phase at a pclk edge
  realtime apb_done;

  task automatic apb_write(logic [7:0] address, logic [31:0] data);
    psel <= 1;
    penable <= 0;
    pwrite <= 1;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1;
    do @(posedge pclk); while (!pready);
    apb_done = $realtime;
    psel <= 0;
    penable <= 0;
  endtask

  task automatic apb_read(logic [7:0] address, output logic [31:0] data);
    psel <= 1;
    penable <= 0;
    pwrite <= 0;
    paddr <= address;
    @(posedge pclk);
    penable <= 1;
    do @(posedge pclk); while (!pready);
    data = prdata;
    psel <= 0;
    penable <= 0;
  endtask

  task automatic wait_until(realtime moment);
    if ($realtime < moment)
      #(moment - $realtime);
  endtask

  // Packets, one antenna-tone per cycle from the first clk edge after the start time
  int      packets_sent = 0;
  int      data_symbols = 0;
  int      rise_line = -1;
  int      rise_input = -1;
  realtime rise_time = -1;
  logic    [35:0] rise_tone;

  task automatic send_packet(realtime start, int first_line, int length, bit close);
    logic [35:0] line;
    wait_until(start);
    @(posedge clk);
    if (first_present < 0)
      first_present = $realtime;
    for (int index = 0; index < length; index++) begin
      line = source[first_line + index];
      if (close)
        line[33] = index == length - 1;
      if (index % SymbolLength == 0 && line[32:31] != TypeMidamble && line[32:31] != TypeTraining)
        data_symbols++;
      in_valid <= 1;
      in_i <= line[11:0];
      in_q <= line[23:12];
      in_ant <= line[24];
      in_tone <= line[30:25];
      in_type <= line[32:31];
      in_last <= line[33];
      if (index == rise_line) begin
        rise_tone = line;
        fork
          begin
            #2;
            rise_input = accepted;
            rise_time = $realtime;
            presetn = 1;
          end
        join_none
      end
      do @(posedge clk); while (!in_ready);
    end
    in_valid <= 0;
    in_last <= 0;
    packets_sent++;
  endtask

  task automatic wait_drained(realtime limit);
    fork : drain
      wait (lasts >= packets_sent);
      wait_until(limit);
    join_any
    disable drain;
    if (lasts < packets_sent)
      fail($sformatf("%0d of %0d packets ended at the output by %.0f ns", lasts, packets_sent, limit));
  endtask

  // Place of a packet's tone within its own structure
  function automatic string tone_place(int first_line, int offset);
    int midambles = 0;
    int since = 0;
    logic [1:0] kind;
    for (int symbol = 1; symbol <= offset / SymbolLength; symbol++) begin
      kind = source[first_line + symbol * SymbolLength][32:31];
      if (kind == TypeMidamble) begin
        midambles++;
        since = 0;
      end else begin
        since++;
      end
    end
    return $sformatf("position %0d of data symbol %0d of block %0d", offset % SymbolLength, since, midambles + 1);
  endfunction

  // Case stimulus and its reference
  realtime fall_time = -1;
  realtime write_done = -1;
  int      write_edges = -1;
  logic    [31:0] status_end;
  logic    [31:0] config_end;
  logic    [31:0] config_expected = DefaultConfig;
  bit      write_pending_in_reset = 0;

  task automatic run_case_a();
    realtime reset_time = PacketTime + 6000.0;
    send_packet(PacketTime, 0, ShortPacket, 1);
    wait_until(reset_time);
    if (lasts != 1)
      fail("the first packet had not left when presetn fell");
    if (reference_side) begin
      apb_write(AddressConfig, DefaultConfig);
    end else begin
      presetn = 0;
      fall_time = $realtime;
    end
    send_packet(reset_time + 4500.0, SecondPacketLine, ShortPacket, 1);
    send_packet(reset_time + 9000.0, 0, ShortPacket, 1);
    wait_until(reset_time + 20000.0);
    if (!reference_side) begin
      if (lasts != 3)
        fail($sformatf("%0d packets had left when presetn rose, not 3", lasts));
      rise_input = accepted;
      rise_time = $realtime;
      presetn = 1;
    end
    wait_drained(reset_time + 20000.0);
  endtask

  task automatic run_case_b();
    realtime first_edge;
    if (reference_side) begin
      send_packet(PacketTime, 0, LongPacket, 0);
    end else begin
      config_expected = 32'h000D_0452;
      wait_until(PacketTime - 100.0);
      presetn = 0;
      fall_time = $realtime;
      fork
        begin
          @(posedge pclk);
          apb_write(AddressConfig, 32'h000D_0452);
          write_done = apb_done;
        end
        send_packet(PacketTime, 0, LongPacket, 0);
        begin
          wait_until(PacketTime + 200.0);
          write_pending_in_reset = psel && penable && !pready;
          rise_input = accepted;
          rise_time = $realtime;
          presetn = 1;
          @(posedge pclk);
          first_edge = $realtime;
        end
      join
      write_edges = int'((write_done - first_edge) / ApbPeriod) + 1;
    end
    wait_drained(PacketTime + 60000.0);
  endtask

  // The tone at the port when presetn rises is position 39 of the second data symbol of the second block
  localparam int RiseLine = 11 * SymbolLength + 39;

  task automatic run_case_c();
    if (!reference_side) begin
      wait_until(PacketTime - 100.0);
      presetn = 0;
      fall_time = $realtime;
      rise_line = RiseLine;
    end
    send_packet(PacketTime, 0, LongPacket, 0);
    wait_drained(PacketTime + 60000.0);
  endtask

  // Checks that the case's stimulus did what the case states
  task automatic check_stimulus();
    if (rise_time < 0) begin
      fail("presetn never rose");
      return;
    end
    case (case_name)
      "A": begin
        if (rise_time - fall_time < 20000.0)
          fail($sformatf("presetn low for %.0f ns, under 20 us", rise_time - fall_time));
        $display("case A: presetn low from %.1f to %.1f ns, packets 2 and 3 entirely inside it", fall_time,
                 rise_time);
      end
      "B": begin
        if (!write_pending_in_reset)
          fail("the CONFIG write was not in its access phase with pready low when presetn rose");
        if (write_done <= first_accept)
          fail($sformatf("the CONFIG write completed at %.2f ns, not after the first tone at %.2f ns", write_done,
                         first_accept));
        $display("case B: presetn low from %.1f ns before to %.1f ns after the first tone, %s", first_present -
                 fall_time, rise_time - first_present, $sformatf("%s %0d after the rise, %.1f ns after the first tone",
                 "CONFIG write completed at pclk edge", write_edges, write_done - first_present));
      end
      "C": begin
        if (rise_tone[32:31] == TypeMidamble || rise_tone[32:31] == TypeTraining || tone_place(0, RiseLine)
            != "position 39 of data symbol 2 of block 2")
          fail($sformatf("presetn rose at %s", tone_place(0, RiseLine)));
        if (rise_time - fall_time < 15500.0 || rise_time - fall_time > 16500.0)
          fail($sformatf("presetn low for %.0f ns, not about 16 us", rise_time - fall_time));
        $display("case C: presetn low from %.1f ns before the first tone for %.1f ns, rose at %s", first_present -
                 fall_time, rise_time - fall_time, tone_place(0, RiseLine));
      end
      default: ;
    endcase
    if (config_end != config_expected)
      fail($sformatf("CONFIG reads %h after the case, not %h", config_end, config_expected));
  endtask

  // Reference record, one item per line
  task automatic write_record(string path);
    int file;
    logic [3:0] seen = 0;
    int expected_tones = data_symbols * ToneCount;

    if (tones.size() != expected_tones)
      fail($sformatf("reference gave %0d tones for %0d data symbols", tones.size(), data_symbols));
    if (lasts != packets_sent)
      fail($sformatf("reference gave out_last %0d times for %0d packets", lasts, packets_sent));
    foreach (events[index])
      seen |= events[index];
    if (status_end[3:0] != seen)
      fail($sformatf("reference STATUS %h, events %h", status_end, seen));
    if (stalls != 0)
      $display("reference: in_ready held the input for %0d cycles", stalls);
    if (errors != 0)
      return;

    file = $fopen(path, "w");
    if (file == 0) begin
      fail($sformatf("cannot write %s", path));
      return;
    end
    foreach (tones[index])
      $fdisplay(file, "tone %h", tones[index]);
    foreach (words[index])
      $fdisplay(file, "word %h", words[index]);
    foreach (events[index])
      $fdisplay(file, "event %h %0d", events[index], event_inputs[index]);
    $fdisplay(file, "stalls %h", stalls);
    $fclose(file);
    $display("config fetch reference %s: RECORDED %0d tones, %0d words, %0d events, STATUS %h", case_name,
             tones.size(), words.size(), events.size(), status_end);
  endtask

  // The case against the reference record
  task automatic compare_record(string path);
    int          file;
    string       line;
    string       kind;
    logic [63:0] value;
    int          position;
    logic [42:0] reference_tones [$];
    logic [15:0] reference_words [$];
    logic [3:0]  reference_events [$];
    int          reference_inputs [$];
    int          reference_stalls = -1;
    logic [3:0]  status_expected = 0;
    int          differ = 0;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("no reference record %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      void'($sscanf(line, "%s %h %d", kind, value, position));
      case (kind)
        "tone": reference_tones.push_back(value[42:0]);
        "word": reference_words.push_back(value[15:0]);
        "event": begin
          reference_events.push_back(value[3:0]);
          reference_inputs.push_back(position);
        end
        "stalls": reference_stalls = int'(value);
        default: fail($sformatf("unreadable reference line '%s'", line));
      endcase
    end
    $fclose(file);
    if (reference_stalls < 0 || reference_tones.size() == 0) begin
      fail("reference record incomplete");
      return;
    end

    // Output tones, in order
    if (tones.size() != reference_tones.size())
      fail($sformatf("%0d output tones, reference %0d", tones.size(), reference_tones.size()));
    foreach (reference_tones[index]) begin
      if (index >= tones.size())
        break;
      if (tones[index] !== reference_tones[index]) begin
        differ++;
        if (differ <= 4)
          fail($sformatf("tone %0d: last %b tone %0d i %0d q %0d csi %0d, reference last %b tone %0d i %0d q %0d %s",
                         index, tones[index][42], $signed(tones[index][41:36]), $signed(tones[index][11:0]),
                         $signed(tones[index][23:12]), tones[index][35:24], reference_tones[index][42],
                         $signed(reference_tones[index][41:36]), $signed(reference_tones[index][11:0]),
                         $signed(reference_tones[index][23:12]), $sformatf("csi %0d", reference_tones[index][35:24])));
      end
    end
    if (differ != 0)
      fail($sformatf("%0d of %0d output tones differ from the reference", differ, reference_tones.size()));

    // Oscillator words
    if (words.size() != reference_words.size())
      fail($sformatf("%0d oscillator words, reference %0d", words.size(), reference_words.size()));
    foreach (reference_words[index])
      if (index < words.size() && words[index] !== reference_words[index])
        fail($sformatf("oscillator word %0d is %h, reference %h", index, words[index], reference_words[index]));

    // Status events as the core raised them
    if (events.size() != reference_events.size()) begin
      fail($sformatf("%0d status events, reference %0d", events.size(), reference_events.size()));
      foreach (events[index])
        $display("  event %h after input %0d", events[index], event_inputs[index]);
      foreach (reference_events[index])
        $display("  reference event %h after input %0d", reference_events[index], reference_inputs[index]);
    end
    foreach (reference_events[index])
      if (index < events.size() && events[index] !== reference_events[index])
        fail($sformatf("status event %0d is %h after input %0d, reference %h after input %0d", index, events[index],
                       event_inputs[index], reference_events[index], reference_inputs[index]));

    // STATUS keeps the events raised after presetn ended. One raised within a few tones of the rise could go either
    // way, so the case must not have one there.
    foreach (reference_events[index]) begin
      if (reference_inputs[index] >= rise_input + EventMargin)
        status_expected |= reference_events[index];
      else if (reference_inputs[index] > rise_input - EventMargin)
        fail($sformatf("reference event %h after input %0d, too close to presetn rising after input %0d",
                       reference_events[index], reference_inputs[index], rise_input));
    end
    if (status_end[3:0] !== status_expected)
      fail($sformatf("STATUS %h after the case, the reference's events after presetn rose give %h", status_end,
                     status_expected));

    // Input held no longer than in the reference
    if (stalls > reference_stalls)
      fail($sformatf("in_ready held the input for %0d cycles, reference %0d", stalls, reference_stalls));

    $display("case %s: %0d tones, %0d words, %0d events (%0d in the reference), STATUS %h, %0d stalled cycles",
             case_name, tones.size(), words.size(), events.size(), reference_events.size(), status_end, stalls);
  endtask

  initial begin
    string       path;
    logic [31:0] first_config;

    if (!$value$plusargs("case=%s", case_name) || !$value$plusargs("side=%s", side)
        || !(side == "case" || side == "reference") || !(case_name == "A" || case_name == "B" || case_name == "C")) begin
      $display("config fetch: FAIL (needs +case=A, B or C and +side=case or reference)");
      $finish;
    end
    reference_side = side == "reference";
    if (!$value$plusargs("record=%s", path)) begin
      $display("config fetch case %s: FAIL (no +record)", case_name);
      $finish;
    end

    // The case's first CONFIG goes in before rst_n ends, so that the core takes it at its reset exit
    case (case_name)
      "A": first_config = 32'h0009_0233;
      "B": first_config = reference_side ? DefaultConfig : 32'h000B_0121;
      default: first_config = reference_side ? DefaultConfig : 32'h0009_0361;
    endcase
    #100;
    @(posedge pclk);
    presetn <= 1;
    apb_write(AddressConfig, first_config);
    @(posedge clk);
    rst_n <= 1;
    repeat (40) @(posedge clk);

    case (case_name)
      "A": run_case_a();
      "B": run_case_b();
      default: run_case_c();
    endcase

    #1000;
    apb_read(AddressStatus, status_end);
    apb_read(AddressConfig, config_end);

    if (reference_side) begin
      write_record(path);
      if (errors != 0)
        $display("config fetch reference %s: FAIL (%0d errors)", case_name, errors);
    end else begin
      check_stimulus();
      compare_record(path);
      if (errors == 0)
        $display("config fetch case %s: PASS", case_name);
      else
        $display("config fetch case %s: FAIL (%0d errors)", case_name, errors);
    end
    $finish;
  end

  initial begin
    #(TimeLimit);
    $display("config fetch case %s: FAIL (timeout on the %s side)", case_name, side);
    $finish;
  end

endmodule
