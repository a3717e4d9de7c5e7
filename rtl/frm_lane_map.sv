// Selection of a logical lane for every physical lane, and the lane outputs.

module frm_lane_map
  import frm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [RAM_COUNT-1:0][63:0]  read_data,
  input  logic                        read_valid,
  input  logic [4*LANES-1:0]          lane_map,       // physical lane p takes [4p+3:4p]
  output logic [LANES*LANE_BITS-1:0]  tx_data
);

  // Macro 2j holds lanes j and 4+j, macro 2j+1 holds lanes 8+j and 12+j.
  logic [LANE_BITS-1:0]            logical [LANES];
  logic [LANES-1:0][LANE_BITS-1:0] selected;

  // LOGICAL LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_logical
    localparam int RAM = 2 * (lane % GROUPS) + lane / 8;

    if ((lane / 4) % 2 == 0) begin : g_upper
      assign logical[lane] = read_data[RAM][63:32];
    end else begin : g_lower
      assign logical[lane] = read_data[RAM][31:0];
    end
  end

  // SELECTION
  // The lane reset clears the selection too. In test mode a reset can cover a single edge, and
  // the word read before it would otherwise reach tx_data at the next edge.
  for (genvar p = 0; p < LANES; p++) begin : g_physical
    always_ff @(posedge clk) begin
      selected[p] <= (read_valid && !rst) ? logical[lane_map[4*p +: 4]] : '0;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_data <= '0;
    end else begin
      tx_data <= selected;
    end
  end

endmodule
