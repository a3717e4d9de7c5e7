// Section BIP-8 of each slice, held for insertion two frames later.

module frm_bip8
  import frm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [WORD_BITS-1:0]  stage1_data,
  input  logic                  stage1_valid,
  input  logic                  stage1_row_start,
  input  logic                  stage1_frame_end,
  output logic [8*SLICES-1:0]   bip                 // slice s at [31-8s -: 8]
);

  logic [8*SLICES-1:0] word_parity;
  logic [8*SLICES-1:0] running;
  logic [8*SLICES-1:0] last_frame;

  // WORD PARITY
  // Columns 1 to 14 of every row are outside the OPU area.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [7:0] parity;
      parity = '0;
      for (int n = 0; n < SLICE_BITS / 8; n++) begin
        if (!stage1_row_start || (n >= OH_COLUMNS)) begin
          parity = parity ^ stage1_data[WORD_BITS-1 - SLICE_BITS*s - 8*n -: 8];
        end
      end
      word_parity[8*SLICES-1 - 8*s -: 8] = parity;
    end
  end

  // ACCUMULATE
  always_ff @(posedge clk) begin
    if (rst) begin
      running    <= '0;
      last_frame <= '0;
      bip        <= '0;
    end else if (stage1_valid) begin
      if (stage1_frame_end) begin
        running    <= '0;
        last_frame <= running ^ word_parity;
        bip        <= last_frame;
      end else begin
        running <= running ^ word_parity;
      end
    end
  end

endmodule
