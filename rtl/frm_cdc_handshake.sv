// Four-phase request and acknowledge crossing with a held request word and a held response word.

module frm_cdc_handshake #(
  parameter int                   REQ_WIDTH = 1,
  parameter int                   RSP_WIDTH = 1,
  parameter logic [REQ_WIDTH-1:0] REQ_RESET = '0,
  parameter int                   GATE_MIN  = 8,     // words of this width or more are clock gated
  parameter bit                   COPY      = 1'b0   // the word is a copy of a register, not a command
) (
  // SOURCE SIDE
  input  logic                 src_clk,
  input  logic                 src_rst,
  input  logic                 src_start,           // taken in a cycle with src_idle
  input  logic [REQ_WIDTH-1:0] src_req_data,
  output logic                 src_idle,
  output logic                 src_done,            // one cycle, src_rsp_data valid
  output logic [RSP_WIDTH-1:0] src_rsp_data,

  // DESTINATION SIDE
  input  logic                 dst_clk,
  input  logic                 dst_rst,
  output logic                 dst_valid,           // held until dst_ack
  output logic [REQ_WIDTH-1:0] dst_req_data,
  input  logic                 dst_ack,
  input  logic [RSP_WIDTH-1:0] dst_rsp_data,

  input  logic                 test_enable
);

  logic                 req_q;
  logic [REQ_WIDTH-1:0] req_data_q;
  logic                 ack_sync;
  logic                 src_take;
  logic                 dst_load;
  logic                 req_sync;
  logic                 pending_q;
  logic                 abandoned_q;
  logic                 ack_q;
  logic                 stale_q;
  logic                 stale;
  logic                 skip;
  logic [REQ_WIDTH-1:0] dst_req_q;
  logic [RSP_WIDTH-1:0] rsp_q;
  logic                 finish;
  logic                 answer;

  // SOURCE
  // A source reset drops the request for two source cycles, and the destination must see that gap before a
  // new request rises. The source clock must therefore be at least four times slower than the destination
  // clock, as clk_apb is against clk_core and clk_tx.
  assign src_idle = !req_q && !ack_sync;
  assign src_take = src_start && src_idle;
  assign src_done = req_q && ack_sync;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      req_q <= 1'b0;
    end else if (src_take) begin
      req_q <= 1'b1;
    end else if (src_done) begin
      req_q <= 1'b0;
    end
  end

  // The response register loads only as the acknowledge rises, so it is stable whenever ack_sync is high.
  assign src_rsp_data = rsp_q;

  // DESTINATION
  frm_sync #(.WIDTH(1)) u_req_sync (
    .clk (dst_clk),
    .d   (req_q),
    .q   (req_sync)
  );

  frm_sync #(.WIDTH(1)) u_ack_sync (
    .clk (src_clk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  // A command whose request was up across a destination reset is loaded and carried out again, so its work
  // must be idempotent. A copy taken before that reset may predate a register write made during it, so it is
  // acknowledged unloaded and the next transfer carries the register as it is then.
  assign stale        = COPY && (stale_q || dst_rst);
  assign skip         = req_sync && stale && !ack_q;
  assign dst_load     = req_sync && !pending_q && !ack_q && !stale;
  assign dst_valid    = pending_q;
  assign dst_req_data = dst_req_q;
  assign finish       = pending_q && dst_ack;
  assign answer       = finish && req_sync && !abandoned_q;

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      pending_q   <= 1'b0;
      abandoned_q <= 1'b0;
    end else begin
      if (dst_load) begin
        pending_q <= 1'b1;
      end else if (finish) begin
        pending_q <= 1'b0;
      end

      // A request dropped by a source reset is finished here but never acknowledged.
      if (dst_load || finish) begin
        abandoned_q <= 1'b0;
      end else if (pending_q && !req_sync) begin
        abandoned_q <= 1'b1;
      end
    end
  end

  // stale_q marks a request seen during a destination reset. Like ack_q it needs no reset, because it
  // clears whenever the request is low.
  always_ff @(posedge dst_clk) begin
    if (!req_sync) begin
      stale_q <= 1'b0;
    end else if (dst_rst) begin
      stale_q <= 1'b1;
    end
  end

  // ack_q has no reset on purpose. It falls only after the request has fallen, even through a destination
  // reset, so the source never sees one request acknowledged twice. A power-up value clears while the
  // source is still in reset.
  always_ff @(posedge dst_clk) begin
    if (!req_sync) begin
      ack_q <= 1'b0;
    end else if (answer || skip) begin
      ack_q <= 1'b1;
    end
  end

  // REQUEST WORDS
  generate
    if (REQ_WIDTH >= GATE_MIN) begin : g_req_gated
      logic src_data_clk;
      logic dst_data_clk;

      frm_clock_gate u_src_gate (
        .clk         (src_clk),
        .enable      (src_take),
        .test_enable (test_enable),
        .gated_clk   (src_data_clk)
      );

      frm_clock_gate u_dst_gate (
        .clk         (dst_clk),
        .enable      (dst_load || dst_rst),
        .test_enable (test_enable),
        .gated_clk   (dst_data_clk)
      );

      always_ff @(posedge src_data_clk) begin
        req_data_q <= src_req_data;
      end

      always_ff @(posedge dst_data_clk) begin
        if (dst_rst) begin
          dst_req_q <= REQ_RESET;
        end else begin
          dst_req_q <= req_data_q;
        end
      end
    end else begin : g_req_plain
      always_ff @(posedge src_clk) begin
        if (src_take) begin
          req_data_q <= src_req_data;
        end
      end

      always_ff @(posedge dst_clk) begin
        if (dst_rst) begin
          dst_req_q <= REQ_RESET;
        end else if (dst_load) begin
          dst_req_q <= req_data_q;
        end
      end
    end
  endgenerate

  // RESPONSE WORD
  generate
    if (RSP_WIDTH >= GATE_MIN) begin : g_rsp_gated
      logic rsp_clk;

      frm_clock_gate u_rsp_gate (
        .clk         (dst_clk),
        .enable      (answer),
        .test_enable (test_enable),
        .gated_clk   (rsp_clk)
      );

      always_ff @(posedge rsp_clk) begin
        rsp_q <= dst_rsp_data;
      end
    end else begin : g_rsp_plain
      always_ff @(posedge dst_clk) begin
        if (answer) begin
          rsp_q <= dst_rsp_data;
        end
      end
    end
  endgenerate

endmodule
