// ---------------------------------------------------------------------------
// sync_2ff.sv : two-flop synchronizer without reset
// ---------------------------------------------------------------------------

module sync_2ff (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  // No reset, so the synchronized value stays true to the source while the
  // receiving domain is in reset.
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= async_in;
    stage2_q <= stage1_q;
  end

  assign sync_out = stage2_q;

endmodule
