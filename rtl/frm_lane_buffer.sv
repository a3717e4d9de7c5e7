// Lane buffer from clk_core to clk_tx, with its pointers and reset exchange.

module frm_lane_buffer
  import frm_pkg::*;
(
  // Write side
  input  logic                  clk_core,
  input  logic                  core_rst,
  input  logic [GROUPS-1:0][LANE_STAGE_DEPTH-1:0][WORD_BITS-1:0] staging,
  input  logic [GROUPS-1:0]     drain_valid,
  input  logic [GROUPS-1:0]     drain_slot,
  input  logic [GROUPS-1:0][1:0] drain_chunk,
  output logic                  run,
  output logic                  ready_hold,

  // Read side
  input  logic                  clk_tx,
  input  logic                  tx_rst,
  output logic [RAM_COUNT-1:0][63:0] read_data,     // macro r at [r]
  output logic                  read_valid,
  output logic [15:0]           underflow_count,

  // Test
  input  logic                  test_enable
);

  localparam int ADDRESS_BITS = $clog2(BUFFER_DEPTH);

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // ===================================================================
  // CROSSINGS
  // ===================================================================

  logic                                  core_request;      // high from core reset until tx acknowledges
  logic                                  core_request_wait; // request lowered, tx acknowledge still seen
  logic                                  core_acknowledge;
  logic [GROUPS-1:0][POINTER_BITS-1:0]   write_gray;

  logic                                  tx_request;
  logic                                  tx_request_wait;
  logic                                  tx_acknowledge;
  logic [POINTER_BITS-1:0]               read_gray;

  logic                                  core_request_seen;   // in clk_tx
  logic                                  core_acknowledge_seen;
  logic [GROUPS-1:0][POINTER_BITS-1:0]   write_gray_seen;
  logic                                  tx_request_seen;     // in clk_core
  logic                                  tx_acknowledge_seen;
  logic [POINTER_BITS-1:0]               read_gray_seen;

  frm_sync #(.WIDTH(GROUPS*POINTER_BITS + 2)) u_sync_to_tx (
    .clk (clk_tx),
    .d   ({write_gray, core_request, core_acknowledge}),
    .q   ({write_gray_seen, core_request_seen, core_acknowledge_seen})
  );

  frm_sync #(.WIDTH(POINTER_BITS + 2)) u_sync_to_core (
    .clk (clk_core),
    .d   ({read_gray, tx_request, tx_acknowledge}),
    .q   ({read_gray_seen, tx_request_seen, tx_acknowledge_seen})
  );

  // ===================================================================
  // CORE SIDE
  // ===================================================================

  logic                                  core_run;
  logic [GROUPS-1:0][POINTER_BITS-1:0]   write_pointer;
  (* keep *) logic [RAM_COUNT-1:0]       write_enable;
  (* keep *) logic [RAM_COUNT-1:0][ADDRESS_BITS-1:0] write_address;
  logic [RAM_COUNT-1:0][63:0]            write_data;
  logic [POINTER_BITS-1:0]               read_pointer_core;
  logic                                  fill_high;
  logic [READY_REPEATERS-1:0]            hold_repeat;

  // Reset exchange, core half
  // The acknowledge also stays high through the core's own reset, so a tx
  // request that the reset cut short still completes.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_request      <= 1'b1;
      core_request_wait <= 1'b0;
      core_acknowledge  <= 1'b1;
      core_run          <= 1'b0;
    end else begin
      core_acknowledge <= tx_request_seen;
      if (core_request && tx_acknowledge_seen) begin
        core_request      <= 1'b0;
        core_request_wait <= 1'b1;
      end else if (core_request_wait && !tx_acknowledge_seen) begin
        core_request_wait <= 1'b0;
      end
      core_run <= !core_request && !core_request_wait && !core_acknowledge && !tx_request_seen;
    end
  end

  assign run = core_run;

  // Chunk select and macro write registers
  logic [GROUPS-1:0] group_high;

  for (genvar g = 0; g < GROUPS; g++) begin : g_write
    logic [WORD_BITS-1:0] word;
    logic [1:0]           chunk;

    assign word  = staging[g][(LANE_STAGE_DEPTH > 1) ? int'(drain_slot[g]) : 0];
    assign chunk = drain_chunk[g];

    always_ff @(posedge clk_core) begin
      write_data[2*g]   <= {word[511 - 32*chunk -: 32], word[383 - 32*chunk -: 32]};
      write_data[2*g+1] <= {word[255 - 32*chunk -: 32], word[127 - 32*chunk -: 32]};
    end

    always_ff @(posedge clk_core) begin
      if (core_rst || !core_run) begin
        write_pointer[g]     <= '0;
        write_enable[2*g]    <= 1'b0;
        write_enable[2*g+1]  <= 1'b0;
        write_address[2*g]   <= '0;
        write_address[2*g+1] <= '0;
      end else begin
        write_pointer[g]     <= write_pointer[g] + POINTER_BITS'(drain_valid[g]);
        write_enable[2*g]    <= drain_valid[g];
        write_enable[2*g+1]  <= drain_valid[g];
        write_address[2*g]   <= write_pointer[g][ADDRESS_BITS-1:0];
        write_address[2*g+1] <= write_pointer[g][ADDRESS_BITS-1:0];
      end
    end

    // The Gray copy moves at the edge that writes the macro. It is not
    // reset: it holds its value until tx has seen the core request, so that
    // tx never reads past a pointer that went back to zero.
    always_ff @(posedge clk_core) begin
      if (tx_acknowledge_seen || tx_request_seen) begin
        write_gray[g] <= '0;
      end else if (core_run) begin
        write_gray[g] <= to_gray(write_pointer[g]);
      end
    end

    assign group_high[g] = (POINTER_BITS'(write_pointer[g] - read_pointer_core) >= POINTER_BITS'(HIGH_WATER_MARK));
  end

  // Fill compare and ready repeaters
  // When a group reaches the mark, up to 8 more words are still to come, 4 in
  // stages 0 to 3 and 4 taken while the hold passes the compare, the two
  // repeaters and the ready register. They carry at most 3 increments of one
  // group (12 entries), and its staging holds up to 7 chunks, so a group never
  // exceeds 96 + 19 = 115 of its 128 entries.
  always_ff @(posedge clk_core) begin
    read_pointer_core <= from_gray(read_gray_seen);
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      fill_high   <= 1'b0;
      hold_repeat <= '1;
    end else begin
      fill_high      <= |group_high;
      hold_repeat[0] <= fill_high || !core_run;
      for (int i = 1; i < READY_REPEATERS; i++) begin
        hold_repeat[i] <= hold_repeat[i-1];
      end
    end
  end

  assign ready_hold = hold_repeat[READY_REPEATERS-1];

  // ===================================================================
  // MACROS
  // ===================================================================

  logic                       read_enable;
  logic [ADDRESS_BITS-1:0]    read_address;

  for (genvar r = 0; r < RAM_COUNT; r++) begin : g_ram
    frm_regfile_128x64 u_ram (
      .wclk        (clk_core),
      .wen         (write_enable[r]),
      .waddr       (write_address[r]),
      .wdata       (write_data[r]),
      .rclk        (clk_tx),
      .ren         (read_enable),
      .raddr       (read_address),
      .rdata       (read_data[r]),
      .test_enable (test_enable)
    );
  end

  // ===================================================================
  // TX SIDE
  // ===================================================================

  logic                                tx_run;
  logic [GROUPS-1:0][POINTER_BITS-1:0] write_pointer_tx;
  logic [POINTER_BITS-1:0]             read_pointer;
  logic                                reading;
  logic                                start_ready;
  logic                                can_read;

  // Reset exchange, tx half
  always_ff @(posedge clk_tx) begin
    if (tx_rst) begin
      tx_request      <= 1'b1;
      tx_request_wait <= 1'b0;
      tx_acknowledge  <= 1'b1;
      tx_run          <= 1'b0;
    end else begin
      tx_acknowledge <= core_request_seen;
      if (tx_request && core_acknowledge_seen) begin
        tx_request      <= 1'b0;
        tx_request_wait <= 1'b1;
      end else if (tx_request_wait && !core_acknowledge_seen) begin
        tx_request_wait <= 1'b0;
      end
      tx_run <= !tx_request && !tx_request_wait && !tx_acknowledge && !core_request_seen;
    end
  end

  // Write pointers in clk_tx
  // Every group must hold an entry for a read, and the start waits for the
  // threshold in the emptiest group.
  logic [GROUPS-1:0] group_empty;
  logic [GROUPS-1:0] group_low;

  for (genvar g = 0; g < GROUPS; g++) begin : g_read
    always_ff @(posedge clk_tx) begin
      write_pointer_tx[g] <= from_gray(write_gray_seen[g]);
    end

    assign group_empty[g] = (write_pointer_tx[g] == read_pointer);
    assign group_low[g]   = (POINTER_BITS'(write_pointer_tx[g] - read_pointer) < POINTER_BITS'(START_THRESHOLD));
  end

  assign can_read = !(|group_empty);

  // Read control
  always_ff @(posedge clk_tx) begin
    if (tx_rst || !tx_run) begin
      read_pointer <= '0;
      reading      <= 1'b0;
      start_ready  <= 1'b0;
      read_enable  <= 1'b0;
      read_address <= '0;
    end else begin
      start_ready  <= !(|group_low);
      read_address <= read_pointer[ADDRESS_BITS-1:0];
      read_enable  <= reading && can_read;
      if (reading) begin
        if (can_read) begin
          read_pointer <= read_pointer + 1'b1;
        end else begin
          reading <= 1'b0;
        end
      end else if (start_ready) begin
        reading <= 1'b1;
      end
    end
  end

  // Underflow count
  always_ff @(posedge clk_tx) begin
    if (tx_rst) begin
      underflow_count <= '0;
    end else if (tx_run && reading && !can_read && (underflow_count != 16'hFFFF)) begin
      underflow_count <= underflow_count + 16'd1;
    end
  end

  // Published read pointer, held like the write side
  always_ff @(posedge clk_tx) begin
    if (core_acknowledge_seen || core_request_seen) begin
      read_gray <= '0;
    end else if (tx_run) begin
      read_gray <= to_gray(read_pointer);
    end
  end

  always_ff @(posedge clk_tx) begin
    if (tx_rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
    end
  end

endmodule
