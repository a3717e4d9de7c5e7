`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 16;
  localparam int SEGMENTS = 5;

  // DUT
  logic        clock = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         map_ready;
  wire  [519:0] pt_out_data;
  wire  [511:0] tx_data;

  // In shift every clock runs the same 10 ns waveform from its own pin.
  garmisch_frm dut (
    .clk_core    (clock),
    .clk_tx      (clock),
    .clk_pt      (clock),
    .clk_apb     (clock),
    .rst_core_n  (1'b1),
    .rst_tx_n    (1'b1),
    .rst_apb_n   (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .map_data    ('0),
    .map_valid   (1'b0),
    .map_sof     (1'b0),
    .map_ready   (map_ready),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_pstrb   ('0),
    .apb_pprot   ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .pt_in_data  ('0),
    .pt_out_data (pt_out_data),
    .tx_data     (tx_data)
  );

  always #5 clock = ~clock;

  // CHAIN TABLE
  int length [CHAINS];
  bit invert [CHAINS];
  int latches [CHAINS];
  int span;

  // Five segments of one span each: alternating bits, zeros, a walking one,
  // ones and a walking zero. The span exceeds the longest chain, so the walking
  // bits enter an empty chain and show its latency alone.
  function automatic bit stimulus(int chain, int cycle);
    int offset = cycle % span;
    case (cycle / span)
      0:       return bit'((offset + chain) % 2);
      1:       return 1'b0;
      2:       return offset == 0;
      3:       return 1'b1;
      default: return offset != 0;
    endcase
  endfunction

  int errors [CHAINS];
  int first_error [CHAINS];
  int measured [CHAINS];

  initial begin
    string chains_file;
    int stream;
    int chain;
    int longest;
    int failures;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("FAIL no +chains= file");
      $fatal(1);
    end
    stream = $fopen(chains_file, "r");
    if (stream == 0) begin
      $display("FAIL cannot read %s", chains_file);
      $fatal(1);
    end
    for (int line = 0; line < CHAINS; line++) begin
      int fields;
      int number;
      int flops;
      int inverting;
      int lockups;
      fields = $fscanf(stream, "%d %d %d %d\n", number, flops, inverting, lockups);
      if (fields != 4 || number != line) begin
        $display("FAIL line %0d of %s does not read as a chain", line, chains_file);
        $fatal(1);
      end
      length[line] = flops;
      invert[line] = inverting[0];
      latches[line] = lockups;
    end
    $fclose(stream);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
    end
    span = longest + MARGIN;

    // SHIFT
    // scan_out is sampled at the falling edge before scan_in changes, so the
    // bit driven at cycle c is expected back at cycle c + length.
    for (chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first_error[chain] = -1;
      measured[chain] = -1;
    end
    for (int cycle = 0; cycle < SEGMENTS * span; cycle++) begin
      @(negedge clock);
      for (chain = 0; chain < CHAINS; chain++) begin
        automatic bit seen = scan_out[chain] ^ invert[chain];
        if (length[chain] > 0 && cycle >= length[chain] && seen != stimulus(chain, cycle - length[chain])) begin
          if (errors[chain] == 0) first_error[chain] = cycle;
          errors[chain]++;
        end
        if (cycle >= 2 * span && cycle < 3 * span && seen && measured[chain] < 0) begin
          measured[chain] = cycle - 2 * span;
        end
        scan_in[chain] = stimulus(chain, cycle);
      end
    end

    // REPORT
    failures = 0;
    $display("chain  flops  latches  inverting  latency  errors  first error");
    for (chain = 0; chain < CHAINS; chain++) begin
      automatic bit passed = length[chain] > 0 && errors[chain] == 0 && measured[chain] == length[chain];
      $display("%5d  %5d  %7d  %9d  %7d  %6d  %11d  %s", chain, length[chain], latches[chain], invert[chain],
               measured[chain], errors[chain], first_error[chain], passed ? "PASS" : "FAIL");
      if (!passed) failures++;
    end
    $display("%0d cycles shifted, %0d of %0d chains pass", SEGMENTS * span, CHAINS - failures, CHAINS);
    if (failures > 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
