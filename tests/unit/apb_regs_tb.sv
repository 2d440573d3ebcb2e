// Unit bench of lugworm_apb_regs: registers, both crossings, and each reset in every cycle of a handshake

module apb_regs_tb;

  localparam real CLK_HALF = 6.25;
  localparam real PCLK_HALF = 10.07;
  localparam real CORE_RESET_NS = 25.0;
  localparam real APB_RESET_NS = 40.0;
  localparam int  HANG_CYCLES = 80;
  localparam logic [31:0] CONFIG_RESET = 32'h000C_0240;
  localparam logic [31:0] CONFIG_MASK = 32'h001F_0773;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [7:0]  paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        config_request = 1'b0;
  logic        config_valid;
  logic [1:0]  config_spacing;
  logic [2:0]  config_mod;
  logic [2:0]  config_mu_shift;
  logic [4:0]  config_csi_shift;
  logic [3:0]  status_event = '0;

  int          errors = 0;

  lugworm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  lugworm_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (1'b0),
    .rst_n_out (apb_rst_n)
  );

  lugworm_apb_regs dut (
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_n),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .config_request   (config_request),
    .config_valid     (config_valid),
    .config_spacing   (config_spacing),
    .config_mod       (config_mod),
    .config_mu_shift  (config_mu_shift),
    .config_csi_shift (config_csi_shift),
    .status_event     (status_event)
  );

  // pclk runs 0.7% slow, so its phase against clk sweeps every value in a run
  always #(CLK_HALF) clk = !clk;
  initial begin
    #($urandom_range(20000) / 1000.0);
    forever #(PCLK_HALF) pclk = !pclk;
  end

  task automatic fail(input string what);
    $display("BENCH FAIL at %0t: %s", $realtime, what);
    errors++;
  endtask

  // CONFIG history, for judging each snapshot

  real         history_time [$];
  logic [31:0] history_value [$];
  logic [31:0] config_now;

  assign config_now = {11'd0, dut.csi_shift, 5'd0, dut.mu_shift, 1'b0, dut.modulation, 2'd0, dut.spacing};

  initial begin
    history_time.push_back(0.0);
    history_value.push_back(config_now);
    forever begin
      @(config_now);
      history_time.push_back($realtime);
      history_value.push_back(config_now);
    end
  end

  function automatic bit held_between(input logic [31:0] value, input real from, input real to);
    for (int i = 0; i < history_value.size(); i++) begin
      bit starts_in_time;
      bit lasts_long_enough;
      starts_in_time = history_time[i] <= to;
      lasts_long_enough = (i == history_value.size() - 1) || (history_time[i + 1] >= from);
      if (history_value[i] == value && starts_in_time && lasts_long_enough) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Snapshot checks

  real  oldest_request = -1.0;
  real  hang_start;
  int   snapshots = 0;
  logic seen_valid_since_reset = 1'b0;
  logic [31:0] delivered;

  assign delivered = {11'd0, config_csi_shift, 5'd0, config_mu_shift, 1'b0, config_mod, 2'd0, config_spacing};

  always @(negedge core_rst_n) begin
    oldest_request = -1.0;
    seen_valid_since_reset = 1'b0;
  end

  always @(negedge clk) begin
    if (!core_rst_n) begin
      if (config_valid) fail("config_valid in core reset");
      if (delivered != CONFIG_RESET) fail("core fields left their reset values in core reset");
    end else begin
      if (!seen_valid_since_reset && !config_valid && delivered != CONFIG_RESET) begin
        fail("core fields changed before the first config_valid");
      end
      if (config_valid) begin
        snapshots++;
        seen_valid_since_reset = 1'b1;
        if (oldest_request < 0.0) begin
          fail("config_valid without a request");
        end else if (!held_between(delivered, oldest_request, $realtime)) begin
          fail($sformatf("snapshot %08h was never CONFIG after the request at %0t", delivered, oldest_request));
        end
        oldest_request = -1.0;
      end
      if (config_request && oldest_request < 0.0) begin
        oldest_request = $realtime;
        hang_start = $realtime;
      end
      if (!apb_rst_n) hang_start = $realtime;
      if (oldest_request >= 0.0 && $realtime - hang_start > HANG_CYCLES * 2 * CLK_HALF) begin
        fail("snapshot request never answered");
        oldest_request = -1.0;
      end
    end
  end

  // pready is low throughout the register file's reset
  always @(negedge pclk) begin
    if (!apb_rst_n && pready) fail("pready high in reset");
  end

  // An event that meets a clear in the same cycle stays set
  int   event_clear_meetings = 0;
  logic merge_before;
  logic [3:0] sending_before;
  logic [3:0] clear_before;

  // Sampled just before each rising edge, judged before the next
  always begin
    @(negedge pclk);
    #(PCLK_HALF - 1.0);
    if (apb_rst_n && merge_before) begin
      if ((dut.status & sending_before) != sending_before) fail("an event was lost to a clear");
      if ((clear_before & sending_before) != 0) event_clear_meetings++;
    end
    merge_before = dut.event_merge;
    sending_before = dut.event_sending;
    clear_before = dut.status_clear;
  end

  // Event expectations: bits that must be in STATUS and bits that may be
  logic [3:0] events_must = '0;
  logic [3:0] events_may = '0;
  real        apb_release_time = 0.0;
  real        apb_reset_time = 0.0;
  real        transfer_done_time = 0.0;

  always @(negedge presetn) begin
    apb_reset_time = $realtime;
    events_must = '0;
  end

  always @(posedge presetn) begin
    apb_release_time = $realtime;
  end

  always @(negedge rst_n) begin
    events_must = '0;
  end

  task automatic pulse_event(input logic [3:0] bits);
    @(negedge clk);
    if (!core_rst_n) return;
    status_event = bits;
    if (presetn) events_may = events_may | bits;
    if (presetn && $realtime - apb_release_time > 100.0) events_must = events_must | bits;
    @(negedge clk);
    status_event = '0;
  endtask

  task automatic request_config();
    @(negedge clk);
    if (!core_rst_n) return;
    config_request = 1'b1;
    @(negedge clk);
    config_request = 1'b0;
  endtask

  // APB master. Inputs change at the falling edge, and pready is sampled there
  // for the rising edge that follows.
  task automatic apb_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read, output logic error, output logic done);
    int wait_states;
    logic in_reset_during;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    in_reset_during = !apb_rst_n;
    @(negedge pclk);
    penable = 1'b1;
    wait_states = 0;
    done = 1'b0;
    while (!done) begin
      logic ready_now;
      in_reset_during = in_reset_during || !apb_rst_n;
      ready_now = pready;
      read = prdata;
      error = pslverr;
      @(posedge pclk);
      done = ready_now && apb_rst_n;
      transfer_done_time = $realtime;
      #0.1;
      if (!done) begin
        wait_states++;
        if (wait_states > 1000) begin
          fail("transfer never completed");
          break;
        end
        @(negedge pclk);
      end
    end
    if (wait_states > 0 && !in_reset_during) fail("wait state outside reset");
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read;
    logic error;
    logic done;
    apb_transfer(1'b1, address, data, read, error, done);
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] read, output logic error);
    logic done;
    apb_transfer(1'b0, address, 32'd0, read, error, done);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] want, input logic want_error);
    logic [31:0] read;
    logic error;
    apb_read(address, read, error);
    if (read !== want || error !== want_error) begin
      fail($sformatf("read %02h gave %08h error %b, expected %08h error %b", address, read, error, want, want_error));
    end
  endtask

  // Check that STATUS holds every event that must be there and no other
  task automatic check_status(input string when);
    logic [31:0] read;
    logic error;
    repeat (HANG_CYCLES) @(negedge clk);
    apb_read(8'h04, read, error);
    if ((read[3:0] & events_must) != events_must || (read[3:0] & ~events_may) != 0 || read[31:4] != 0) begin
      fail($sformatf("%s: STATUS %h, must %h, may %h", when, read, events_must, events_may));
    end
    apb_write(8'h04, 32'hF);
    events_must = '0;
    events_may = '0;
    apb_read(8'h04, read, error);
    if (read != 0) fail($sformatf("%s: STATUS %h after clearing", when, read));
  endtask

  // Full round trip with both sides out of reset
  task automatic check_round_trip(input string when);
    logic [31:0] value;
    value = $urandom & CONFIG_MASK;
    apb_write(8'h00, value);
    expect_read(8'h00, value, 1'b0);
    request_config();
    repeat (HANG_CYCLES) @(negedge clk);
    if (delivered != value) fail($sformatf("%s: core holds %08h, CONFIG is %08h", when, delivered, value));
    for (int bit_index = 0; bit_index < 4; bit_index++) pulse_event(4'(1 << bit_index));
    check_status(when);
  endtask

  // Resets of the given kind, at the specification's minimum length or longer
  task automatic apply_reset(input int kind, input bit minimum);
    real core_length;
    real apb_length;
    core_length = minimum ? CORE_RESET_NS : CORE_RESET_NS + $urandom_range(100);
    apb_length = minimum ? APB_RESET_NS : APB_RESET_NS + $urandom_range(100);
    fork
      if (kind == 1 || kind == 3) begin
        rst_n = 1'b0;
        #(core_length);
        rst_n = 1'b1;
      end
      if (kind == 2 || kind == 3) begin
        presetn = 1'b0;
        #(apb_length);
        presetn = 1'b1;
      end
    join
  endtask

  // Random traffic on both sides, with a reset at a chosen time into it
  task automatic stress_round(input int kind, input real reset_at, input bit minimum);
    fork
      begin
        request_config();
        repeat ($urandom_range(3)) begin
          repeat ($urandom_range(6)) @(negedge clk);
          request_config();
        end
      end
      begin
        repeat ($urandom_range(4)) begin
          repeat ($urandom_range(8)) @(negedge clk);
          pulse_event(4'($urandom_range(1, 15)));
        end
      end
      begin
        logic [31:0] read;
        logic error;
        repeat ($urandom_range(3)) begin
          if ($urandom_range(1)) apb_write(8'h00, $urandom);
          else apb_read(8'($urandom_range(1) * 4), read, error);
        end
      end
      begin
        #(reset_at);
        if (kind != 0) apply_reset(kind, minimum);
      end
    join
    repeat (HANG_CYCLES) @(negedge clk);
  endtask

  initial begin
    logic [31:0] read;
    logic error;
    real watchdog_ns;

    // Both resets, then the register map
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    expect_read(8'h00, CONFIG_RESET, 1'b0);
    expect_read(8'h04, 32'd0, 1'b0);
    apb_write(8'h00, 32'hFFFF_FFFF);
    expect_read(8'h00, CONFIG_MASK, 1'b0);
    expect_read(8'h08, 32'd0, 1'b1);
    expect_read(8'h01, 32'd0, 1'b1);
    expect_read(8'hFC, 32'd0, 1'b1);
    apb_write(8'h02, 32'h0000_0000);
    apb_write(8'h40, 32'h0000_0000);
    expect_read(8'h00, CONFIG_MASK, 1'b0);
    apb_write(8'h00, 32'h0000_0000);
    expect_read(8'h00, 32'h0000_0000, 1'b0);
    check_round_trip("after the first reset");

    // Write 1 to clear leaves the other bits
    pulse_event(4'b1010);
    pulse_event(4'b0101);
    repeat (HANG_CYCLES) @(negedge clk);
    apb_write(8'h04, 32'h0000_0006);
    expect_read(8'h04, 32'h0000_0009, 1'b0);
    apb_write(8'h04, 32'h0000_0009);
    expect_read(8'h04, 32'h0000_0000, 1'b0);

    // Events meeting a clear in the same pclk cycle
    for (int offset = 0; offset < 60; offset++) begin
      fork
        pulse_event(4'b0001);
        begin
          #(offset * 2.0);
          apb_write(8'h04, 32'h0000_0001);
        end
      join
      repeat (HANG_CYCLES) @(negedge clk);
      apb_write(8'h04, 32'h0000_000F);
    end
    events_must = '0;
    events_may = '0;
    if (event_clear_meetings == 0) fail("no event met a clear");

    // Access in the first cycle after each reset
    for (int kind = 1; kind <= 3; kind++) begin
      apb_write(8'h00, 32'h0000_0121);
      fork
        apply_reset(kind, 1'b1);
        begin
          if (kind != 1) begin
            @(posedge apb_rst_n);
          end else begin
            @(posedge core_rst_n);
          end
          expect_read(8'h00, (kind == 1) ? 32'h0000_0121 : CONFIG_RESET, 1'b0);
        end
        if (kind != 2) begin
          @(posedge core_rst_n);
          request_config();
        end
      join
      check_round_trip($sformatf("after reset kind %0d", kind));
    end

    // Events while the register file is in reset are dropped
    for (int offset = 0; offset < 4; offset++) begin
      fork
        apply_reset(2, 1'b1);
        begin
          #(offset * 10.0 + 1.0);
          pulse_event(4'hF);
        end
      join
      check_status($sformatf("events %0d ns into presetn", offset * 10));
    end

    // A read with presetn asserted in each of its cycles
    for (int offset = 0; offset < 8; offset++) begin
      apb_write(8'h00, 32'h0000_0012);
      fork
        apb_read(8'h00, read, error);
        begin
          #(offset * 5.0);
          apply_reset(2, 1'b1);
        end
      join
      if (!(read == CONFIG_RESET || (read == 32'h0000_0012 && transfer_done_time < apb_reset_time))) begin
        fail($sformatf("read across presetn gave %08h", read));
      end
      check_round_trip($sformatf("after presetn %0d ns into a read", offset * 5));
    end

    // Every reset kind at every point of the handshakes
    watchdog_ns = $realtime;
    for (int round = 0; round < 600; round++) begin
      int kind;
      real reset_at;
      kind = round % 4;
      reset_at = $urandom_range(400000) / 1000.0;
      stress_round(kind, reset_at, round % 8 < 4);
      check_round_trip($sformatf("round %0d, reset kind %0d at %0.3f ns", round, kind, reset_at));
      if (errors > 10) break;
    end

    $display("snapshots %0d, events meeting a clear %0d, run %0.1f us", snapshots, event_clear_meetings,
             ($realtime - watchdog_ns) / 1000.0);
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    fail("watchdog");
    $finish;
  end

endmodule
