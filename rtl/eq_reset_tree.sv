// ----------------------------------------------------------------------
// eq_reset_tree.sv
// eq_clk reset synchronizer and matched distribution stages
// ----------------------------------------------------------------------

module eq_reset_tree (
  input  logic eq_clk,
  input  logic eq_rst_n,
  output logic synced_rst_n,
  output logic lane_rst_n,
  output logic top_rst_n
);

  logic stage1_rst_n;
  logic stage2_rst_n;
  logic stage3_rst_n;

  eq_reset_sync u_eq_reset_sync (
    .clk       (eq_clk),
    .rst_in_n  (eq_rst_n),
    .rst_out_n (synced_rst_n)
  );

  // The lanes register lane_rst_n once more, so the top takes a third stage
  // of its own and both leave reset on the same edge.
  always_ff @(posedge eq_clk) begin
    stage1_rst_n <= synced_rst_n;
    stage2_rst_n <= stage1_rst_n;
    stage3_rst_n <= stage2_rst_n;
  end

  // synced_rst_n leaves the tree only to hold grant_ready low at once.
  assign lane_rst_n = stage2_rst_n;
  assign top_rst_n  = stage3_rst_n;

endmodule
