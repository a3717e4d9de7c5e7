// Sizes, thresholds and the register map of Garmisch-FRM.

`ifndef FRM_LANE_STAGE_DEPTH
`define FRM_LANE_STAGE_DEPTH 2
`endif

package frm_pkg;

  // FRAME
  localparam int SLICES       = 4;
  localparam int LANES        = 16;
  localparam int GROUPS       = 4;
  localparam int WORD_BITS    = 512;
  localparam int SLICE_BITS   = 128;
  localparam int LANE_BITS    = 32;
  localparam int ROW_WORDS    = 239;
  localparam int ROWS         = 4;
  localparam int FRAME_WORDS  = ROW_WORDS * ROWS;
  localparam int PREFETCH_WORD = 3 * ROW_WORDS;   // word 0 of row 4
  localparam int LAST_WORD    = FRAME_WORDS - 1;
  localparam int OH_COLUMNS   = 14;                 // rewritten in row 1
  localparam int FAS_COLUMNS  = 6;                  // left unscrambled in row 1

  // LANE STAGING AND BUFFER
  localparam int LANE_STAGE_DEPTH = `FRM_LANE_STAGE_DEPTH;   // increments of 128 bits per lane, 1 or 2
  localparam int BUFFER_DEPTH     = 128;                     // lane words per lane
  localparam int POINTER_BITS     = 8;                       // one wrap bit above the address
  localparam int HIGH_WATER_MARK  = 96;
  localparam int START_THRESHOLD  = 32;
  localparam int RAM_COUNT        = 8;
  localparam int CHUNKS           = SLICE_BITS / LANE_BITS;  // lane words per increment
  localparam int READY_REPEATERS  = 2;                       // hold registers between the fill compare and ingress

  // OVERHEAD
  localparam logic [7:0] FAS_F6 = 8'hF6;
  localparam logic [7:0] FAS_28 = 8'h28;
  localparam logic [15:0] SCRAMBLER_SEED = 16'hFFFF;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CONTROL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS          = 12'h008;
  localparam logic [11:0] ADDR_FRAME_COUNT     = 12'h00C;
  localparam logic [11:0] ADDR_SOF_ERROR_COUNT = 12'h010;
  localparam logic [11:0] ADDR_UNDERFLOW_COUNT = 12'h014;
  localparam logic [11:0] ADDR_LANE_MAP_LO     = 12'h020;
  localparam logic [11:0] ADDR_LANE_MAP_HI     = 12'h024;
  localparam logic [11:0] ADDR_LANE_MAP_APPLY  = 12'h028;
  localparam logic [11:0] ADDR_ACTIVE_MAP_LO   = 12'h030;
  localparam logic [11:0] ADDR_ACTIVE_MAP_HI   = 12'h034;
  localparam logic [11:0] ADDR_TABLE_SLICE     = 12'h040;
  localparam logic [11:0] ADDR_TABLE_BASE      = 12'h800;

  localparam logic [31:0] ID_VALUE             = 32'h4746_524D;
  localparam logic [63:0] LANE_MAP_DEFAULT     = 64'hFEDC_BA98_7654_3210;

  // STATUS BITS
  localparam int STATUS_SOF_ERROR     = 0;
  localparam int STATUS_UNDERFLOW     = 1;
  localparam int STATUS_ALIGNED       = 2;
  localparam int STATUS_CORE_IN_RESET = 3;
  localparam int STATUS_TX_IN_RESET   = 4;
  localparam int STATUS_APPLY_BUSY    = 5;

endpackage
