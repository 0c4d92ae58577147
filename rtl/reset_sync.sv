// ---------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer, synchronous assert and release
// ---------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_sync
);

  // Both edges are taken synchronously so that the two flops can be scan
  // flops, which have no asynchronous reset on this kit.
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n_async;
    stage2_q <= stage1_q;
  end

  assign rst_sync = ~stage2_q;

endmodule
