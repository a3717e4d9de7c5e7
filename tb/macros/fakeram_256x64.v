// Behavioural model of the fakeram_256x64 single-port SRAM.

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];

  integer word;

  // A write replaces the whole word, and rd_out returns the word as it was before the write.
  // rd_out is unknown after a cycle without ce_in, so callers must take it in the next cycle.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= {64{1'bx}};
        end
        rd_out <= {64{1'bx}};
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
