// Input registers at the mapper pins and the map_ready register.

module frm_ingress
  import frm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [WORD_BITS-1:0] map_data,
  input  logic                 map_valid,
  input  logic                 map_sof,
  input  logic                 hold,            // fill high or buffer not running, repeated
  output logic                 map_ready_q,
  output logic [WORD_BITS-1:0] word_data,
  output logic                 word_valid,
  output logic                 word_sof
);

  logic taken;
  logic boundary_bubble;

  assign taken = map_valid && map_ready_q;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    word_data <= map_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_sof   <= 1'b0;
    end else begin
      word_valid <= taken;
      word_sof   <= map_sof;
    end
  end

  // FRAME BOUNDARY BUBBLE
  // With one increment of staging per lane, the word after word 955 must
  // wait one cycle, so ingress keeps its own copy of the word position.
  if (LANE_STAGE_DEPTH == 1) begin : g_bubble
    logic       aligned;
    logic [9:0] position;
    logic       at_last_word;

    always_ff @(posedge clk) begin
      if (rst) begin
        aligned      <= 1'b0;
        position     <= '0;
        at_last_word <= 1'b0;
      end else if (taken && (aligned || map_sof)) begin
        aligned <= 1'b1;
        if (at_last_word) begin
          position     <= '0;
          at_last_word <= 1'b0;
        end else begin
          position     <= position + 10'd1;
          at_last_word <= (position == 10'(LAST_WORD - 1));
        end
      end
    end

    assign boundary_bubble = taken && at_last_word;
  end else begin : g_no_bubble
    assign boundary_bubble = 1'b0;
  end

  // READY REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      map_ready_q <= 1'b0;
    end else begin
      map_ready_q <= !hold && !boundary_bubble;
    end
  end

endmodule
