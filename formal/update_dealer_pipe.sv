// ---------------------------------------------------------------------------
// update_dealer_pipe.sv : engine, dealer and pipelines joined for proofs
// ---------------------------------------------------------------------------

module update_dealer_pipe #(
  parameter int PIPES     = 2,
  parameter bit ALL_PIPES = 1'b0
) (
  input  logic                          clk_core,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          cmd_req_async,
  input  logic [cls_pkg::OPERAND_W-1:0] cmd_operands,
  input  logic                          seen_down_async,
  input  logic [PIPES-1:0]              ret_valid,
  input  logic [160*PIPES-1:0]          ret_data,
  input  logic [PIPES-1:0]              ret_full,
  input  logic [PIPES-1:0]              ret_found,
  input  logic [64*PIPES-1:0]           root_node,
  input  logic [PIPES-1:0]              key_valid,
  input  logic [104*PIPES-1:0]          key_tuple,
  input  logic [16*PIPES-1:0]           key_tag
);

  localparam int LAST = PIPES - 1;

  // Engine return flags, free or from every pipeline
  logic [PIPES-1:0]       engine_ret_valid;

  logic                   upd_req;
  logic                   upd_force;
  logic                   upd_pair;
  logic                   upd_write;
  logic                   upd_copy_any;
  logic                   upd_copy;
  logic [3:0]             upd_op;
  logic [2:0]             upd_level;
  logic [9:0]             upd_addr;
  logic [7:0]             upd_bucket;
  logic [2:0]             upd_slot;
  logic                   upd_grant;
  logic [63:0]            upd_node;
  logic [160*PIPES-1:0]   upd_rule;
  logic [31:0]            upd_action;
  logic [9:0]             upd_index;

  cls_update #(
    .PIPES (PIPES)
  ) u_update (
    .clk_core        (clk_core),
    .rst             (rst),
    .scan_en         (scan_en),
    .cmd_req_async   (cmd_req_async),
    .cmd_operands    (cmd_operands),
    .seen_down_async (seen_down_async),
    .cmd_ack         (),
    .core_ready      (),
    .core_busy       (),
    .cmd_result      (),
    .upd_req         (upd_req),
    .upd_force       (upd_force),
    .upd_pair        (upd_pair),
    .upd_write       (upd_write),
    .upd_copy_any    (upd_copy_any),
    .upd_copy        (upd_copy),
    .upd_op          (upd_op),
    .upd_level       (upd_level),
    .upd_addr        (upd_addr),
    .upd_bucket      (upd_bucket),
    .upd_slot        (upd_slot),
    .upd_grant       (upd_grant),
    .ret_valid       (engine_ret_valid),
    .ret_data        (ret_data),
    .ret_full        (ret_full),
    .ret_found       (ret_found),
    .root_node       (root_node),
    .upd_node        (upd_node),
    .upd_rule        (upd_rule),
    .upd_action      (upd_action),
    .upd_index       (upd_index),
    .default_action  ()
  );

  logic [PIPES-1:0]       gate_hint;
  logic [PIPES-1:0]       slot_hint;
  logic [PIPES-1:0]       in_key_valid;
  logic [104*PIPES-1:0]   in_key;
  logic [16*PIPES-1:0]    in_tag;
  logic [PIPES-1:0]       in_lane;
  logic [PIPES-1:0]       in_slot_valid;
  logic [4*PIPES-1:0]     in_slot_op;
  logic [3*PIPES-1:0]     in_slot_level;
  logic [10*PIPES-1:0]    in_slot_addr;
  logic [8*PIPES-1:0]     in_slot_bucket;
  logic [3*PIPES-1:0]     in_slot_index;

  cls_dealer #(
    .PIPES (PIPES)
  ) u_dealer (
    .clk_core       (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .key_valid      (key_valid),
    .key_tuple      (key_tuple),
    .key_tag        (key_tag),
    .key_ready      (),
    .upd_req        (upd_req),
    .upd_force      (upd_force),
    .upd_pair       (upd_pair),
    .upd_write      (upd_write),
    .upd_copy_any   (upd_copy_any),
    .upd_copy       (upd_copy),
    .upd_op         (upd_op),
    .upd_level      (upd_level),
    .upd_addr       (upd_addr),
    .upd_bucket     (upd_bucket),
    .upd_slot       (upd_slot),
    .upd_grant      (upd_grant),
    .gate_hint      (gate_hint),
    .slot_hint      (slot_hint),
    .in_key_valid   (in_key_valid),
    .in_key         (in_key),
    .in_tag         (in_tag),
    .in_lane        (in_lane),
    .in_slot_valid  (in_slot_valid),
    .in_slot_op     (in_slot_op),
    .in_slot_level  (in_slot_level),
    .in_slot_addr   (in_slot_addr),
    .in_slot_bucket (in_slot_bucket),
    .in_slot_index  (in_slot_index)
  );

  if (ALL_PIPES) begin : gen_all
    // Every pipeline, with its return flag into the engine as in the slice.
    // The return data and root nodes stay free inputs of the engine, which
    // keeps the SRAM contents out of the model.
    for (genvar pipe = 0; pipe < PIPES; pipe++) begin : gen_pipe
      cls_pipe u_pipe (
        .clk_core       (clk_core),
        .rst            (rst),
        .scan_en        (scan_en),
        .gate_hint      (gate_hint[pipe]),
        .slot_hint      (slot_hint[pipe]),
        .in_key_valid   (in_key_valid[pipe]),
        .in_key         (in_key[104*pipe +: 104]),
        .in_tag         (in_tag[16*pipe +: 16]),
        .in_lane        (in_lane[pipe]),
        .in_slot_valid  (in_slot_valid[pipe]),
        .in_slot_op     (in_slot_op[4*pipe +: 4]),
        .in_slot_level  (in_slot_level[3*pipe +: 3]),
        .in_slot_addr   (in_slot_addr[10*pipe +: 10]),
        .in_slot_bucket (in_slot_bucket[8*pipe +: 8]),
        .in_slot_index  (in_slot_index[3*pipe +: 3]),
        .upd_node       (upd_node),
        .upd_rule       (upd_rule[160*pipe +: 160]),
        .upd_action     (upd_action),
        .upd_index      (upd_index),
        .root_node      (),
        .ret_valid      (engine_ret_valid[pipe]),
        .ret_data       (),
        .ret_full       (),
        .ret_found      (),
        .out_valid      (),
        .out_lane       (),
        .out_tag        (),
        .out_hit        (),
        .out_index      (),
        .out_action     ()
      );
    end
  end else begin : gen_last
    // The last pipeline alone (pipeline 1, or pipeline 0 at one pipeline).
    // Its returns and root node do not reach the engine, whose return and
    // root inputs stay free.
    assign engine_ret_valid = ret_valid;

    cls_pipe u_pipe (
      .clk_core       (clk_core),
      .rst            (rst),
      .scan_en        (scan_en),
      .gate_hint      (gate_hint[LAST]),
      .slot_hint      (slot_hint[LAST]),
      .in_key_valid   (in_key_valid[LAST]),
      .in_key         (in_key[104*LAST +: 104]),
      .in_tag         (in_tag[16*LAST +: 16]),
      .in_lane        (in_lane[LAST]),
      .in_slot_valid  (in_slot_valid[LAST]),
      .in_slot_op     (in_slot_op[4*LAST +: 4]),
      .in_slot_level  (in_slot_level[3*LAST +: 3]),
      .in_slot_addr   (in_slot_addr[10*LAST +: 10]),
      .in_slot_bucket (in_slot_bucket[8*LAST +: 8]),
      .in_slot_index  (in_slot_index[3*LAST +: 3]),
      .upd_node       (upd_node),
      .upd_rule       (upd_rule[160*LAST +: 160]),
      .upd_action     (upd_action),
      .upd_index      (upd_index),
      .root_node      (),
      .ret_valid      (),
      .ret_data       (),
      .ret_full       (),
      .ret_found      (),
      .out_valid      (),
      .out_lane       (),
      .out_tag        (),
      .out_hit        (),
      .out_index      (),
      .out_action     ()
    );
  end

endmodule
