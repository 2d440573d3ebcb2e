// Core reset at its minimum length in each clk cycle of a configuration fetch and of a status transfer

`timescale 1ns/1ps

module reset_handshake_tb;

  localparam realtime ClockPeriod = 12.5;
  localparam realtime ApbPeriod = 20.0;
  localparam realtime ResetLength = 25.0;
  localparam int LastCycle = 15;
  localparam logic [1:0] TypeData = 2'd0;
  localparam logic [1:0] TypeTraining = 2'd2;
  localparam logic [7:0] AddressConfig = 8'h00;
  localparam logic [7:0] AddressStatus = 8'h04;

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
  /* verilator lint_off UNUSEDSIGNAL */
  logic        pslverr;
  logic [7:0]  scan_out;
  logic        out_valid;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [11:0] out_csi;
  logic [5:0]  out_tone;
  logic        out_last;
  logic        osc_valid;
  logic [15:0] osc_word;
  /* verilator lint_on UNUSEDSIGNAL */

  always #(ClockPeriod / 2) clk = !clk;

  // pclk starts a little off clk, so that the two phases walk through each other over the trials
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

  int    errors = 0;
  int    trials = 0;
  string stage = "the undisturbed fetch";

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %.2f ns: %s", $realtime, message);
  endfunction

  // CONFIG fields as the core holds them: {CSI_SHIFT, MU_SHIFT, MOD, SPACING}
  function automatic logic [12:0] config_fields(logic [31:0] word);
    return {word[20:16], word[10:8], word[6:4], word[1:0]};
  endfunction

  function automatic logic [12:0] core_config();
    return {dut.u_apb_regs.config_csi_shift, dut.u_apb_regs.config_mu_shift, dut.u_apb_regs.config_mod,
            dut.u_apb_regs.config_spacing};
  endfunction

  // Held configuration against the core's capture
  // The core loads the held copy without a synchronizer, so the copy must have stood still for a clk period before
  // the capturing edge, or a real capture could mix old and new bits. The copy only changes at pclk edges, and it is
  // sampled just after each one.
  logic [12:0] snapshot_seen = '0;
  realtime     snapshot_changed = 0;
  int          captures = 0;
  realtime     closest_capture = 1.0e9;

  always @(posedge pclk) begin
    #0.01;
    if (dut.u_apb_regs.snapshot !== snapshot_seen) begin
      snapshot_seen = dut.u_apb_regs.snapshot;
      snapshot_changed = $realtime - 0.01;
    end
  end

  always @(posedge clk) begin
    if (dut.u_apb_regs.core_rst_n && dut.u_apb_regs.snapshot_take) begin
      captures++;
      if (dut.u_apb_regs.snapshot !== snapshot_seen)
        fail($sformatf("%s: held configuration captured at the pclk edge that changed it", stage));
      else if ($realtime - snapshot_changed < closest_capture)
        closest_capture = $realtime - snapshot_changed;
      if ($realtime - snapshot_changed < ClockPeriod)
        fail($sformatf("%s: held configuration captured %.2f ns after it changed", stage,
                       $realtime - snapshot_changed));
    end
  end

  // Acknowledges against requests
  // Each capture must answer a load made after the core raised its present request, and each request the core drops
  // as answered must have been merged after it rose. Otherwise the core took an acknowledge left from before.
  realtime fetch_raised = 0;
  realtime fetch_loaded = -1;
  realtime event_raised = 0;
  realtime event_merged = -1;
  int      stale = 0;

  always @(posedge dut.u_apb_regs.snapshot_request)
    fetch_raised = $realtime;

  always @(posedge dut.u_apb_regs.event_request)
    event_raised = $realtime;

  always @(posedge pclk) begin
    if (dut.u_apb_regs.apb_rst_n && dut.u_apb_regs.snapshot_load)
      fetch_loaded = $realtime;
    if (dut.u_apb_regs.apb_rst_n && dut.u_apb_regs.event_merge)
      event_merged = $realtime;
  end

  always @(posedge clk) begin
    if (dut.u_apb_regs.core_rst_n && dut.u_apb_regs.snapshot_take && fetch_loaded < fetch_raised) begin
      stale++;
      fail($sformatf("%s: configuration captured on an acknowledge older than the request raised at %.2f ns",
                     stage, fetch_raised));
    end
    if (dut.u_apb_regs.core_rst_n && dut.u_apb_regs.event_request && !dut.u_apb_regs.event_start
        && !dut.u_apb_regs.event_free_clk && event_merged < event_raised) begin
      stale++;
      fail($sformatf("%s: status request raised at %.2f ns dropped on an acknowledge older than it", stage,
                     event_raised));
    end
  end

  // Status events merged by the register file, bit by bit
  int merged [4];

  always @(posedge pclk) begin
    if (dut.u_apb_regs.apb_rst_n && dut.u_apb_regs.event_merge) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (dut.u_apb_regs.event_sending[bit_index])
          merged[bit_index]++;
      end
    end
  end

  // APB transfers, setup phase at a pclk edge
  task automatic apb_write(logic [7:0] address, logic [31:0] data);
    psel <= 1;
    penable <= 0;
    pwrite <= 1;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1;
    do @(posedge pclk); while (!pready);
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

  // One antenna-tone, presented from a clk edge until accepted
  task automatic send_tone(logic [1:0] symbol_type, logic [5:0] tone, logic antenna);
    in_valid <= 1;
    in_type <= symbol_type;
    in_tone <= tone;
    in_ant <= antenna;
    do @(posedge clk); while (!in_ready);
    in_valid <= 0;
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // The next capture by the core, at most 200 cycles away
  task automatic wait_for_fetch(string name, string which);
    fork : fetch
      @(posedge dut.u_apb_regs.config_valid);
      begin
        wait_clk(200);
        fail($sformatf("%s: no configuration fetch %s", name, which));
      end
    join_any
    disable fetch;
  endtask

  function automatic logic [31:0] random_config();
    logic [31:0] word = $urandom;
    return word & 32'h001F_0773;
  endfunction

  // A CONFIG that differs from the old one in every field
  function automatic logic [31:0] other_config(logic [31:0] old_word);
    logic [31:0] word;
    word = old_word ^ 32'h0001_0111;
    word[1:0] = old_word[1:0] + 2'd1 + 2'($urandom_range(0, 2));
    return word;
  endfunction

  // Fetch length without a reset, for the sweep's range
  int          fetch_cycles = 0;
  logic [31:0] first_config;

  // One trial: kind 0 resets in a configuration fetch, kind 1 in a status transfer
  task automatic trial(int kind, int cycle, realtime offset);
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] status;
    logic [12:0] after_reset;
    logic        merged_before;
    bit          written = 0;
    string       name;

    name = $sformatf("%s, cycle %0d, %.1f ns after the edge", kind ? "status transfer" : "configuration fetch",
                     cycle, offset);
    stage = name;
    trials++;

    // Both resets, then the old CONFIG and a clean STATUS
    rst_n <= 0;
    presetn <= 0;
    #100;
    @(posedge pclk);
    presetn <= 1;
    @(posedge clk);
    rst_n <= 1;
    wait_clk(40);
    old_word = random_config();
    if (trials == 1)
      first_config = old_word;
    new_word = other_config(old_word);
    apb_write(AddressConfig, old_word);
    apb_write(AddressStatus, 32'hF);
    wait_clk(20);
    merged = '{default: 0};

    // The transfer, from the edge at which the core raises its request
    fork
      begin
        send_tone(TypeTraining, -6'sd28, 0);
        if (kind == 1)
          send_tone(TypeTraining, 6'sd5, 1);
      end
      begin
        if (kind == 0)
          @(posedge dut.u_apb_regs.snapshot_request);
        else
          @(posedge dut.u_apb_regs.event_request);
      end
    join
    wait_clk(cycle);
    #(offset);
    merged_before = merged[1] != 0;
    rst_n <= 0;
    #(ResetLength);
    rst_n <= 1;

    // New CONFIG from the first pclk edge, RESYNC at the first tone that the core takes, and the fetch at reset exit
    fork
      begin
        @(posedge pclk);
        apb_write(AddressConfig, new_word);
        written = 1;
      end
      begin
        @(posedge clk);
        send_tone(TypeData, 6'sd0, 0);
      end
      begin
        wait (dut.u_apb_regs.core_rst_n === 1'b1);
        wait_for_fetch(name, "at reset exit");
        after_reset = core_config();
      end
    join

    // The fetch at reset exit gives the old or the new CONFIG, whole
    if (after_reset != config_fields(old_word) && after_reset != config_fields(new_word))
      fail($sformatf("%s: configuration after the reset %h is neither the old %h nor the new %h", name, after_reset,
                     config_fields(old_word), config_fields(new_word)));

    // The next packet starts at once and takes the new CONFIG
    send_tone(TypeTraining, -6'sd28, 0);
    wait_for_fetch(name, "for the next packet");
    @(posedge clk);
    if (core_config() != config_fields(new_word))
      fail($sformatf("%s: next packet took %h, CONFIG written %h (old %h)", name, core_config(),
                     config_fields(new_word), config_fields(old_word)));
    wait_clk(1);
    if (dut.u_control.cfg_m != ((new_word[1:0] == 0) ? 5'd4 : (new_word[1:0] == 1) ? 5'd8 : 5'd16)
        || dut.u_control.settings != {new_word[20:16], new_word[10:8], new_word[6:4]})
      fail($sformatf("%s: next packet's settings M %0d, %h against CONFIG %h", name, dut.u_control.cfg_m,
                     dut.u_control.settings, new_word));

    // RESYNC once, SEQUENCE at most once and surely if it was merged before the reset
    wait_clk(40);
    apb_read(AddressStatus, status);
    if (!status[0])
      fail($sformatf("%s: RESYNC after the reset lost, STATUS %h", name, status));
    if (merged[0] != 1)
      fail($sformatf("%s: RESYNC merged %0d times", name, merged[0]));
    if (merged[1] > 1)
      fail($sformatf("%s: SEQUENCE merged %0d times", name, merged[1]));
    if (kind == 1 && merged_before && !status[1])
      fail($sformatf("%s: SEQUENCE merged before the reset but missing from STATUS %h", name, status));
    apb_write(AddressStatus, 32'hF);
    wait_clk(80);
    apb_read(AddressStatus, status);
    if (status != 0)
      fail($sformatf("%s: STATUS %h again after it was cleared", name, status));
    if (!written)
      fail($sformatf("%s: CONFIG write did not complete", name));
  endtask

  initial begin
    realtime offsets [4] = '{1.0, 4.1, 7.3, 10.6};
    int      start_edge;

    // An undisturbed fetch, from the request to the core's side being free again
    rst_n <= 0;
    presetn <= 0;
    #100;
    presetn <= 1;
    rst_n <= 1;
    wait_clk(60);
    fork
      send_tone(TypeTraining, -6'sd28, 0);
      @(posedge dut.u_apb_regs.snapshot_request);
    join
    start_edge = 0;
    while (!(dut.u_apb_regs.snapshot_free_clk && !dut.u_apb_regs.snapshot_request) || start_edge == 0) begin
      @(posedge clk);
      start_edge++;
    end
    fetch_cycles = start_edge;
    if (fetch_cycles > LastCycle)
      fail($sformatf("a fetch takes %0d clk cycles, beyond the %0d swept", fetch_cycles, LastCycle));

    for (int kind = 0; kind < 2; kind++)
      for (int cycle = 0; cycle <= LastCycle; cycle++)
        foreach (offsets[index])
          trial(kind, cycle, offsets[index]);

    $display("reset handshake: %0d trials, fetch of %0d clk cycles swept over cycles 0 to %0d, %s", trials,
             fetch_cycles, LastCycle, $sformatf("%0d captures, %0d on an old acknowledge, %s", captures, stale,
             $sformatf("closest %.2f ns after a change, first CONFIG %h", closest_capture, first_config)));
    if (errors == 0 && trials == 2 * (LastCycle + 1) * 4)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // A trial that hangs ends the run
  initial begin
    #2ms;
    $display("BENCH FAIL (timeout in %s)", stage);
    $finish;
  end

endmodule
