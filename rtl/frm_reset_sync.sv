// Reset synchronizer with asynchronous assertion and synchronous release.

module frm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  // These two flops keep their asynchronous clear and stay out of the scan chains.
  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // Test mode hands the pin straight to the logic so that scan can control reset.
  assign rst = test_mode ? !rst_n : !stage_q[1];

endmodule
