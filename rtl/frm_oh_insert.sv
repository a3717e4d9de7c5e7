// Frame alignment and OTU overhead of row 1 for each slice.

module frm_oh_insert
  import frm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [WORD_BITS-1:0]  stage1_data,
  input  logic                  stage1_valid,
  input  logic                  stage1_frame_start,
  input  logic [1:0]            stage1_lane_phase,
  input  logic                  stage1_lane_start,
  input  logic [7:0]            stage1_mfas,
  input  logic [255:0]          entries,            // slice s at [255-64s -: 64]
  input  logic                  oh_enable,
  input  logic [8*SLICES-1:0]   bip,
  output logic [WORD_BITS-1:0]  stage2_data,
  output logic                  stage2_valid,
  output logic [1:0]            stage2_lane_phase,
  output logic                  stage2_lane_start
);

  logic [WORD_BITS-1:0] inserted;

  // OVERHEAD BYTES
  always_comb begin
    inserted = stage1_data;
    for (int s = 0; s < SLICES; s++) begin
      logic [63:0]  table_bytes;
      logic [111:0] overhead;
      table_bytes = oh_enable ? entries[255 - 64*s -: 64] : 64'd0;
      overhead = {FAS_F6, FAS_F6, FAS_F6, FAS_28, FAS_28,
                  6'(s), stage1_mfas[1:0],                         // logical lane marker
                  stage1_mfas ^ table_bytes[63:56],
                  table_bytes[55:48],
                  bip[8*SLICES-1 - 8*s -: 8] ^ table_bytes[47:40],
                  table_bytes[39:0]};
      if (stage1_frame_start) begin
        inserted[WORD_BITS-1 - SLICE_BITS*s -: 8*OH_COLUMNS] = overhead;
      end
    end
  end

  // STAGE 2 REGISTERS
  always_ff @(posedge clk) begin
    stage2_data <= inserted;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid      <= 1'b0;
      stage2_lane_phase <= '0;
      stage2_lane_start <= 1'b0;
    end else begin
      stage2_valid      <= stage1_valid;
      stage2_lane_phase <= stage1_lane_phase;
      stage2_lane_start <= stage1_lane_start;
    end
  end

endmodule
