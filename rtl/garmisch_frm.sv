// Garmisch-FRM top level, instances and wiring only.

module garmisch_frm
  import frm_pkg::*;
(
  // Mapper
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic [WORD_BITS-1:0]        map_data,
  input  logic                        map_valid,
  input  logic                        map_sof,
  output logic                        map_ready,

  // APB
  input  logic                        clk_apb,
  input  logic                        rst_apb_n,
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [11:0]                 apb_paddr,
  input  logic [31:0]                 apb_pwdata,
  input  logic [3:0]                  apb_pstrb,
  input  logic [2:0]                  apb_pprot,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr,

  // Lanes
  input  logic                        clk_tx,
  input  logic                        rst_tx_n,
  output logic [LANES*LANE_BITS-1:0]  tx_data,

  // Pass-through
  input  logic                        clk_pt,
  input  logic [519:0]                pt_in_data,
  output logic [519:0]                pt_out_data,

  // Test
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [7:0]                  scan_in,
  output logic [7:0]                  scan_out
);

  // ===================================================================
  // RESETS
  // ===================================================================

  logic core_rst;
  logic tx_rst;
  logic apb_rst;

  frm_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  frm_reset_sync u_tx_reset (
    .clk       (clk_tx),
    .rst_n     (rst_tx_n),
    .test_mode (test_mode),
    .rst       (tx_rst)
  );

  frm_reset_sync u_apb_reset (
    .clk       (clk_apb),
    .rst_n     (rst_apb_n),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  // ===================================================================
  // REGISTERS AND OVERHEAD TABLES
  // ===================================================================

  logic         core_oh_enable;
  logic         core_host_req;
  logic         core_host_write;
  logic [1:0]   core_host_slice;
  logic [7:0]   core_host_entry;
  logic         core_host_half;
  logic [31:0]  core_host_wdata;
  logic [3:0]   core_host_wstrb;
  logic         core_host_done;
  logic [31:0]  core_host_rdata;
  logic         core_aligned;
  logic [31:0]  core_frame_count;
  logic [15:0]  core_sof_error_count;
  logic [63:0]  tx_lane_map;
  logic [15:0]  tx_underflow_count;

  frm_apb_regs u_apb_regs (
    .clk_apb              (clk_apb),
    .apb_rst              (apb_rst),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_pstrb            (apb_pstrb),
    .apb_pprot            (apb_pprot),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .clk_core             (clk_core),
    .core_rst             (core_rst),
    .core_oh_enable       (core_oh_enable),
    .core_host_req        (core_host_req),
    .core_host_write      (core_host_write),
    .core_host_slice      (core_host_slice),
    .core_host_entry      (core_host_entry),
    .core_host_half       (core_host_half),
    .core_host_wdata      (core_host_wdata),
    .core_host_wstrb      (core_host_wstrb),
    .core_host_done       (core_host_done),
    .core_host_rdata      (core_host_rdata),
    .core_aligned         (core_aligned),
    .core_frame_count     (core_frame_count),
    .core_sof_error_count (core_sof_error_count),
    .clk_tx               (clk_tx),
    .tx_rst               (tx_rst),
    .tx_lane_map          (tx_lane_map),
    .tx_underflow_count   (tx_underflow_count),
    .test_enable          (scan_en)
  );

  logic         prefetch;
  logic [7:0]   prefetch_entry;
  logic [255:0] oh_entries;

  frm_oh_table u_oh_table (
    .clk            (clk_core),
    .rst            (core_rst),
    .prefetch       (prefetch),
    .prefetch_entry (prefetch_entry),
    .aligned        (core_aligned),
    .entries        (oh_entries),
    .host_req       (core_host_req),
    .host_write     (core_host_write),
    .host_slice     (core_host_slice),
    .host_entry     (core_host_entry),
    .host_half      (core_host_half),
    .host_wdata     (core_host_wdata),
    .host_wstrb     (core_host_wstrb),
    .host_done      (core_host_done),
    .host_rdata     (core_host_rdata),
    .test_enable    (scan_en)
  );

  // ===================================================================
  // FRAMER PIPELINE
  // ===================================================================

  logic                 map_ready_q;
  logic                 ready_hold;
  logic [WORD_BITS-1:0] word_data;
  logic                 word_valid;
  logic                 word_sof;

  // map_ready closes on the edge at which the logic enters reset.
  assign map_ready = map_ready_q && !core_rst;

  frm_ingress u_ingress (
    .clk         (clk_core),
    .rst         (core_rst),
    .map_data    (map_data),
    .map_valid   (map_valid),
    .map_sof     (map_sof),
    .hold        (ready_hold),
    .map_ready_q (map_ready_q),
    .word_data   (word_data),
    .word_valid  (word_valid),
    .word_sof    (word_sof)
  );

  logic [WORD_BITS-1:0] stage1_data;
  logic                 stage1_valid;
  logic                 stage1_frame_start;
  logic                 stage1_row_start;
  logic                 stage1_frame_end;
  logic [1:0]           stage1_lane_phase;
  logic                 stage1_lane_start;
  logic [7:0]           stage1_mfas;

  frm_frame_counter u_frame_counter (
    .clk                (clk_core),
    .rst                (core_rst),
    .word_data          (word_data),
    .word_valid         (word_valid),
    .word_sof           (word_sof),
    .stage1_data        (stage1_data),
    .stage1_valid       (stage1_valid),
    .stage1_frame_start (stage1_frame_start),
    .stage1_row_start   (stage1_row_start),
    .stage1_frame_end   (stage1_frame_end),
    .stage1_lane_phase  (stage1_lane_phase),
    .stage1_lane_start  (stage1_lane_start),
    .stage1_mfas        (stage1_mfas),
    .prefetch           (prefetch),
    .prefetch_entry     (prefetch_entry),
    .aligned            (core_aligned),
    .frame_count        (core_frame_count),
    .sof_error_count    (core_sof_error_count)
  );

  logic [8*SLICES-1:0] bip;

  frm_bip8 u_bip8 (
    .clk              (clk_core),
    .rst              (core_rst),
    .stage1_data      (stage1_data),
    .stage1_valid     (stage1_valid),
    .stage1_row_start (stage1_row_start),
    .stage1_frame_end (stage1_frame_end),
    .bip              (bip)
  );

  logic [WORD_BITS-1:0] stage2_data;
  logic                 stage2_valid;
  logic [1:0]           stage2_lane_phase;
  logic                 stage2_lane_start;

  frm_oh_insert u_oh_insert (
    .clk                (clk_core),
    .rst                (core_rst),
    .stage1_data        (stage1_data),
    .stage1_valid       (stage1_valid),
    .stage1_frame_start (stage1_frame_start),
    .stage1_lane_phase  (stage1_lane_phase),
    .stage1_lane_start  (stage1_lane_start),
    .stage1_mfas        (stage1_mfas),
    .entries            (oh_entries),
    .oh_enable          (core_oh_enable),
    .bip                (bip),
    .stage2_data        (stage2_data),
    .stage2_valid       (stage2_valid),
    .stage2_lane_phase  (stage2_lane_phase),
    .stage2_lane_start  (stage2_lane_start)
  );

  logic [WORD_BITS-1:0] stage3_data;

  frm_scrambler u_scrambler (
    .clk                (clk_core),
    .rst                (core_rst),
    .stage1_valid       (stage1_valid),
    .stage1_frame_start (stage1_frame_start),
    .stage2_data        (stage2_data),
    .stage3_data        (stage3_data)
  );

  // ===================================================================
  // LANES
  // ===================================================================

  logic                                                   buffer_run;
  logic [GROUPS-1:0][LANE_STAGE_DEPTH-1:0][WORD_BITS-1:0] staging;
  logic [GROUPS-1:0]                                      drain_valid;
  logic [GROUPS-1:0]                                      drain_slot;
  logic [GROUPS-1:0][1:0]                                 drain_chunk;

  frm_lane_dist u_lane_dist (
    .clk               (clk_core),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .run               (buffer_run),
    .stage2_valid      (stage2_valid),
    .stage2_lane_phase (stage2_lane_phase),
    .stage2_lane_start (stage2_lane_start),
    .stage3_data       (stage3_data),
    .staging           (staging),
    .drain_valid       (drain_valid),
    .drain_slot        (drain_slot),
    .drain_chunk       (drain_chunk)
  );

  logic [RAM_COUNT-1:0][63:0] read_data;
  logic                       read_valid;

  frm_lane_buffer u_lane_buffer (
    .clk_core        (clk_core),
    .core_rst        (core_rst),
    .staging         (staging),
    .drain_valid     (drain_valid),
    .drain_slot      (drain_slot),
    .drain_chunk     (drain_chunk),
    .run             (buffer_run),
    .ready_hold      (ready_hold),
    .clk_tx          (clk_tx),
    .tx_rst          (tx_rst),
    .read_data       (read_data),
    .read_valid      (read_valid),
    .underflow_count (tx_underflow_count),
    .test_enable     (scan_en)
  );

  frm_lane_map u_lane_map (
    .clk        (clk_tx),
    .rst        (tx_rst),
    .read_data  (read_data),
    .read_valid (read_valid),
    .lane_map   (tx_lane_map),
    .tx_data    (tx_data)
  );

  // ===================================================================
  // PASS-THROUGH AND TEST
  // ===================================================================

  frm_pass_through u_pass_through (
    .clk_pt      (clk_pt),
    .pt_in_data  (pt_in_data),
    .pt_out_data (pt_out_data)
  );

  // Chains are stitched by the physical flow.
  assign scan_out = 8'd0;

endmodule
