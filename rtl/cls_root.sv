// ---------------------------------------------------------------------------
// cls_root.sv : root node flops and root cut
// ---------------------------------------------------------------------------

module cls_root
  import cls_pkg::*;
(
  input  logic              clk,
  input  logic              clk_core,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [KEY_W-1:0]  key,
  input  logic              key_valid,
  input  logic              root_write,
  input  logic              slot_here,
  input  logic              slot_write,
  input  logic [7:0]        slot_addr,
  input  logic [NODE_W-1:0] upd_node,
  output logic [NODE_W-1:0] root_node,
  output logic              read_enable,
  output logic              write_enable,
  output logic [6:0]        index0,
  output logic [6:0]        index1,
  output logic [6:0]        mask0,
  output logic [6:0]        mask1,
  output logic [7:0]        shift1,
  output logic [7:0]        base,
  output logic              done,
  output logic              empty,
  output logic [7:0]        pointer
);

  localparam logic [NODE_W-1:0] EMPTY_LEAF = 64'hC000_0000_0000_0000;

  // ---------------------------------------------------------------------------
  // Root flops
  // ---------------------------------------------------------------------------

  logic clk_root;

  // The gate takes clk_core. A root write is set only while the pipeline
  // gate is open (cls_pipe), so it needs no AND with that gate's enable.
  clock_gate u_root_gate (
    .clk         (clk_core),
    .enable      (rst | root_write),
    .test_enable (scan_en),
    .gated_clk   (clk_root)
  );

  always_ff @(posedge clk_root) begin
    if (rst) begin
      root_node <= EMPTY_LEAF;
    end else begin
      root_node <= upd_node;
    end
  end

  // ---------------------------------------------------------------------------
  // Root cut
  // ---------------------------------------------------------------------------

  cls_node_cut #(
    .ADDRESS_W (8)
  ) u_cut (
    .clk          (clk),
    .rst          (rst),
    .node         (root_node[NODE_W-1:23]),
    .key          (key),
    .key_valid    (key_valid),
    .done_in      (1'b0),
    .empty_in     (1'b0),
    .pointer_in   (8'd0),
    .slot_here    (slot_here),
    .slot_write   (slot_write),
    .slot_addr    (slot_addr),
    .read_enable  (read_enable),
    .write_enable (write_enable),
    .index0       (index0),
    .index1       (index1),
    .mask0        (mask0),
    .mask1        (mask1),
    .shift1       (shift1),
    .base         (base),
    .done         (done),
    .empty        (empty),
    .pointer      (pointer)
  );

endmodule
