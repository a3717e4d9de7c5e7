// Overhead tables of the four slices, with the frame prefetch and host access on clk_core.

module frm_oh_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         prefetch,
  input  logic [7:0]   prefetch_entry,
  input  logic         aligned,
  output logic [255:0] entries,
  input  logic         host_req,
  input  logic         host_write,
  input  logic [1:0]   host_slice,
  input  logic [7:0]   host_entry,
  input  logic         host_half,
  input  logic [31:0]  host_wdata,
  input  logic [3:0]   host_wstrb,
  output logic         host_done,
  output logic [31:0]  host_rdata,
  input  logic         test_enable
);

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_CAPTURE,
    HOST_WRITE,
    HOST_DONE
  } host_state_t;

  host_state_t  host_state_q;
  logic         framer_first;
  logic         host_read_go;
  logic         host_write_go;
  logic         host_go;
  logic         prefetch_go;
  logic         prefetch_done_q;
  logic [3:0]   table_ce;
  logic [3:0]   table_we;
  logic [7:0]   table_addr;
  logic [63:0]  table_rdata [4];
  logic [63:0]  host_word;
  logic [63:0]  merge_word;
  logic [63:0]  merge_q;
  logic [31:0]  rdata_q;
  logic         entries_clk;
  logic         host_clk;
  logic         host_capture;

  // ARBITRATION
  // The framer never waits once aligned. While it hunts for alignment its reads of entry 0 are only
  // filler, so they give way to the host.
  assign framer_first  = prefetch && aligned;
  assign host_read_go  = host_state_q == HOST_IDLE && host_req && !framer_first;
  assign host_write_go = host_state_q == HOST_WRITE && !framer_first;
  assign host_go       = host_read_go || host_write_go;
  assign prefetch_go   = prefetch && !host_go;
  assign table_addr    = prefetch_go ? prefetch_entry : host_entry;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      table_ce[slice] = prefetch_go || (host_go && host_slice == 2'(slice));
      table_we[slice] = host_write_go && host_slice == 2'(slice);
    end
  end

  // TABLES
  frm_sram_256x64 u_table0 (
    .clk         (clk),
    .ce          (table_ce[0]),
    .we          (table_we[0]),
    .addr        (table_addr),
    .wdata       (merge_q),
    .rdata       (table_rdata[0]),
    .test_enable (test_enable)
  );

  frm_sram_256x64 u_table1 (
    .clk         (clk),
    .ce          (table_ce[1]),
    .we          (table_we[1]),
    .addr        (table_addr),
    .wdata       (merge_q),
    .rdata       (table_rdata[1]),
    .test_enable (test_enable)
  );

  frm_sram_256x64 u_table2 (
    .clk         (clk),
    .ce          (table_ce[2]),
    .we          (table_we[2]),
    .addr        (table_addr),
    .wdata       (merge_q),
    .rdata       (table_rdata[2]),
    .test_enable (test_enable)
  );

  frm_sram_256x64 u_table3 (
    .clk         (clk),
    .ce          (table_ce[3]),
    .we          (table_we[3]),
    .addr        (table_addr),
    .wdata       (merge_q),
    .rdata       (table_rdata[3]),
    .test_enable (test_enable)
  );

  // PREFETCH REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_done_q <= 1'b0;
    end else begin
      prefetch_done_q <= prefetch_go;
    end
  end

  frm_clock_gate u_entries_gate (
    .clk         (clk),
    .enable      (prefetch_done_q),
    .test_enable (test_enable),
    .gated_clk   (entries_clk)
  );

  always_ff @(posedge entries_clk) begin
    entries <= {table_rdata[0], table_rdata[1], table_rdata[2], table_rdata[3]};
  end

  // HOST STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      host_state_q <= HOST_IDLE;
    end else begin
      case (host_state_q)
        HOST_IDLE: begin
          if (host_read_go) begin
            host_state_q <= HOST_CAPTURE;
          end
        end
        HOST_CAPTURE: begin
          if (host_write) begin
            host_state_q <= HOST_WRITE;
          end else begin
            host_state_q <= HOST_DONE;
          end
        end
        HOST_WRITE: begin
          if (host_write_go) begin
            host_state_q <= HOST_DONE;
          end
        end
        default: begin
          host_state_q <= HOST_IDLE;
        end
      endcase
    end
  end

  assign host_done  = host_state_q == HOST_DONE;
  assign host_rdata = rdata_q;

  // HOST READ AND MERGE
  // The macro has no write mask, so a host write reads the entry first and writes the merged word back.
  assign host_word = table_rdata[host_slice];

  always_comb begin
    merge_word = host_word;
    for (int lane = 0; lane < 4; lane++) begin
      if (host_wstrb[lane]) begin
        if (host_half) begin
          merge_word[8*lane +: 8] = host_wdata[8*lane +: 8];
        end else begin
          merge_word[32 + 8*lane +: 8] = host_wdata[8*lane +: 8];
        end
      end
    end
  end

  assign host_capture = host_state_q == HOST_CAPTURE;

  frm_clock_gate u_host_gate (
    .clk         (clk),
    .enable      (host_capture),
    .test_enable (test_enable),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge host_clk) begin
    merge_q <= merge_word;
    rdata_q <= host_half ? host_word[31:0] : host_word[63:32];
  end

endmodule
