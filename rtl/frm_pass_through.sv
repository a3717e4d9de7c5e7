// Two-stage registered pass-through of the receive bus on clk_pt.

module frm_pass_through (
  input  logic         clk_pt,
  input  logic [519:0] pt_in_data,
  output logic [519:0] pt_out_data
);

  logic [519:0] stage1_q;
  logic [519:0] stage2_q;

  always_ff @(posedge clk_pt) begin
    stage1_q <= pt_in_data;
    stage2_q <= stage1_q;
  end

  assign pt_out_data = stage2_q;

endmodule
