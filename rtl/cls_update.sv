// ---------------------------------------------------------------------------
// cls_update.sv : update engine, command execution
// ---------------------------------------------------------------------------

module cls_update #(
  parameter int PIPES = 2
) (
  input  logic                          clk_core,
  input  logic                          rst,
  input  logic                          scan_en,

  // Command crossing
  input  logic                          cmd_req_async,
  input  logic [cls_pkg::OPERAND_W-1:0] cmd_operands,
  input  logic                          seen_down_async,
  output logic                          cmd_ack,
  output logic                          core_ready,
  output logic                          core_busy,
  output logic [cls_pkg::RESULT_W-1:0]  cmd_result,

  // Slot requests to the dealer
  output logic                          upd_req,
  output logic                          upd_force,
  output logic                          upd_pair,
  output logic                          upd_write,
  output logic                          upd_copy_any,
  output logic                          upd_copy,
  output logic [3:0]                    upd_op,
  output logic [2:0]                    upd_level,
  output logic [9:0]                    upd_addr,
  output logic [7:0]                    upd_bucket,
  output logic [2:0]                    upd_slot,
  input  logic                          upd_grant,

  // Pipeline returns
  input  logic [PIPES-1:0]              ret_valid,
  input  logic [160*PIPES-1:0]          ret_data,
  input  logic [PIPES-1:0]              ret_full,
  input  logic [PIPES-1:0]              ret_found,
  input  logic [64*PIPES-1:0]           root_node,

  // Write data and default action
  output logic [63:0]                   upd_node,
  output logic [160*PIPES-1:0]          upd_rule,
  output logic [31:0]                   upd_action,
  output logic [9:0]                    upd_index,
  output logic [31:0]                   default_action
);

  import cls_pkg::*;

  // ---------------------------------------------------------------------------
  // Handshake and clock gate
  // ---------------------------------------------------------------------------

  logic start;
  logic done;
  logic engine_enable;
  logic clk_engine;

  cls_cmd_core u_cmd_core (
    .clk             (clk_core),
    .rst             (rst),
    .cmd_req_async   (cmd_req_async),
    .seen_down_async (seen_down_async),
    .done            (done),
    .start           (start),
    .engine_enable   (engine_enable),
    .cmd_ack         (cmd_ack),
    .core_ready      (core_ready),
    .core_busy       (core_busy)
  );

  clock_gate u_clock_gate (
    .clk         (clk_core),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_engine)
  );

  // The register gates of the engine take clk_core and engine_enable as
  // well as their own enable. That gives the clock of a gate behind the
  // engine gate with one gate less between the root and the flops, so that
  // their branches need no more insertion delay than the others.

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------

  logic [3:0]   opcode_q;
  logic [3:0]   target_q;
  logic         read_copy_q;
  logic [9:0]   address_q;
  logic [7:0]   rule_bucket_q;
  logic [2:0]   rule_slot_q;
  logic [31:0]  action_q;
  logic [63:0]  node_q;
  logic [159:0] rule_q;
  logic [159:0] pipe_rule_q [PIPES];
  logic [9:0]   index_q;
  logic [15:0]  bubble_limit_q;
  logic [7:0]   pace_gap_q;

  logic [3:0]   operand_opcode;
  logic [3:0]   operand_target;
  logic         operand_copy;
  logic [9:0]   operand_address;
  logic [7:0]   operand_bucket;
  logic [2:0]   operand_slot;
  logic [31:0]  operand_action;
  logic [63:0]  operand_node;
  logic [159:0] operand_rule;
  logic [15:0]  operand_bubble_limit;
  logic [7:0]   operand_pacing;
  logic         unused_operand_bits;

  assign operand_opcode       = cmd_operands[3:0];
  assign operand_target       = cmd_operands[11:8];
  assign operand_copy         = cmd_operands[12];
  assign operand_address      = cmd_operands[22:13];
  assign operand_bucket       = cmd_operands[36:29];
  assign operand_slot         = cmd_operands[39:37];
  assign operand_action       = cmd_operands[71:40];
  assign operand_node         = cmd_operands[135:72];
  assign operand_rule         = cmd_operands[295:136];
  assign operand_bubble_limit = cmd_operands[311:296];
  assign operand_pacing       = cmd_operands[319:312];
  assign unused_operand_bits  = ^{cmd_operands[7:4], cmd_operands[28:23]};

  logic clk_operand;

  clock_gate u_operand_gate (
    .clk         (clk_core),
    .enable      (engine_enable & start),
    .test_enable (scan_en),
    .gated_clk   (clk_operand)
  );

  // The pacing gap is kept one below the spacing because the request flop
  // adds a cycle between the decision and the request.
  always_ff @(posedge clk_operand) begin
    opcode_q       <= operand_opcode;
    target_q       <= operand_target;
    read_copy_q    <= (PIPES > 1) ? operand_copy : 1'b0;
    address_q      <= operand_address;
    rule_bucket_q  <= operand_bucket;
    rule_slot_q    <= operand_slot;
    action_q       <= operand_action;
    node_q         <= operand_node;
    rule_q         <= operand_rule;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipe_rule_q[pipe] <= operand_rule;
    end
    bubble_limit_q <= operand_bubble_limit;
    if (operand_pacing < 8'd3) begin
      pace_gap_q <= 8'd2;
    end else begin
      pace_gap_q <= operand_pacing - 8'd1;
    end
    if (operand_opcode == OP_RULE_DELETE) begin
      index_q <= operand_address;
    end else begin
      index_q <= operand_rule[RULE_INDEX_LSB +: INDEX_W];
    end
  end

  assign upd_node   = node_q;
  assign upd_action = action_q;
  assign upd_index  = index_q;

  // Each pipeline takes the rule from its own copy, which can then be placed
  // beside that pipeline's bucket SRAMs. The engine's own logic reads rule_q.
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : gen_rule
    assign upd_rule[160*pipe +: 160] = pipe_rule_q[pipe];
  end

  // ---------------------------------------------------------------------------
  // Pipeline returns
  // ---------------------------------------------------------------------------

  // Returns are registered as they arrive, because they come from the far
  // end of each pipeline and ret_valid would otherwise fan out to every
  // data enable in the same cycle.
  logic [PIPES-1:0]     ret_valid_q;
  logic [160*PIPES-1:0] ret_data_q;
  logic [PIPES-1:0]     ret_full_q;
  logic [PIPES-1:0]     ret_found_q;

  always_ff @(posedge clk_engine) begin
    if (rst) begin
      ret_valid_q <= '0;
    end else begin
      ret_valid_q <= ret_valid;
    end
  end

  // The data is read only beside its ret_valid_q bit, so it loads only with
  // a return and holds otherwise.
  logic clk_return;

  clock_gate u_return_gate (
    .clk         (clk_core),
    .enable      (engine_enable & (|ret_valid)),
    .test_enable (scan_en),
    .gated_clk   (clk_return)
  );

  always_ff @(posedge clk_return) begin
    ret_data_q  <= ret_data;
    ret_full_q  <= ret_full;
    ret_found_q <= ret_found;
  end

  logic [159:0] returned;
  logic         returned_valid;
  logic         returned_full;
  logic         returned_found;
  logic [63:0]  root_copy;
  logic [63:0]  root_walk;

  always_comb begin
    returned = 160'd0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (ret_valid_q[pipe]) begin
        returned = returned | ret_data_q[160*pipe +: 160];
      end
    end
  end

  assign returned_valid = |ret_valid_q;
  assign returned_full  = |(ret_valid_q & ret_full_q);
  assign returned_found = |(ret_valid_q & ret_found_q);
  assign root_walk      = root_node[63:0];
  assign root_copy      = read_copy_q ? root_node[64*PIPES-1 -: 64] : root_node[63:0];

  // ---------------------------------------------------------------------------
  // Engine state
  // ---------------------------------------------------------------------------

  typedef enum logic [4:0] {
    S_IDLE,
    S_DECODE,
    S_ISSUE,
    S_GRANT,
    S_RETURN,
    S_WALK_NODE,
    S_WALK_CUT1,
    S_WALK_CUT2,
    S_WALK_PUSH,
    S_WALK_CHILD,
    S_WALK_ADDRESS,
    S_WALK_UP,
    S_WALK_NEXT,
    S_CHECK_SCAN,
    S_CHECK_TEST,
    S_CHECK_NEXT,
    S_WRITE_SCAN,
    S_WRITE_NEXT,
    S_DELETE_READ,
    S_DELETE_TEST,
    S_DELETE_NEXT,
    S_CLEAR,
    S_CLEAR_NEXT,
    S_DONE
  } state_t;

  state_t        state_q;
  state_t        state_d;
  state_t        resume_q;
  state_t        resume_d;

  // Request
  logic          req_q;
  logic          req_d;
  logic          force_q;
  logic          force_d;
  logic          pair_q;
  logic          pair_d;
  logic          write_q;
  logic          write_d;
  logic          copy_any_q;
  logic          copy_any_d;
  logic          copy_q;
  logic          copy_d;
  logic [3:0]    op_q;
  logic [3:0]    op_d;
  logic [2:0]    level_field_q;
  logic [2:0]    level_field_d;
  logic [9:0]    addr_field_q;
  logic [9:0]    addr_field_d;
  logic [7:0]    bucket_field_q;
  logic [7:0]    bucket_field_d;
  logic [2:0]    slot_field_q;
  logic [2:0]    slot_field_d;

  // Pacing and bubble wait
  logic [7:0]    pace_count_q;
  logic [7:0]    pace_count_d;
  logic [15:0]   wait_left_q;
  logic [15:0]   wait_left_d;
  logic          pace_ok;
  logic          wait_over;

  // Walk
  logic [63:0]   walk_node_q;
  logic [63:0]   walk_node_next;
  logic          walk_load;
  logic [2:0]    level_q;
  logic [2:0]    level_d;
  logic [8:0]    node_address_q;
  logic [8:0]    node_address_d;
  logic [255:0]  map_q;
  logic [255:0]  map_next;
  logic          map_load;
  logic [7:0]    bucket_q;
  logic [7:0]    bucket_d;
  logic          found_q;
  logic          found_d;
  logic          full_q;
  logic          full_d;
  logic [8:0]    base_q   [LEVELS];
  logic [8:0]    base_d   [LEVELS];
  logic [2:0]    width1_q [LEVELS];
  logic [2:0]    width1_d [LEVELS];
  logic [6:0]    low1_q   [LEVELS];
  logic [6:0]    low1_d   [LEVELS];
  logic [6:0]    high0_q  [LEVELS];
  logic [6:0]    high0_d  [LEVELS];
  logic [6:0]    high1_q  [LEVELS];
  logic [6:0]    high1_d  [LEVELS];
  logic [6:0]    index0_q [LEVELS];
  logic [6:0]    index0_d [LEVELS];
  logic [6:0]    index1_q [LEVELS];
  logic [6:0]    index1_d [LEVELS];

  // Result
  logic [3:0]    code_q;
  logic [3:0]    code_d;
  logic [24:0]   detail_q;
  logic [24:0]   detail_next;
  logic          detail_load;
  logic [8:0]    count_q;
  logic [8:0]    count_d;
  logic [159:0]  rdata_q;
  logic [159:0]  rdata_next;
  logic          rdata_load;
  logic [31:0]   default_q;

  // Write settling
  logic [3:0]    settle_q;
  logic [3:0]    settle_d;
  logic          settled;

  // A command is acknowledged only once its last write slot has reached its
  // memory, because a core reset clears the slot codes of every stage and
  // the write would then be lost after an OK. The action banks write last,
  // at E16, so the count is loaded at the grant's edge E0 and done rises in
  // the cycle that ends at E16.
  assign settled = (settle_q == 4'd0);
  assign done    = (state_q == S_DONE) & settled;

  // The pacing count goes up and saturates, so that a new command's PACING
  // is also kept from the last forced unit of the command before. The
  // bubble wait counts down to keep its test against a constant.
  assign pace_ok   = (pace_count_q >= pace_gap_q);
  assign wait_over = (wait_left_q[15:1] == 15'd0);

  // ---------------------------------------------------------------------------
  // Cut ranges of the node under walk
  // ---------------------------------------------------------------------------

  logic [6:0] low0;
  logic [6:0] high0;
  logic       none0;
  logic [6:0] low1;
  logic [6:0] high1;
  logic       none1;
  logic       cut_enable;
  logic       clk_cut;

  // The range stages run from the node state through the two cut states,
  // with the node and the rule held still. Only the push state reads their
  // result, and it always follows the second cut state.
  assign cut_enable = (state_q == S_WALK_NODE) | (state_q == S_WALK_CUT1) | (state_q == S_WALK_CUT2);

  clock_gate u_cut_gate (
    .clk         (clk_core),
    .enable      (engine_enable & cut_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_cut)
  );

  cls_region u_region0 (
    .clk     (clk_engine),
    .clk_cut (clk_cut),
    .rule    (rule_q),
    .cut     (walk_node_q[NODE_CUT0_LSB +: 11]),
    .low     (low0),
    .high    (high0),
    .none    (none0)
  );

  cls_region u_region1 (
    .clk     (clk_engine),
    .clk_cut (clk_cut),
    .rule    (rule_q),
    .cut     (walk_node_q[NODE_CUT1_LSB +: 11]),
    .low     (low1),
    .high    (high1),
    .none    (none1)
  );

  // ---------------------------------------------------------------------------
  // Child address
  // ---------------------------------------------------------------------------

  // Inner nodes sit at levels 0 to 4 only, so levels above 4 read entry 4
  // and the stack has no entries that are never written.
  logic [2:0] stack_level;
  logic [8:0] top_base;
  logic [2:0] top_width1;
  logic [6:0] top_low1;
  logic [6:0] top_high0;
  logic [6:0] top_high1;
  logic [6:0] top_index0;
  logic [6:0] top_index1;

  assign stack_level = level_q[2] ? 3'd4 : level_q;

  always_comb begin
    top_base   = base_q[LEVELS-1];
    top_width1 = width1_q[LEVELS-1];
    top_low1   = low1_q[LEVELS-1];
    top_high0  = high0_q[LEVELS-1];
    top_high1  = high1_q[LEVELS-1];
    top_index0 = index0_q[LEVELS-1];
    top_index1 = index1_q[LEVELS-1];
    for (int level = 0; level < LEVELS - 1; level++) begin
      if (level_q == 3'(level)) begin
        top_base   = base_q[level];
        top_width1 = width1_q[level];
        top_low1   = low1_q[level];
        top_high0  = high0_q[level];
        top_high1  = high1_q[level];
        top_index0 = index0_q[level];
        top_index1 = index1_q[level];
      end
    end
  end

  // The offset is registered ahead of the add, which takes a cycle more
  // for each child and keeps the stack select out of the adder's path. The
  // two registers load in the child state alone, because the address state
  // that reads them always follows it.
  logic [2:0] child_level;
  logic [8:0] child_offset;
  logic [8:0] child_offset_q;
  logic [8:0] child_base_q;
  logic [8:0] child_address;
  logic       clk_child;

  assign child_offset = ({2'b00, top_index0} << top_width1) | {2'b00, top_index1};

  clock_gate u_child_gate (
    .clk         (clk_core),
    .enable      (engine_enable & (state_q == S_WALK_CHILD)),
    .test_enable (scan_en),
    .gated_clk   (clk_child)
  );

  always_ff @(posedge clk_child) begin
    child_offset_q <= child_offset;
    child_base_q   <= top_base;
  end

  always_comb begin
    child_level   = level_q + 3'd1;
    child_address = child_base_q + child_offset_q;
    if (child_level <= 3'd2) begin
      child_address[8] = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Command sequence
  // ---------------------------------------------------------------------------

  always_comb begin
    state_d        = state_q;
    resume_d       = resume_q;
    req_d          = req_q;
    force_d        = force_q;
    pair_d         = pair_q;
    write_d        = write_q;
    copy_any_d     = copy_any_q;
    copy_d         = copy_q;
    op_d           = op_q;
    level_field_d  = level_field_q;
    addr_field_d   = addr_field_q;
    bucket_field_d = bucket_field_q;
    slot_field_d   = slot_field_q;
    pace_count_d   = (pace_count_q == 8'hff) ? pace_count_q : pace_count_q + 8'd1;
    settle_d       = settled ? settle_q : settle_q - 4'd1;
    wait_left_d    = wait_left_q;
    walk_load      = 1'b0;
    walk_node_next = returned[63:0];
    level_d        = level_q;
    node_address_d = node_address_q;
    map_load       = 1'b0;
    map_next       = {map_q[0], map_q[255:1]};
    bucket_d       = bucket_q;
    found_d        = found_q;
    full_d         = full_q;
    base_d         = base_q;
    width1_d       = width1_q;
    low1_d         = low1_q;
    high0_d        = high0_q;
    high1_d        = high1_q;
    index0_d       = index0_q;
    index1_d       = index1_q;
    code_d         = code_q;
    detail_load    = 1'b0;
    detail_next    = 25'd0;
    count_d        = count_q;
    rdata_load     = 1'b0;
    rdata_next     = 160'd0;

    case (state_q)

      S_IDLE: begin
        if (start) begin
          code_d      = ST_OK;
          detail_load = 1'b1;
          detail_next = 25'd0;
          count_d     = 9'd0;
          rdata_load  = 1'b1;
          rdata_next  = 160'd0;
          bucket_d    = 8'd0;
          state_d     = S_DECODE;
        end
      end

      // Single commands
      S_DECODE: begin
        pair_d         = 1'b0;
        write_d        = 1'b1;
        copy_any_d     = 1'b1;
        copy_d         = read_copy_q;
        level_field_d  = 3'd0;
        addr_field_d   = address_q[9:0];
        bucket_field_d = rule_bucket_q;
        slot_field_d   = rule_slot_q;
        resume_d       = S_DONE;
        case (opcode_q)
          OP_NODE_WRITE: begin
            if (target_q > 4'd5) begin
              code_d  = ST_BAD_COMMAND;
              state_d = S_DONE;
            end else begin
              op_d          = SLOT_NODE_WR;
              level_field_d = target_q[2:0];
              addr_field_d  = {1'b0, (target_q <= 4'd2) ? 1'b0 : address_q[8], address_q[7:0]};
              state_d       = S_ISSUE;
            end
          end
          OP_ACTION_WRITE: begin
            op_d    = SLOT_ACT_WR;
            state_d = S_ISSUE;
          end
          OP_RULE_WRITE: begin
            op_d    = SLOT_BKT_WR_SLOT;
            pair_d  = 1'b1;
            state_d = S_ISSUE;
          end
          OP_RULE_INSERT: begin
            map_load       = 1'b1;
            map_next       = 256'd0;
            walk_load      = 1'b1;
            walk_node_next = root_walk;
            level_d        = 3'd0;
            node_address_d = 9'd0;
            state_d        = S_WALK_NODE;
          end
          OP_RULE_DELETE: begin
            state_d = S_DELETE_READ;
          end
          OP_TABLE_CLEAR: begin
            state_d = S_CLEAR;
          end
          OP_READ: begin
            write_d    = 1'b0;
            copy_any_d = 1'b0;
            case (target_q)
              4'd0: begin
                rdata_load = 1'b1;
                rdata_next = {96'd0, root_copy};
                state_d    = S_DONE;
              end
              4'd1, 4'd2, 4'd3, 4'd4, 4'd5: begin
                op_d          = SLOT_NODE_RD;
                level_field_d = target_q[2:0];
                addr_field_d  = {1'b0, (target_q <= 4'd2) ? 1'b0 : address_q[8], address_q[7:0]};
                state_d       = S_ISSUE;
              end
              4'd6: begin
                op_d    = SLOT_BKT_RD;
                state_d = S_ISSUE;
              end
              4'd7: begin
                op_d    = SLOT_ACT_RD;
                state_d = S_ISSUE;
              end
              4'd8: begin
                rdata_load = 1'b1;
                rdata_next = {128'd0, default_q};
                state_d    = S_DONE;
              end
              default: begin
                code_d  = ST_BAD_COMMAND;
                state_d = S_DONE;
              end
            endcase
          end
          OP_DEFAULT_WRITE: begin
            state_d = S_DONE;
          end
          default: begin
            code_d  = ST_BAD_COMMAND;
            state_d = S_DONE;
          end
        endcase
      end

      // Slot request
      S_ISSUE: begin
        if (write_q) begin
          if (pace_ok) begin
            req_d        = 1'b1;
            force_d      = 1'b1;
            pace_count_d = 8'd0;
            state_d      = S_GRANT;
          end
        end else begin
          req_d       = 1'b1;
          force_d     = 1'b0;
          wait_left_d = bubble_limit_q;
          state_d     = S_GRANT;
        end
      end

      // A read that has waited out the bubble limit is forced, but only
      // once the pacing allows another forced unit.
      S_GRANT: begin
        if (upd_grant) begin
          req_d   = 1'b0;
          force_d = 1'b0;
          state_d = write_q ? resume_q : S_RETURN;
          if (write_q) begin
            settle_d = 4'd15;
          end
        end else if (!force_q) begin
          if (wait_left_q != 16'd0) begin
            wait_left_d = wait_left_q - 16'd1;
          end
          if (wait_over && pace_ok) begin
            force_d      = 1'b1;
            pace_count_d = 8'd0;
          end
        end
      end

      S_RETURN: begin
        if (returned_valid) begin
          walk_load      = 1'b1;
          walk_node_next = returned[63:0];
          found_d        = returned_found;
          full_d         = returned_full;
          if (opcode_q == OP_READ) begin
            rdata_load = 1'b1;
            case (target_q)
              4'd6:    rdata_next = returned;
              4'd7:    rdata_next = {128'd0, returned[31:0]};
              default: rdata_next = {96'd0, returned[63:0]};
            endcase
          end
          state_d = resume_q;
        end
      end

      // Tree walk
      S_WALK_NODE: begin
        if (walk_node_q[NODE_LEAF] || level_q == 3'd5) begin
          if (walk_node_q[NODE_EMPTY]) begin
            code_d      = ST_EMPTY_LEAF;
            detail_load = 1'b1;
            detail_next = {node_address_q, 5'd0, level_q, 8'd0};
            state_d     = S_DONE;
          end else begin
            map_load = 1'b1;
            map_next = map_q;
            map_next[walk_node_q[NODE_LEAFPTR_LSB +: 8]] = 1'b1;
            state_d  = S_WALK_UP;
          end
        end else begin
          state_d = S_WALK_CUT1;
        end
      end

      // Three cycles through the range stages
      S_WALK_CUT1: begin
        state_d = S_WALK_CUT2;
      end

      S_WALK_CUT2: begin
        state_d = S_WALK_PUSH;
      end

      S_WALK_PUSH: begin
        if (none0 || none1) begin
          state_d = S_WALK_UP;
        end else begin
          base_d[stack_level]   = walk_node_q[NODE_BASE_LSB +: 9];
          width1_d[stack_level] = walk_node_q[NODE_CUT1_LSB +: 3];
          low1_d[stack_level]   = low1;
          high0_d[stack_level]  = high0;
          high1_d[stack_level]  = high1;
          index0_d[stack_level] = low0;
          index1_d[stack_level] = low1;
          state_d               = S_WALK_CHILD;
        end
      end

      S_WALK_CHILD: begin
        state_d = S_WALK_ADDRESS;
      end

      S_WALK_ADDRESS: begin
        level_d        = child_level;
        node_address_d = child_address;
        op_d           = SLOT_NODE_RD;
        pair_d         = 1'b0;
        write_d        = 1'b0;
        copy_any_d     = 1'b1;
        level_field_d  = child_level;
        addr_field_d   = {1'b0, child_address};
        resume_d       = S_WALK_NODE;
        state_d        = S_ISSUE;
      end

      S_WALK_UP: begin
        if (level_q == 3'd0) begin
          bucket_d = 8'd0;
          state_d  = S_CHECK_SCAN;
        end else begin
          level_d = level_q - 3'd1;
          state_d = S_WALK_NEXT;
        end
      end

      S_WALK_NEXT: begin
        if (top_index1 != top_high1) begin
          index1_d[stack_level] = top_index1 + 7'd1;
          state_d               = S_WALK_CHILD;
        end else if (top_index0 != top_high0) begin
          index0_d[stack_level] = top_index0 + 7'd1;
          index1_d[stack_level] = top_low1;
          state_d           = S_WALK_CHILD;
        end else begin
          state_d = S_WALK_UP;
        end
      end

      // Insert check, every marked bucket read first
      S_CHECK_SCAN: begin
        if (map_q[0]) begin
          op_d           = SLOT_BKT_RD;
          pair_d         = 1'b0;
          write_d        = 1'b0;
          copy_any_d     = 1'b1;
          bucket_field_d = bucket_q;
          resume_d       = S_CHECK_TEST;
          state_d        = S_ISSUE;
        end else begin
          state_d = S_CHECK_NEXT;
        end
      end

      S_CHECK_TEST: begin
        if (found_q) begin
          code_d      = ST_DUPLICATE;
          detail_load = 1'b1;
          detail_next = {17'd0, bucket_q};
          state_d     = S_DONE;
        end else if (full_q) begin
          code_d      = ST_FULL;
          detail_load = 1'b1;
          detail_next = {17'd0, bucket_q};
          state_d     = S_DONE;
        end else begin
          state_d = S_CHECK_NEXT;
        end
      end

      // The map turns with the bucket count, so bit 0 is always the current
      // bucket, and after 256 steps it is back in place for the writes.
      S_CHECK_NEXT: begin
        bucket_d = bucket_q + 8'd1;
        map_load = 1'b1;
        map_next = {map_q[0], map_q[255:1]};
        state_d  = (bucket_q == 8'hff) ? S_WRITE_SCAN : S_CHECK_SCAN;
      end

      // Insert writes
      S_WRITE_SCAN: begin
        if (map_q[0]) begin
          op_d           = SLOT_BKT_WR_INS;
          pair_d         = 1'b1;
          write_d        = 1'b1;
          bucket_field_d = bucket_q;
          count_d        = count_q + 9'd1;
          resume_d       = S_WRITE_NEXT;
          state_d        = S_ISSUE;
        end else begin
          state_d = S_WRITE_NEXT;
        end
      end

      S_WRITE_NEXT: begin
        bucket_d = bucket_q + 8'd1;
        map_load = 1'b1;
        map_next = {map_q[0], map_q[255:1]};
        state_d  = (bucket_q == 8'hff) ? S_DONE : S_WRITE_SCAN;
      end

      // Delete
      S_DELETE_READ: begin
        op_d           = SLOT_BKT_RD;
        pair_d         = 1'b0;
        write_d        = 1'b0;
        copy_any_d     = 1'b1;
        bucket_field_d = bucket_q;
        resume_d       = S_DELETE_TEST;
        state_d        = S_ISSUE;
      end

      S_DELETE_TEST: begin
        if (found_q) begin
          op_d     = SLOT_BKT_WR_DEL;
          pair_d   = 1'b1;
          write_d  = 1'b1;
          count_d  = count_q + 9'd1;
          resume_d = S_DELETE_NEXT;
          state_d  = S_ISSUE;
        end else begin
          state_d = S_DELETE_NEXT;
        end
      end

      S_DELETE_NEXT: begin
        bucket_d = bucket_q + 8'd1;
        if (bucket_q == 8'hff) begin
          if (count_q == 9'd0) begin
            code_d = ST_NOT_FOUND;
          end
          state_d = S_DONE;
        end else begin
          state_d = S_DELETE_READ;
        end
      end

      // Table clear
      S_CLEAR: begin
        op_d           = SLOT_BKT_CLR;
        pair_d         = 1'b0;
        write_d        = 1'b1;
        bucket_field_d = bucket_q;
        count_d        = count_q + 9'd1;
        resume_d       = S_CLEAR_NEXT;
        state_d        = S_ISSUE;
      end

      S_CLEAR_NEXT: begin
        bucket_d = bucket_q + 8'd1;
        state_d  = (bucket_q == 8'hff) ? S_DONE : S_CLEAR;
      end

      S_DONE: begin
        if (settled) begin
          state_d = S_IDLE;
        end
      end

      default: begin
        state_d = S_IDLE;
      end

    endcase
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // Control, reset
  always_ff @(posedge clk_engine) begin
    if (rst) begin
      state_q      <= S_IDLE;
      req_q        <= 1'b0;
      force_q      <= 1'b0;
      pace_count_q <= 8'hff;
      settle_q     <= 4'd0;
    end else begin
      state_q      <= state_d;
      req_q        <= req_d;
      force_q      <= force_d;
      pace_count_q <= pace_count_d;
      settle_q     <= settle_d;
    end
  end

  // Data, no reset. The result is left out of the reset too, here and in
  // the gated registers below, so that a core reset just after the ack
  // cannot change what the fabric side captures.
  always_ff @(posedge clk_engine) begin
    code_q         <= code_d;
    count_q        <= count_d;
    resume_q       <= resume_d;
    pair_q         <= pair_d;
    write_q        <= write_d;
    copy_any_q     <= copy_any_d;
    copy_q         <= copy_d;
    op_q           <= op_d;
    level_field_q  <= level_field_d;
    addr_field_q   <= addr_field_d;
    bucket_field_q <= bucket_field_d;
    slot_field_q   <= slot_field_d;
    wait_left_q    <= wait_left_d;
    level_q        <= level_d;
    node_address_q <= node_address_d;
    bucket_q       <= bucket_d;
    found_q        <= found_d;
    full_q         <= full_d;
  end

  // ---------------------------------------------------------------------------
  // Gated registers
  // ---------------------------------------------------------------------------

  // Walk node, bucket map, detail and read data each load only where the
  // command sequence raises their load flag.
  logic clk_walk;
  logic clk_map;
  logic clk_detail;
  logic clk_rdata;

  clock_gate u_walk_gate (
    .clk         (clk_core),
    .enable      (engine_enable & walk_load),
    .test_enable (scan_en),
    .gated_clk   (clk_walk)
  );

  clock_gate u_map_gate (
    .clk         (clk_core),
    .enable      (engine_enable & map_load),
    .test_enable (scan_en),
    .gated_clk   (clk_map)
  );

  clock_gate u_detail_gate (
    .clk         (clk_core),
    .enable      (engine_enable & detail_load),
    .test_enable (scan_en),
    .gated_clk   (clk_detail)
  );

  clock_gate u_rdata_gate (
    .clk         (clk_core),
    .enable      (engine_enable & rdata_load),
    .test_enable (scan_en),
    .gated_clk   (clk_rdata)
  );

  always_ff @(posedge clk_walk) begin
    walk_node_q <= walk_node_next;
  end

  always_ff @(posedge clk_map) begin
    map_q <= map_next;
  end

  always_ff @(posedge clk_detail) begin
    detail_q <= detail_next;
  end

  always_ff @(posedge clk_rdata) begin
    rdata_q <= rdata_next;
  end

  // Walk stack
  // One gate serves every level, so the level select stays in front of the
  // flops. The stack changes only in the push and next states.
  logic stack_enable;
  logic clk_stack;

  assign stack_enable = (state_q == S_WALK_PUSH) | (state_q == S_WALK_NEXT);

  clock_gate u_stack_gate (
    .clk         (clk_core),
    .enable      (engine_enable & stack_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_stack)
  );

  always_ff @(posedge clk_stack) begin
    base_q   <= base_d;
    width1_q <= width1_d;
    low1_q   <= low1_d;
    high0_q  <= high0_d;
    high1_q  <= high1_d;
    index0_q <= index0_d;
    index1_q <= index1_d;
  end

  // ---------------------------------------------------------------------------
  // Default action at the merge
  // ---------------------------------------------------------------------------

  // The merge picks the default action for a miss at the output flops,
  // LATENCY - 1 cycles after the key was taken. A new default reaches the
  // merge that many cycles after it is written, so that keys taken before
  // DEFAULT_WRITE still return the old one. The delay runs on the ungated
  // clock, because the engine clock stops at the acknowledge.
  logic        default_load;
  logic        default_merge_load;
  logic [4:0]  default_delay_q;
  logic [31:0] default_merge_q;
  logic        clk_default;
  logic        clk_default_merge;

  assign default_load       = (state_q == S_DECODE) && (opcode_q == OP_DEFAULT_WRITE);
  assign default_merge_load = rst | (~default_load & (default_delay_q == 5'd1));

  clock_gate u_default_gate (
    .clk         (clk_core),
    .enable      (engine_enable & (rst | default_load)),
    .test_enable (scan_en),
    .gated_clk   (clk_default)
  );

  clock_gate u_default_merge_gate (
    .clk         (clk_core),
    .enable      (default_merge_load),
    .test_enable (scan_en),
    .gated_clk   (clk_default_merge)
  );

  always_ff @(posedge clk_default) begin
    if (rst) begin
      default_q <= 32'd0;
    end else begin
      default_q <= action_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      default_delay_q <= 5'd0;
    end else if (default_load) begin
      default_delay_q <= 5'(LATENCY - 1);
    end else if (default_delay_q != 5'd0) begin
      default_delay_q <= default_delay_q - 5'd1;
    end
  end

  always_ff @(posedge clk_default_merge) begin
    if (rst) begin
      default_merge_q <= 32'd0;
    end else begin
      default_merge_q <= default_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign upd_req      = req_q;
  assign upd_force    = force_q;
  assign upd_pair     = pair_q;
  assign upd_write    = write_q;
  assign upd_copy_any = copy_any_q;
  assign upd_copy     = copy_q;
  assign upd_op       = op_q;
  assign upd_level    = level_field_q;
  assign upd_addr     = addr_field_q;
  assign upd_bucket   = bucket_field_q;
  assign upd_slot     = slot_field_q;

  assign cmd_result     = {rdata_q, count_q, detail_q, code_q};
  assign default_action = default_merge_q;

endmodule
