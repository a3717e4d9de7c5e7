// Wrapper around the 256x64 single-port SRAM macro, with its clock gated by the chip enable.

module frm_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        test_enable
);

  logic ram_clk;

  // The macro draws its clock power on every edge, enabled or not, and the
  // tables are idle in all but one cycle of a frame.
  frm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  // The macro has no write mask, so a partial write is a read-modify-write by the caller.
  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
