// ASAP7 clock-gating cell as the RTL equivalence check models it.

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_q;

  // The latch is open while CLK is low, so GCLK can rise only with CLK.
  always @* begin
    if (!CLK) begin
      enable_q = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule

// READING AS A CLOCK ENABLE
module equiv_rtl_icg_reading (
  input  clk,
  input  enable,
  input  test_enable,
  input  d,
  output same
);

  wire gated_clk;
  reg  gated_q;
  reg  enabled_q;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_q <= d;
  end

  always @(posedge clk) begin
    if (enable || test_enable) begin
      enabled_q <= d;
    end
  end

  assign same = gated_q == enabled_q;

endmodule
