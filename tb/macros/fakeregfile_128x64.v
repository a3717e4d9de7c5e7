// Behavioural model of the fakeregfile_128x64 two-clock register file.

module fakeregfile_128x64 (
  rdata_out,
  wdata_in,
  wmask_in,
  raddr_in,
  waddr_in,
  wen_in,
  ren_in,
  wclk,
  rclk
);

  output reg [63:0] rdata_out;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;
  input      [6:0]  raddr_in;
  input      [6:0]  waddr_in;
  input             wen_in;
  input             ren_in;
  input             wclk;
  input             rclk;

  reg [63:0] mem [0:127];

  integer word;

  // WRITE PORT
  always @(posedge wclk) begin
    if ((^wen_in === 1'bx) || (wen_in && (^waddr_in === 1'bx))) begin
      for (word = 0; word < 128; word = word + 1) begin
        mem[word] <= {64{1'bx}};
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // READ PORT
  // rdata_out is unknown after an rclk edge without ren_in, as for the kit's SRAM models.
  // A read of the word being written in the same instant returns either value.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
