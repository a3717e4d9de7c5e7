`timescale 1ns/1ps

module garmisch_frm_xcheck_tb;

  localparam int FRAME_WORDS = 956;

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_tx   = 1'b0;
  logic         clk_pt   = 1'b0;
  logic         clk_apb  = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_tx_n   = 1'b0;
  logic         rst_apb_n  = 1'b0;

  logic [511:0] map_data  = '0;
  logic         map_valid = 1'b0;
  logic         map_sof   = 1'b0;
  wire          map_ready;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [3:0]   apb_pstrb   = '0;
  logic [2:0]   apb_pprot   = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  wire  [511:0] tx_data;
  logic [519:0] pt_in_data = '0;
  wire  [519:0] pt_out_data;

  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [7:0]   scan_in   = '0;
  wire  [7:0]   scan_out;

  garmisch_frm dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .map_data    (map_data),
    .map_valid   (map_valid),
    .map_sof     (map_sof),
    .map_ready   (map_ready),
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk_tx      (clk_tx),
    .rst_tx_n    (rst_tx_n),
    .tx_data     (tx_data),
    .clk_pt      (clk_pt),
    .pt_in_data  (pt_in_data),
    .pt_out_data (pt_out_data),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  always #0.5 clk_core = ~clk_core;
  always #0.5 clk_pt = ~clk_pt;
  always #5.0 clk_apb = ~clk_apb;

  initial begin
    #0.31;
    forever begin
      clk_tx = 1'b1;
      #0.607;
      clk_tx = 1'b0;
      #0.608;
    end
  end

  // CHECKS
  bit checking = 1'b0;
  int unknowns = 0;

  task automatic check_known(input string domain);
    if ($isunknown(map_ready)) report("map_ready", domain);
    if ($isunknown(apb_pready)) report("apb_pready", domain);
    if ($isunknown(apb_pslverr)) report("apb_pslverr", domain);
    if ($isunknown(scan_out)) report("scan_out", domain);
    if ($isunknown(tx_data)) report("tx_data", domain);
  endtask

  task automatic report(input string name, input string domain);
    unknowns++;
    if (unknowns <= 10)
      $display("%s is unknown at %0.3f ns (%s edge)", name, $realtime, domain);
  endtask

  always @(posedge clk_core) if (checking) check_known("clk_core");
  always @(posedge clk_tx)   if (checking) check_known("clk_tx");
  always @(posedge clk_apb)  if (checking) check_known("clk_apb");

  // MAPPER
  int taken = 0;

  always @(posedge clk_core) begin
    if (map_valid && map_ready)
      taken++;
    if (map_valid === 1'b1 && map_ready === 1'b1 || !map_valid) begin
      map_valid <= rst_core_n;
      map_data  <= {16{$urandom()}};
      map_sof   <= (taken % FRAME_WORDS) == 0;
    end
  end

  always @(posedge clk_pt)
    pt_in_data <= {17{$urandom()}};

  // APB
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge clk_apb);
    #1;
    apb_psel    = 1'b1;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_pstrb   = write ? 4'hF : 4'h0;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    do @(posedge clk_apb); while (apb_pready !== 1'b1 && !$isunknown(apb_pready));
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    #30.3;
    rst_apb_n = 1'b1;
    #3.1;
    rst_tx_n = 1'b1;
    #2.7;
    rst_core_n = 1'b1;
    #40;
    checking = 1'b1;

    // oh_enable stays 0, so the unwritten tables must not reach the lanes
    apb(1'b0, 12'h000, '0);
    apb(1'b1, 12'h020, 32'h0123_4567);
    apb(1'b1, 12'h024, 32'h89AB_CDEF);
    apb(1'b1, 12'h028, 32'h1);
    apb(1'b1, 12'h800, 32'h1122_3344);
    apb(1'b0, 12'h800, '0);
    apb(1'b0, 12'h008, '0);

    // +inject_x drives rst_core_n unknown for 3 ns, to show that the check fails
    if ($test$plusargs("inject_x")) begin
      rst_core_n = 1'bx;
      #3;
      rst_core_n = 1'b1;
    end

    #3000;
    $display("%0d words taken, %0d unknown control outputs seen", taken, unknowns);
    if (unknowns == 0 && taken > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
