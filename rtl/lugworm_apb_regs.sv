// APB register file with the configuration and status crossings to the core.
// CONFIG reaches the core as a snapshot: the core raises a request, the pclk side
// copies CONFIG into a held register and acknowledges, and the core loads the copy.
// Status events gather in the core and travel the other way by the same four-phase
// handshake.

module lugworm_apb_regs (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [7:0]  paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        config_request,
  output logic        config_valid,
  output logic [1:0]  config_spacing,
  output logic [2:0]  config_mod,
  output logic [2:0]  config_mu_shift,
  output logic [4:0]  config_csi_shift,
  input  logic [3:0]  status_event
);

  localparam logic [7:0] ADDRESS_CONFIG = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;

  localparam logic [1:0] RESET_SPACING = 2'd0;
  localparam logic [2:0] RESET_MOD = 3'd4;
  localparam logic [2:0] RESET_MU_SHIFT = 3'd2;
  localparam logic [4:0] RESET_CSI_SHIFT = 5'd12;

  // pclk domain

  logic [1:0]  spacing;
  logic [2:0]  modulation;
  logic [2:0]  mu_shift;
  logic [4:0]  csi_shift;
  logic [3:0]  status;
  logic        access_ready;
  logic [31:0] read_data;
  logic        read_error;
  logic        address_config;
  logic        address_status;
  logic [31:0] config_word;
  logic        complete;
  logic        write_config;
  logic        write_status;
  logic        snapshot_request_pclk;
  logic        event_request_pclk;
  logic        snapshot_free;
  logic        event_free;
  logic        snapshot_load;
  logic        event_merge;
  logic        snapshot_clock;
  logic [12:0] snapshot;
  logic [3:0]  status_clear;
  logic [3:0]  status_set;

  // clk domain

  logic        snapshot_request;
  logic        snapshot_pending;
  logic        snapshot_free_clk;
  logic        snapshot_take;
  logic        snapshot_start;
  logic        event_request;
  logic        event_free_clk;
  logic [3:0]  event_gathered;
  logic [3:0]  event_sending;
  logic        event_start;
  logic        apb_alive;
  logic        register_reset;
  logic        reset_answer;

  // Address decode

  assign address_config = paddr == ADDRESS_CONFIG;
  assign address_status = paddr == ADDRESS_STATUS;
  assign config_word = {11'd0, csi_shift, 5'd0, mu_shift, 1'b0, modulation, 2'd0, spacing};

  // Read data is registered in the setup phase, and pready follows it one cycle
  // later. A transfer whose setup phase fell inside the reset is read again in
  // its first access phase after the reset, so pready only rises on valid data.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      access_ready <= 1'b0;
      read_data <= '0;
      read_error <= 1'b0;
    end else if (psel && !(penable && access_ready)) begin
      access_ready <= 1'b1;
      read_error <= !(address_config || address_status);
      if (address_config) begin
        read_data <= config_word;
      end else if (address_status) begin
        read_data <= {28'd0, status};
      end else begin
        read_data <= '0;
      end
    end else begin
      access_ready <= 1'b0;
    end
  end

  assign prdata = read_data;
  assign pready = access_ready;
  assign pslverr = read_error;

  // Register writes

  assign complete = psel && penable && access_ready;
  assign write_config = complete && pwrite && address_config;
  assign write_status = complete && pwrite && address_status;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      spacing <= RESET_SPACING;
      modulation <= RESET_MOD;
      mu_shift <= RESET_MU_SHIFT;
      csi_shift <= RESET_CSI_SHIFT;
    end else if (write_config) begin
      spacing <= pwdata[1:0];
      modulation <= pwdata[6:4];
      mu_shift <= pwdata[10:8];
      csi_shift <= pwdata[20:16];
    end
  end

  // Status, where an arriving event wins over a clear
  assign status_clear = write_status ? pwdata[3:0] : 4'd0;
  assign status_set = event_merge ? event_sending : 4'd0;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Requests from the core

  lugworm_sync #(.WIDTH(2)) u_request_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     ({event_request, snapshot_request}),
    .q     ({event_request_pclk, snapshot_request_pclk})
  );

  assign snapshot_load = snapshot_request_pclk && snapshot_free;
  assign event_merge = event_request_pclk && event_free;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      snapshot_free <= 1'b1;
      event_free <= 1'b1;
    end else begin
      snapshot_free <= !snapshot_request_pclk;
      event_free <= !event_request_pclk;
    end
  end

  // Configuration snapshot, clocked only when it loads
  lugworm_clock_gate u_snapshot_gate (
    .clk_in      (pclk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .clk_out     (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot <= {csi_shift, mu_shift, modulation, spacing};
  end

  // Acknowledges and the register file's reset, seen by the core. The
  // acknowledges cross as active-low free flags, so that after a core reset alone
  // the core waits for the pclk side to finish its handshake instead of taking an
  // old acknowledge for a new one.

  lugworm_sync #(.WIDTH(2)) u_free_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     ({event_free, snapshot_free}),
    .q     ({event_free_clk, snapshot_free_clk})
  );

  // Asserted at once with the register file's reset and released in step with
  // clk, so that the core drops the events that the register file cannot take.
  lugworm_sync u_alive_sync (
    .clk   (clk),
    .rst_n (apb_rst_n),
    .d     (1'b1),
    .q     (apb_alive)
  );

  // The register file's reset as the core sees it. apb_alive falls with presetn,
  // asynchronously to clk, so it passes two more flops before it steers the
  // snapshot handshake.
  lugworm_sync u_register_reset_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (!apb_alive),
    .q     (register_reset)
  );

  // Snapshot handshake. A request that comes while one is outstanding is served
  // by it; one that comes while the acknowledge returns waits for the next.
  // While the register file is in reset the core answers its own fetch with the
  // defaults that CONFIG holds then, and drops the request that the pclk side
  // has lost, so that no answer comes after presetn ends.
  assign snapshot_take = snapshot_request && !snapshot_free_clk;
  assign snapshot_start = !snapshot_request && snapshot_free_clk && (snapshot_pending || config_request);
  assign reset_answer = register_reset && (snapshot_request || snapshot_pending || config_request);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snapshot_request <= 1'b0;
      snapshot_pending <= 1'b0;
    end else if (register_reset) begin
      snapshot_request <= 1'b0;
      snapshot_pending <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_request <= 1'b1;
      snapshot_pending <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_request <= 1'b0;
    end else if (!snapshot_request && config_request) begin
      snapshot_pending <= 1'b1;
    end
  end

  // Configuration in the core
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_valid <= 1'b0;
      config_spacing <= RESET_SPACING;
      config_mod <= RESET_MOD;
      config_mu_shift <= RESET_MU_SHIFT;
      config_csi_shift <= RESET_CSI_SHIFT;
    end else begin
      config_valid <= snapshot_take || reset_answer;
      if (reset_answer) begin
        {config_csi_shift, config_mu_shift, config_mod, config_spacing} <=
          {RESET_CSI_SHIFT, RESET_MU_SHIFT, RESET_MOD, RESET_SPACING};
      end else if (snapshot_take) begin
        {config_csi_shift, config_mu_shift, config_mod, config_spacing} <= snapshot;
      end
    end
  end

  // Status handshake. Events that come while the register file is in reset are
  // dropped, as it could not have taken them.
  assign event_start = apb_alive && !event_request && event_free_clk && (event_gathered != 4'd0);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_request <= 1'b0;
    end else if (event_start) begin
      event_request <= 1'b1;
    end else if (!event_free_clk) begin
      event_request <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_gathered <= '0;
    end else if (!apb_alive) begin
      event_gathered <= '0;
    end else if (event_start) begin
      event_gathered <= status_event;
    end else begin
      event_gathered <= event_gathered | status_event;
    end
  end

  // Events in flight, held while the request is high
  always_ff @(posedge clk) begin
    if (event_start) begin
      event_sending <= event_gathered;
    end
  end

endmodule
