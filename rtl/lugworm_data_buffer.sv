// Data buffer: 18 slots of held data symbols in eight banks
//
// The write path stores each de-rotated data antenna-tone at slot * 52 + d of its antenna's four banks, and the slot
// manager hands out slots in circular order. The read path walks the slots in the same order, one word per cycle
// into a short queue, as soon as a slot has been written completely, so the first held symbol of a block is already
// waiting when its midamble arrives. A slot is freed when the interpolator takes its last word. Each slot keeps the
// residual phasor of its symbol, which is delivered with every word.

module lugworm_data_buffer (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  input  logic               rot_valid,
  input  logic signed [15:0] rot_i,
  input  logic signed [15:0] rot_q,
  input  logic [6:0]         rot_pos,
  input  logic [1:0]         rot_type,

  input  logic               resid_valid,
  input  logic signed [11:0] resid_c,
  input  logic signed [11:0] resid_s,

  output logic               slot_free,

  output logic               word_valid,
  output logic [31:0]        word_data,
  output logic signed [11:0] word_c,
  output logic signed [11:0] word_s,
  input  logic               word_pop
);

  localparam int Slots = 18;
  localparam int Depth = 4;

  // Tone position to data index
  function automatic logic [5:0] data_index(input logic [5:0] position);
    logic [5:0] skipped;
    skipped = {5'd0, position > 6'd7} + {5'd0, position > 6'd21} + {5'd0, position > 6'd34} + {5'd0, position > 6'd48};
    return position - skipped;
  endfunction

  function automatic logic is_pilot(input logic [5:0] position);
    return (position == 6'd7) || (position == 6'd21) || (position == 6'd34) || (position == 6'd48);
  endfunction

  // Slot manager
  logic [4:0]  alloc_slot;
  logic [9:0]  alloc_base;
  logic [4:0]  write_slot;
  logic [9:0]  write_base;
  logic [4:0]  used;
  logic [Slots-1:0] complete;
  logic [Slots-1:0] resid_ok;
  logic [4:0]  resid_slot;
  logic [11:0] phasor_c [Slots];
  logic [11:0] phasor_s [Slots];

  logic        data_word;
  logic        new_symbol;
  logic [5:0]  rot_position;
  logic [9:0]  base_now;
  logic [9:0]  word_address;

  assign rot_position = rot_pos[6:1];
  assign data_word = rot_valid && (rot_type == 2'd0) && !is_pilot(rot_position);
  assign new_symbol = rot_valid && (rot_type == 2'd0) && (rot_pos == 7'd0);
  assign base_now = new_symbol ? alloc_base : write_base;
  assign word_address = base_now + {4'd0, data_index(rot_position)};

  logic        freed;
  logic        read_done;
  logic [4:0]  read_slot;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      alloc_slot <= 5'd0;
      alloc_base <= 10'd0;
      write_slot <= 5'd0;
      write_base <= 10'd0;
      used <= 5'd0;
      slot_free <= 1'b0;
    end else begin
      if (new_symbol) begin
        write_slot <= alloc_slot;
        write_base <= alloc_base;
        alloc_slot <= (alloc_slot == 5'd17) ? 5'd0 : alloc_slot + 5'd1;
        alloc_base <= (alloc_slot == 5'd17) ? 10'd0 : alloc_base + 10'd52;
      end
      used <= used + {4'd0, new_symbol} - {4'd0, freed};
      slot_free <= (used + {4'd0, new_symbol} - {4'd0, freed}) < 5'd18;
    end
  end

  // Slot flags and residual phasors
  logic        last_word_written;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      complete <= '0;
      resid_ok <= '0;
      resid_slot <= 5'd0;
      last_word_written <= 1'b0;
    end else begin
      last_word_written <= rot_valid && (rot_type == 2'd0) && (rot_pos == 7'd111);
      for (int slot = 0; slot < Slots; slot++) begin
        if (last_word_written && (write_slot == 5'(slot))) begin
          complete[slot] <= 1'b1;
        end else if (read_done && (read_slot == 5'(slot))) begin
          complete[slot] <= 1'b0;
        end
        if (new_symbol && (alloc_slot == 5'(slot))) begin
          resid_ok[slot] <= 1'b0;
        end else if (resid_valid && (resid_slot == 5'(slot))) begin
          resid_ok[slot] <= 1'b1;
        end
      end
      if (resid_valid) begin
        resid_slot <= (resid_slot == 5'd17) ? 5'd0 : resid_slot + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resid_valid) begin
      phasor_c[resid_slot] <= resid_c;
      phasor_s[resid_slot] <= resid_s;
    end
  end

  // Write path
  logic [7:0]  write_enable;
  logic [7:0]  write_row;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_enable <= 8'd0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        write_enable[bank] <= data_word && ({rot_pos[0], word_address[9:8]} == 3'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_word) begin
      write_row <= word_address[7:0];
      write_data <= {rot_i, rot_q};
    end
  end

  // Read sequencer
  logic [9:0]  read_base;
  logic [5:0]  read_index;
  logic        read_ant;
  logic [2:0]  credit_used;
  logic        issue;
  logic [9:0]  read_address;

  // Slot flags by a five-bit slot number, clear past slot 17
  logic [31:0] complete_by_slot;
  logic [31:0] resid_ok_by_slot;

  assign complete_by_slot = 32'(complete);
  assign resid_ok_by_slot = 32'(resid_ok);

  assign read_address = read_base + {4'd0, read_index};
  assign issue = complete_by_slot[read_slot] && ((credit_used < 3'(Depth)) || word_pop);
  assign read_done = issue && (read_index == 6'd51) && read_ant;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_slot <= 5'd0;
      read_base <= 10'd0;
      read_index <= 6'd0;
      read_ant <= 1'b0;
      credit_used <= 3'd0;
    end else begin
      credit_used <= credit_used + {2'd0, issue} - {2'd0, word_pop};
      if (issue) begin
        read_ant <= !read_ant;
        if (read_ant) begin
          read_index <= (read_index == 6'd51) ? 6'd0 : read_index + 6'd1;
        end
        if (read_done) begin
          read_slot <= (read_slot == 5'd17) ? 5'd0 : read_slot + 5'd1;
          read_base <= (read_slot == 5'd17) ? 10'd0 : read_base + 10'd52;
        end
      end
    end
  end

  // Read request to the banks
  logic [7:0]  request_enable;
  logic [7:0]  request_row;
  logic [4:0]  request_slot;
  logic        request_last;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_enable <= 8'd0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        request_enable[bank] <= issue && ({read_ant, read_address[9:8]} == 3'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_row <= read_address[7:0];
      request_slot <= read_slot;
      request_last <= read_done;
    end
  end

  // Banks
  logic [31:0] bank_data [8];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] bank_port0 [8];
  /* verilator lint_on UNUSEDSIGNAL */

  lugworm_sram u_sram_d0 (
    .clk(clk),
    .scan_en(scan_en),
    .p0_en(write_enable[0]), .p0_we(1'b1), .p0_addr(write_row), .p0_wdata(write_data), .p0_rdata(bank_port0[0]),
    .p1_en(request_enable[0]), .p1_addr(request_row), .p1_rdata(bank_data[0])
  );

  lugworm_sram u_sram_d1 (
    .clk(clk),
    .scan_en(scan_en),
    .p0_en(write_enable[1]), .p0_we(1'b1), .p0_addr(write_row), .p0_wdata(write_data), .p0_rdata(bank_port0[1]),
    .p1_en(request_enable[1]), .p1_addr(request_row), .p1_rdata(bank_data[1])
  );

  lugworm_sram u_sram_d2 (
    .clk(clk),
    .scan_en(scan_en),
    .p0_en(write_enable[2]), .p0_we(1'b1), .p0_addr(write_row), .p0_wdata(write_data), .p0_rdata(bank_port0[2]),
    .p1_en(request_enable[2]), .p1_addr(request_row), .p1_rdata(bank_data[2])
  );

  lugworm_sram u_sram_d3 (
    .clk(clk),
    .scan_en(scan_en),
    .p0_en(write_enable[3]), .p0_we(1'b1), .p0_addr(write_row), .p0_wdata(write_data), .p0_rdata(bank_port0[3]),
    .p1_en(request_enable[3]), .p1_addr(request_row), .p1_rdata(bank_data[3])
  );

  lugworm_sram u_sram_d4 (
    .clk(clk),
    .scan_en(scan_en),
    .p0_en(write_enable[4]), .p0_we(1'b1), .p0_addr(write_row), .p0_wdata(write_data), .p0_rdata(bank_port0[4]),
    .p1_en(request_enable[4]), .p1_addr(request_row), .p1_rdata(bank_data[4])
  );

  lugworm_sram u_sram_d5 (
    .clk(clk),
    .scan_en(scan_en),
    .p0_en(write_enable[5]), .p0_we(1'b1), .p0_addr(write_row), .p0_wdata(write_data), .p0_rdata(bank_port0[5]),
    .p1_en(request_enable[5]), .p1_addr(request_row), .p1_rdata(bank_data[5])
  );

  lugworm_sram u_sram_d6 (
    .clk(clk),
    .scan_en(scan_en),
    .p0_en(write_enable[6]), .p0_we(1'b1), .p0_addr(write_row), .p0_wdata(write_data), .p0_rdata(bank_port0[6]),
    .p1_en(request_enable[6]), .p1_addr(request_row), .p1_rdata(bank_data[6])
  );

  lugworm_sram u_sram_d7 (
    .clk(clk),
    .scan_en(scan_en),
    .p0_en(write_enable[7]), .p0_we(1'b1), .p0_addr(write_row), .p0_wdata(write_data), .p0_rdata(bank_port0[7]),
    .p1_en(request_enable[7]), .p1_addr(request_row), .p1_rdata(bank_data[7])
  );

  // Read select, one-hot and registered beside the request
  logic [7:0]  select;
  logic        select_any;
  logic [4:0]  select_slot;
  logic        select_last;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      select <= 8'd0;
      select_any <= 1'b0;
    end else begin
      select <= request_enable;
      select_any <= |request_enable;
    end
  end

  always_ff @(posedge clk) begin
    select_slot <= request_slot;
    select_last <= request_last;
  end

  // Capture of the read data. The banks drive dout only from the falling edge on, so each bank's read data are
  // registered beside the bank at the next rising edge, by a gate that opens only in the cycle after that bank's
  // read. The one-hot mux over the bank registers and the wire to the queue then have the next full cycle.
  logic [7:0]  select_held;
  logic [31:0] captured;
  logic [4:0]  captured_slot;
  logic        captured_last;
  logic        captured_valid;

  for (genvar bank = 0; bank < 8; bank++) begin : g_hold
    logic        hold_clk;
    logic [31:0] word;

    lugworm_clock_gate u_hold_gate (
      .clk_in(clk),
      .enable(select[bank]),
      .test_enable(scan_en),
      .clk_out(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      word <= bank_data[bank];
    end
  end

  logic capture_clk;

  lugworm_clock_gate u_capture_gate (
    .clk_in(clk),
    .enable(select_any),
    .test_enable(scan_en),
    .clk_out(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_slot <= select_slot;
    captured_last <= select_last;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      select_held <= 8'd0;
      captured_valid <= 1'b0;
    end else begin
      select_held <= select;
      captured_valid <= select_any;
    end
  end

  assign captured = ({32{select_held[0]}} & g_hold[0].word) | ({32{select_held[1]}} & g_hold[1].word)
                  | ({32{select_held[2]}} & g_hold[2].word) | ({32{select_held[3]}} & g_hold[3].word)
                  | ({32{select_held[4]}} & g_hold[4].word) | ({32{select_held[5]}} & g_hold[5].word)
                  | ({32{select_held[6]}} & g_hold[6].word) | ({32{select_held[7]}} & g_hold[7].word);

  // Word queue
  logic [31:0] queue_data [Depth];
  logic [4:0]  queue_slot [Depth];
  logic        queue_last [Depth];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (captured_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (word_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, captured_valid} - {2'd0, word_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (captured_valid) begin
      queue_data[queue_write] <= captured;
      queue_slot[queue_write] <= captured_slot;
      queue_last[queue_write] <= captured_last;
    end
  end

  // Head of the queue, held back until its slot has a residual phasor
  logic [4:0] head_slot;

  assign head_slot = queue_slot[queue_read];
  assign word_valid = (queue_count != 3'd0) && resid_ok_by_slot[head_slot];
  assign word_data = queue_data[queue_read];
  assign freed = word_pop && queue_last[queue_read];

  // Residual phasor of the head slot, zero past slot 17
  always_comb begin
    word_c = 12'sd0;
    word_s = 12'sd0;
    for (int slot = 0; slot < Slots; slot++) begin
      if (head_slot == 5'(slot)) begin
        word_c = phasor_c[slot];
        word_s = phasor_s[slot];
      end
    end
  end

endmodule
