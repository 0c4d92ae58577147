// ---------------------------------------------------------------------------
// cls_pipe.sv : one lookup pipeline with its own table copy
// ---------------------------------------------------------------------------

module cls_pipe
  import cls_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                gate_hint,
  input  logic                slot_hint,
  input  logic                in_key_valid,
  input  logic [KEY_W-1:0]    in_key,
  input  logic [TAG_W-1:0]    in_tag,
  input  logic                in_lane,
  input  logic                in_slot_valid,
  input  logic [3:0]          in_slot_op,
  input  logic [2:0]          in_slot_level,
  input  logic [9:0]          in_slot_addr,
  input  logic [BUCKET_W-1:0] in_slot_bucket,
  input  logic [2:0]          in_slot_index,
  input  logic [NODE_W-1:0]   upd_node,
  input  logic [RULE_W-1:0]   upd_rule,
  input  logic [ACTION_W-1:0] upd_action,
  input  logic [INDEX_W-1:0]  upd_index,
  output logic [NODE_W-1:0]   root_node,
  output logic                ret_valid,
  output logic [RULE_W-1:0]   ret_data,
  output logic                ret_full,
  output logic                ret_found,
  output logic                out_valid,
  output logic                out_lane,
  output logic [TAG_W-1:0]    out_tag,
  output logic                out_hit,
  output logic [INDEX_W-1:0]  out_index,
  output logic [ACTION_W-1:0] out_action
);

  // Stage k holds what was registered at edge Ek.
  localparam int LAST_STAGE = 16;
  localparam int KEY_STAGE  = 13;
  localparam int SLOT_STAGE = 14;

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  logic clk;
  logic busy;
  logic pipe_enable;

  assign pipe_enable = gate_hint | busy | rst;

  clock_gate u_clock_gate (
    .clk         (clk_core),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // The register gates below take clk_core, so that no flop has two gates
  // on its clock path. The slot gate ANDs the pipeline gate's enable with
  // its own, which gives the clock of a gate behind the pipeline gate. The
  // return and root gates need no AND: their enables are set only when
  // busy or rst is, since every stage that sets a return flag or holds a
  // root write is part of occupied the cycle before, and busy holds 0
  // while the pipeline gate is closed. That keeps the late key_valid term
  // of the pipeline enable off their gates.

  // ===========================================================================
  // Stage registers
  // ===========================================================================

  logic                valid_q  [0:LAST_STAGE];
  slot_op_t            op_q     [0:LAST_STAGE];
  logic                lane_q   [0:LAST_STAGE];
  logic [TAG_W-1:0]    tag_q    [0:LAST_STAGE];
  logic [KEY_W-1:0]    key_q    [0:KEY_STAGE];
  logic [2:0]          level_q  [0:10];
  logic [BUCKET_W-1:0] bucket_q [0:10];
  logic [2:0]          index_q  [0:13];
  logic [9:0]          addr_q   [0:SLOT_STAGE];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage <= LAST_STAGE; stage++) begin
        valid_q[stage] <= 1'b0;
        op_q[stage] <= SLOT_NONE;
      end
    end else begin
      valid_q[0] <= in_key_valid;
      op_q[0] <= in_slot_valid ? slot_op_t'(in_slot_op) : SLOT_NONE;
      for (int stage = 1; stage <= LAST_STAGE; stage++) begin
        valid_q[stage] <= valid_q[stage-1];
        op_q[stage] <= op_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_q[0] <= in_lane;
    tag_q[0] <= in_tag;
    key_q[0] <= in_key;
    for (int stage = 1; stage <= LAST_STAGE; stage++) begin
      lane_q[stage] <= lane_q[stage-1];
      tag_q[stage] <= tag_q[stage-1];
    end
    for (int stage = 1; stage <= KEY_STAGE; stage++) begin
      key_q[stage] <= key_q[stage-1];
    end
  end

  // Slot fields
  // Every read of a slot field is qualified by the slot code of its stage,
  // so the fields shift only while some stage up to SLOT_STAGE - 1 holds a
  // slot or one may enter, and hold otherwise. slot_busy is the registered
  // OR of the next slot codes, as busy is for the whole pipeline.
  logic slot_busy;
  logic slot_next;
  logic clk_slot;

  always_comb begin
    slot_next = in_slot_valid;
    for (int stage = 0; stage < SLOT_STAGE - 1; stage++) begin
      slot_next = slot_next | (op_q[stage] != SLOT_NONE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= 1'b0;
    end else begin
      slot_busy <= slot_next;
    end
  end

  clock_gate u_slot_gate (
    .clk         (clk_core),
    .enable      (pipe_enable & (slot_hint | slot_busy)),
    .test_enable (scan_en),
    .gated_clk   (clk_slot)
  );

  always_ff @(posedge clk_slot) begin
    level_q[0] <= in_slot_level;
    bucket_q[0] <= in_slot_bucket;
    index_q[0] <= in_slot_index;
    addr_q[0] <= in_slot_addr;
    for (int stage = 1; stage <= 10; stage++) begin
      level_q[stage] <= level_q[stage-1];
      bucket_q[stage] <= bucket_q[stage-1];
    end
    for (int stage = 1; stage <= 13; stage++) begin
      index_q[stage] <= index_q[stage-1];
    end
    for (int stage = 1; stage <= SLOT_STAGE; stage++) begin
      addr_q[stage] <= addr_q[stage-1];
    end
  end

  // ===========================================================================
  // Tree walk
  // ===========================================================================

  // Cut k is registered at edge E(2k+1) and addresses level k+1.
  logic              cut_read    [0:LEVELS-1];
  logic              cut_write   [0:LEVELS-1];
  logic [6:0]        cut_index0  [0:LEVELS-1];
  logic [6:0]        cut_index1  [0:LEVELS-1];
  logic [6:0]        cut_mask0   [0:LEVELS-1];
  logic [6:0]        cut_mask1   [0:LEVELS-1];
  logic [7:0]        cut_shift1  [0:LEVELS-1];
  logic [8:0]        cut_base    [0:LEVELS-1];
  logic              cut_done    [0:LEVELS-1];
  logic              cut_empty   [0:LEVELS-1];
  logic [7:0]        cut_pointer [0:LEVELS-1];
  logic [NODE_W-1:0] read_node    [1:LEVELS];
  logic              read_done    [1:LEVELS];
  logic              read_empty   [1:LEVELS];
  logic [7:0]        read_pointer [1:LEVELS];
  logic              node_slot    [0:LEVELS-1];
  logic              node_write   [0:LEVELS-1];

  for (genvar cut = 0; cut < LEVELS; cut++) begin : gen_slot
    assign node_slot[cut] = ((op_q[2*cut] == SLOT_NODE_RD) | (op_q[2*cut] == SLOT_NODE_WR)) & (level_q[2*cut] == 3'(cut + 1));
    assign node_write[cut] = (op_q[2*cut] == SLOT_NODE_WR);
  end

  // Root
  cls_root u_root (
    .clk          (clk),
    .clk_core     (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .key          (key_q[0]),
    .key_valid    (valid_q[0]),
    .root_write   ((op_q[0] == SLOT_NODE_WR) & (level_q[0] == 3'd0)),
    .slot_here    (node_slot[0]),
    .slot_write   (node_write[0]),
    .slot_addr    (addr_q[0][7:0]),
    .upd_node     (upd_node),
    .root_node    (root_node),
    .read_enable  (cut_read[0]),
    .write_enable (cut_write[0]),
    .index0       (cut_index0[0]),
    .index1       (cut_index1[0]),
    .mask0        (cut_mask0[0]),
    .mask1        (cut_mask1[0]),
    .shift1       (cut_shift1[0]),
    .base         (cut_base[0][7:0]),
    .done         (cut_done[0]),
    .empty        (cut_empty[0]),
    .pointer      (cut_pointer[0])
  );

  assign cut_base[0][8] = 1'b0;

  // Levels L1 to L5
  for (genvar level = 1; level <= LEVELS; level++) begin : gen_level
    localparam int BANKS = (level >= 3) ? 2 : 1;
    localparam int ADDRESS_W = (level >= 3) ? 9 : 8;

    cls_node_read #(
      .BANKS (BANKS)
    ) u_read (
      .clk          (clk),
      .read_enable  (cut_read[level-1]),
      .write_enable (cut_write[level-1]),
      .index0       (cut_index0[level-1]),
      .index1       (cut_index1[level-1]),
      .mask0        (cut_mask0[level-1]),
      .mask1        (cut_mask1[level-1]),
      .shift1       (cut_shift1[level-1]),
      .base         (cut_base[level-1][ADDRESS_W-1:0]),
      .done_in      (cut_done[level-1]),
      .empty_in     (cut_empty[level-1]),
      .pointer_in   (cut_pointer[level-1]),
      .upd_node     (upd_node),
      .node         (read_node[level]),
      .done         (read_done[level]),
      .empty        (read_empty[level]),
      .pointer      (read_pointer[level])
    );

    if (level < LEVELS) begin : gen_cut
      localparam int NEXT_W = (level + 1 >= 3) ? 9 : 8;

      cls_node_cut #(
        .ADDRESS_W (NEXT_W)
      ) u_cut (
        .clk          (clk),
        .rst          (rst),
        .node         (read_node[level][NODE_W-1:23]),
        .key          (key_q[2*level]),
        .key_valid    (valid_q[2*level]),
        .done_in      (read_done[level]),
        .empty_in     (read_empty[level]),
        .pointer_in   (read_pointer[level]),
        .slot_here    (node_slot[level]),
        .slot_write   (node_write[level]),
        .slot_addr    (addr_q[2*level][NEXT_W-1:0]),
        .read_enable  (cut_read[level]),
        .write_enable (cut_write[level]),
        .index0       (cut_index0[level]),
        .index1       (cut_index1[level]),
        .mask0        (cut_mask0[level]),
        .mask1        (cut_mask1[level]),
        .shift1       (cut_shift1[level]),
        .base         (cut_base[level][NEXT_W-1:0]),
        .done         (cut_done[level]),
        .empty        (cut_empty[level]),
        .pointer      (cut_pointer[level])
      );

      if (NEXT_W == 8) begin : gen_narrow
        assign cut_base[level][8] = 1'b0;
      end
    end
  end

  // ===========================================================================
  // Bucket, match and action
  // ===========================================================================

  logic [SLOTS*RULE_W-1:0]  bucket;
  logic                     probe;
  logic [RULE_W-1:0]        bucket_rule;
  logic                     bucket_full;
  logic                     bucket_found;
  logic [SLOTS*5-1:0]       match_terms;
  logic [SLOTS*INDEX_W-1:0] match_index;

  cls_bucket u_bucket (
    .clk         (clk),
    .rst         (rst),
    .key_valid   (valid_q[10]),
    .done_in     (read_done[LEVELS]),
    .empty_in    (read_empty[LEVELS]),
    .pointer_in  (read_pointer[LEVELS]),
    .node        (read_node[LEVELS]),
    .slot_op     (op_q[10]),
    .slot_bucket (bucket_q[10]),
    .slot_index  (index_q[10]),
    .read_index  (index_q[13]),
    .upd_rule    (upd_rule),
    .upd_index   (upd_index),
    .bucket      (bucket),
    .probe       (probe),
    .read_rule   (bucket_rule),
    .read_full   (bucket_full),
    .read_found  (bucket_found)
  );

  cls_match u_match (
    .clk    (clk),
    .bucket (bucket),
    .key    (key_q[KEY_STAGE]),
    .probe  (probe),
    .terms  (match_terms),
    .index  (match_index)
  );

  cls_action u_action (
    .clk         (clk),
    .rst         (rst),
    .key_valid   (valid_q[14]),
    .match_terms (match_terms),
    .match_index (match_index),
    .slot_op     (op_q[14]),
    .slot_addr   (addr_q[14]),
    .upd_action  (upd_action),
    .hit         (out_hit),
    .index       (out_index),
    .action      (out_action)
  );

  assign out_valid = valid_q[LAST_STAGE];
  assign out_lane = lane_q[LAST_STAGE];
  assign out_tag = tag_q[LAST_STAGE];

  // ===========================================================================
  // Read return
  // ===========================================================================

  // The return flags are registered one stage early, so that only the data
  // mux sits between each memory output and the return register.
  logic [LEVELS:1]   node_return;
  logic              bucket_return;
  logic              action_return;
  logic [NODE_W-1:0] return_node;

  always_ff @(posedge clk) begin
    if (rst) begin
      node_return <= '0;
      bucket_return <= 1'b0;
      action_return <= 1'b0;
    end else begin
      for (int level = 1; level <= LEVELS; level++) begin
        node_return[level] <= (op_q[2*level-1] == SLOT_NODE_RD) & (level_q[2*level-1] == 3'(level));
      end
      bucket_return <= (op_q[12] == SLOT_BKT_RD);
      action_return <= (op_q[LAST_STAGE-1] == SLOT_ACT_RD);
    end
  end

  always_comb begin
    return_node = '0;
    for (int level = 1; level <= LEVELS; level++) begin
      return_node = return_node | ({NODE_W{node_return[level]}} & read_node[level]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= (|node_return) | bucket_return | action_return;
    end
  end

  logic clk_return;

  clock_gate u_return_gate (
    .clk         (clk_core),
    .enable      ((|node_return) | bucket_return | action_return),
    .test_enable (scan_en),
    .gated_clk   (clk_return)
  );

  always_ff @(posedge clk_return) begin
    if (|node_return) begin
      ret_data <= {{(RULE_W-NODE_W){1'b0}}, return_node};
    end else if (bucket_return) begin
      ret_data <= bucket_rule;
    end else begin
      ret_data <= {{(RULE_W-ACTION_W){1'b0}}, out_action};
    end
  end

  always_ff @(posedge clk) begin
    if (bucket_return) begin
      ret_full <= bucket_full;
      ret_found <= bucket_found;
    end
  end

  // ===========================================================================
  // Gate enable
  // ===========================================================================

  // The enable is registered as the OR of the next stage contents, so the
  // gate sees one flop and the hint rather than an OR over every stage.
  logic occupied;

  always_comb begin
    occupied = in_key_valid | in_slot_valid | (|node_return) | bucket_return | action_return;
    for (int stage = 0; stage < LAST_STAGE; stage++) begin
      occupied = occupied | valid_q[stage] | (op_q[stage] != SLOT_NONE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= occupied;
    end
  end

endmodule
