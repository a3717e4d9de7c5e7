// APB4 register file on clk_apb with its crossings to clk_core and clk_tx.

module frm_apb_regs
  import frm_pkg::*;
(
  input  logic        clk_apb,
  input  logic        apb_rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk_core,
  input  logic        core_rst,
  output logic        core_oh_enable,
  output logic        core_host_req,
  output logic        core_host_write,
  output logic [1:0]  core_host_slice,
  output logic [7:0]  core_host_entry,
  output logic        core_host_half,
  output logic [31:0] core_host_wdata,
  output logic [3:0]  core_host_wstrb,
  input  logic        core_host_done,
  input  logic [31:0] core_host_rdata,
  input  logic        core_aligned,
  input  logic [31:0] core_frame_count,
  input  logic [15:0] core_sof_error_count,
  input  logic        clk_tx,
  input  logic        tx_rst,
  output logic [63:0] tx_lane_map,
  input  logic [15:0] tx_underflow_count,
  input  logic        test_enable
);

  localparam int CORE_STATUS_BITS = 49;    // aligned, frame count, sof error count
  localparam int TABLE_REQ_BITS   = 48;    // write, slice, entry, half, data, strobes

  // DECODE
  logic        access;
  logic        write_access;
  logic        table_hit;
  logic        table_access;
  logic        apply_hit;
  logic [31:0] byte_mask;

  assign access       = apb_psel && apb_penable;
  assign write_access = access && apb_pwrite && apb_pready;
  assign table_hit    = apb_paddr[11] && apb_paddr[1:0] == 2'b00;
  assign table_access = access && table_hit;
  assign apply_hit    = access && apb_pwrite && apb_paddr == ADDR_LANE_MAP_APPLY && apb_pstrb[0] && apb_pwdata[0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      byte_mask[8*lane +: 8] = {8{apb_pstrb[lane]}};
    end
  end

  // RESET STATES OF THE FAR DOMAINS
  logic core_in_reset;
  logic tx_in_reset;

  frm_sync #(.WIDTH(2)) u_far_reset_sync (
    .clk (clk_apb),
    .d   ({core_rst, tx_rst}),
    .q   ({core_in_reset, tx_in_reset})
  );

  // CONTROL AND TABLE_SLICE
  logic       oh_enable_q;
  logic [1:0] table_slice_q;

  always_ff @(posedge clk_apb) begin
    if (apb_rst) begin
      oh_enable_q   <= 1'b0;
      table_slice_q <= 2'd0;
    end else begin
      if (write_access && apb_paddr == ADDR_CONTROL && apb_pstrb[0]) begin
        oh_enable_q <= apb_pwdata[0];
      end
      if (write_access && apb_paddr == ADDR_TABLE_SLICE && apb_pstrb[0]) begin
        table_slice_q <= apb_pwdata[1:0];
      end
    end
  end

  // LANE MAP REGISTERS
  logic [31:0] lane_map_lo_q;
  logic [31:0] lane_map_hi_q;
  logic [63:0] active_map_q;
  logic        lane_map_lo_write;
  logic        lane_map_hi_write;
  logic        active_map_clk;
  logic        apply_busy;
  logic        apply_now;

  assign lane_map_lo_write = write_access && apb_paddr == ADDR_LANE_MAP_LO;
  assign lane_map_hi_write = write_access && apb_paddr == ADDR_LANE_MAP_HI;

  // The bus registers are clocked ungated. Behind a clock gate, a zero-delay
  // simulation can take the next transfer's apb_pwdata at the completing edge.
  always_ff @(posedge clk_apb) begin
    if (apb_rst) begin
      lane_map_lo_q <= LANE_MAP_DEFAULT[31:0];
    end else if (lane_map_lo_write) begin
      lane_map_lo_q <= (apb_pwdata & byte_mask) | (lane_map_lo_q & ~byte_mask);
    end
  end

  always_ff @(posedge clk_apb) begin
    if (apb_rst) begin
      lane_map_hi_q <= LANE_MAP_DEFAULT[63:32];
    end else if (lane_map_hi_write) begin
      lane_map_hi_q <= (apb_pwdata & byte_mask) | (lane_map_hi_q & ~byte_mask);
    end
  end

  // An apply waits while the previous map is still crossing, and fails at once while tx is in reset.
  assign apply_now = apply_hit && !tx_in_reset && !apply_busy;

  frm_clock_gate u_active_map_gate (
    .clk         (clk_apb),
    .enable      (apply_now || apb_rst),
    .test_enable (test_enable),
    .gated_clk   (active_map_clk)
  );

  always_ff @(posedge active_map_clk) begin
    if (apb_rst) begin
      active_map_q <= LANE_MAP_DEFAULT;
    end else begin
      active_map_q <= {lane_map_hi_q, lane_map_lo_q};
    end
  end

  // TX LINK
  // The link runs continually and carries the active map on every transfer, so the tx copy is restored
  // within one transfer after a reset of either side.
  logic        tx_link_idle;
  logic        tx_link_done;
  logic [15:0] tx_link_status;
  logic        tx_link_valid;
  logic        map_pending_q;
  logic        map_carrying_q;

  frm_cdc_handshake #(
    .REQ_WIDTH (64),
    .RSP_WIDTH (16),
    .REQ_RESET (LANE_MAP_DEFAULT),
    .COPY      (1'b1)
  ) u_tx_link (
    .src_clk      (clk_apb),
    .src_rst      (apb_rst),
    .src_start    (1'b1),
    .src_req_data (active_map_q),
    .src_idle     (tx_link_idle),
    .src_done     (tx_link_done),
    .src_rsp_data (tx_link_status),
    .dst_clk      (clk_tx),
    .dst_rst      (tx_rst),
    .dst_valid    (tx_link_valid),
    .dst_req_data (tx_lane_map),
    .dst_ack      (tx_link_valid),
    .dst_rsp_data (tx_underflow_count),
    .test_enable  (test_enable)
  );

  // Pending marks an applied map that no transfer has taken yet, carrying the transfer that holds it.
  always_ff @(posedge clk_apb) begin
    if (apb_rst) begin
      map_pending_q  <= 1'b0;
      map_carrying_q <= 1'b0;
    end else begin
      if (apply_now) begin
        map_pending_q <= 1'b1;
      end else if (tx_link_idle) begin
        map_pending_q <= 1'b0;
      end

      if (tx_link_idle) begin
        map_carrying_q <= map_pending_q;
      end else if (tx_link_done) begin
        map_carrying_q <= 1'b0;
      end
    end
  end

  assign apply_busy = map_pending_q || map_carrying_q;

  // CORE LINK
  // This link also runs continually. It carries CONTROL out and brings a status snapshot back.
  logic                        core_link_done;
  logic [CORE_STATUS_BITS-1:0] core_link_status;
  logic                        core_link_valid;
  logic [0:0]                  core_control;

  frm_cdc_handshake #(
    .REQ_WIDTH (1),
    .RSP_WIDTH (CORE_STATUS_BITS),
    .COPY      (1'b1)
  ) u_core_link (
    .src_clk      (clk_apb),
    .src_rst      (apb_rst),
    .src_start    (1'b1),
    .src_req_data (oh_enable_q),
    .src_idle     (),
    .src_done     (core_link_done),
    .src_rsp_data (core_link_status),
    .dst_clk      (clk_core),
    .dst_rst      (core_rst),
    .dst_valid    (core_link_valid),
    .dst_req_data (core_control),
    .dst_ack      (core_link_valid),
    .dst_rsp_data ({core_aligned, core_frame_count, core_sof_error_count}),
    .test_enable  (test_enable)
  );

  assign core_oh_enable = core_control[0];

  // STATUS COPIES
  // A snapshot whose transfer overlapped a far reset may predate it, so it is dropped, and the copies read
  // zero while the far side is in reset. The first snapshot after rst_apb_n sets no sticky bit.
  logic        core_stale_q;
  logic        core_primed_q;
  logic        core_accept;
  logic        core_copy_clk;
  logic        aligned_q;
  logic [31:0] frame_count_q;
  logic [15:0] sof_error_count_q;
  logic        sof_error_q;
  logic        tx_stale_q;
  logic        tx_primed_q;
  logic        tx_accept;
  logic        tx_copy_clk;
  logic [15:0] underflow_count_q;
  logic        underflow_q;
  logic        status_clear;

  assign core_accept  = core_link_done && !core_stale_q && !core_in_reset;
  assign tx_accept    = tx_link_done && !tx_stale_q && !tx_in_reset;
  assign status_clear = write_access && apb_paddr == ADDR_STATUS && apb_pstrb[0];

  always_ff @(posedge clk_apb) begin
    if (apb_rst) begin
      core_stale_q  <= 1'b0;
      core_primed_q <= 1'b0;
      tx_stale_q    <= 1'b0;
      tx_primed_q   <= 1'b0;
    end else begin
      if (core_in_reset) begin
        core_stale_q  <= 1'b1;
        core_primed_q <= 1'b1;
      end else if (core_link_done) begin
        core_stale_q  <= 1'b0;
        core_primed_q <= 1'b1;
      end

      if (tx_in_reset) begin
        tx_stale_q  <= 1'b1;
        tx_primed_q <= 1'b1;
      end else if (tx_link_done) begin
        tx_stale_q  <= 1'b0;
        tx_primed_q <= 1'b1;
      end
    end
  end

  frm_clock_gate u_core_copy_gate (
    .clk         (clk_apb),
    .enable      (core_accept || core_in_reset || apb_rst),
    .test_enable (test_enable),
    .gated_clk   (core_copy_clk)
  );

  always_ff @(posedge core_copy_clk) begin
    if (apb_rst || core_in_reset) begin
      aligned_q         <= 1'b0;
      frame_count_q     <= 32'd0;
      sof_error_count_q <= 16'd0;
    end else begin
      {aligned_q, frame_count_q, sof_error_count_q} <= core_link_status;
    end
  end

  frm_clock_gate u_tx_copy_gate (
    .clk         (clk_apb),
    .enable      (tx_accept || tx_in_reset || apb_rst),
    .test_enable (test_enable),
    .gated_clk   (tx_copy_clk)
  );

  always_ff @(posedge tx_copy_clk) begin
    if (apb_rst || tx_in_reset) begin
      underflow_count_q <= 16'd0;
    end else begin
      underflow_count_q <= tx_link_status;
    end
  end

  // A new event wins over a clear in the same cycle.
  always_ff @(posedge clk_apb) begin
    if (apb_rst) begin
      sof_error_q <= 1'b0;
      underflow_q <= 1'b0;
    end else begin
      if (core_accept && core_primed_q && core_link_status[15:0] > sof_error_count_q) begin
        sof_error_q <= 1'b1;
      end else if (status_clear && apb_pwdata[STATUS_SOF_ERROR]) begin
        sof_error_q <= 1'b0;
      end

      if (tx_accept && tx_primed_q && tx_link_status > underflow_count_q) begin
        underflow_q <= 1'b1;
      end else if (status_clear && apb_pwdata[STATUS_UNDERFLOW]) begin
        underflow_q <= 1'b0;
      end
    end
  end

  // TABLE LINK
  logic                      table_idle;
  logic                      table_start;
  logic                      table_done;
  logic [31:0]               table_response;
  logic                      table_wait_q;
  logic                      table_end_q;
  logic [31:0]               table_rdata_q;
  logic                      table_rdata_clk;
  logic [TABLE_REQ_BITS-1:0] table_request;
  logic [TABLE_REQ_BITS-1:0] core_request;

  // An orphan left by a core reset must finish before the next request can start.
  assign table_start   = table_access && !table_wait_q && !table_end_q && !core_in_reset && table_idle;
  assign table_request = {apb_pwrite, table_slice_q, apb_paddr[10:3], apb_paddr[2], apb_pwdata, apb_pstrb};

  // The request word is taken straight from the bus, so it stays ungated.
  frm_cdc_handshake #(
    .REQ_WIDTH (TABLE_REQ_BITS),
    .RSP_WIDTH (32),
    .GATE_MIN  (TABLE_REQ_BITS + 1)
  ) u_table_link (
    .src_clk      (clk_apb),
    .src_rst      (apb_rst),
    .src_start    (table_start),
    .src_req_data (table_request),
    .src_idle     (table_idle),
    .src_done     (table_done),
    .src_rsp_data (table_response),
    .dst_clk      (clk_core),
    .dst_rst      (core_rst),
    .dst_valid    (core_host_req),
    .dst_req_data (core_request),
    .dst_ack      (core_host_done),
    .dst_rsp_data (core_host_rdata),
    .test_enable  (test_enable)
  );

  assign {core_host_write, core_host_slice, core_host_entry, core_host_half, core_host_wdata, core_host_wstrb} = core_request;

  // A core reset ends the waiting transfer with an error. The request may still be carried out later.
  always_ff @(posedge clk_apb) begin
    if (apb_rst) begin
      table_wait_q <= 1'b0;
      table_end_q  <= 1'b0;
    end else begin
      if (table_start) begin
        table_wait_q <= 1'b1;
      end else if (table_done || core_in_reset) begin
        table_wait_q <= 1'b0;
      end

      if (table_done && table_wait_q) begin
        table_end_q <= 1'b1;
      end else if (access && apb_pready) begin
        table_end_q <= 1'b0;
      end
    end
  end

  frm_clock_gate u_table_rdata_gate (
    .clk         (clk_apb),
    .enable      (table_done && table_wait_q),
    .test_enable (test_enable),
    .gated_clk   (table_rdata_clk)
  );

  always_ff @(posedge table_rdata_clk) begin
    table_rdata_q <= table_response;
  end

  // READY AND ERROR
  // apb_pready closes on the edge at which the register file enters reset.
  logic table_error;
  logic apply_error;

  assign table_error = table_access && core_in_reset && !table_end_q;
  assign apply_error = apply_hit && tx_in_reset;
  assign apb_pready  = !apb_rst
                       && !(table_access && !table_end_q && !core_in_reset)
                       && !(apply_hit && !tx_in_reset && apply_busy);
  assign apb_pslverr = table_error || apply_error;

  // READ DATA
  logic [31:0] status_word;

  always_comb begin
    status_word                       = 32'd0;
    status_word[STATUS_SOF_ERROR]     = sof_error_q;
    status_word[STATUS_UNDERFLOW]     = underflow_q;
    status_word[STATUS_ALIGNED]       = aligned_q;
    status_word[STATUS_CORE_IN_RESET] = core_in_reset;
    status_word[STATUS_TX_IN_RESET]   = tx_in_reset;
    status_word[STATUS_APPLY_BUSY]    = apply_busy;
  end

  always_comb begin
    apb_prdata = 32'd0;
    if (table_hit) begin
      apb_prdata = table_end_q ? table_rdata_q : 32'd0;
    end else begin
      case (apb_paddr)
        ADDR_ID:              apb_prdata = ID_VALUE;
        ADDR_CONTROL:         apb_prdata = {31'd0, oh_enable_q};
        ADDR_STATUS:          apb_prdata = status_word;
        ADDR_FRAME_COUNT:     apb_prdata = frame_count_q;
        ADDR_SOF_ERROR_COUNT: apb_prdata = {16'd0, sof_error_count_q};
        ADDR_UNDERFLOW_COUNT: apb_prdata = {16'd0, underflow_count_q};
        ADDR_LANE_MAP_LO:     apb_prdata = lane_map_lo_q;
        ADDR_LANE_MAP_HI:     apb_prdata = lane_map_hi_q;
        ADDR_LANE_MAP_APPLY:  apb_prdata = {31'd0, apply_busy};
        ADDR_ACTIVE_MAP_LO:   apb_prdata = active_map_q[31:0];
        ADDR_ACTIVE_MAP_HI:   apb_prdata = active_map_q[63:32];
        ADDR_TABLE_SLICE:     apb_prdata = {30'd0, table_slice_q};
        default:              apb_prdata = 32'd0;
      endcase
    end
  end

endmodule
