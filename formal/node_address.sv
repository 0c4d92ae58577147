// ---------------------------------------------------------------------------
// node_address.sv : level 5 slot address of stage 0 equals stage 8's
// ---------------------------------------------------------------------------

module node_address_pipe
  import cls_pkg::*;
(
  input slot_op_t   op [0:16],
  input logic [2:0] level [0:10],
  input logic [9:0] addr [0:14],
  input logic [5:1] node_return,
  input logic       bucket_return,
  input logic       action_return,
  input logic       ret_valid,
  input logic       busy
);

  logic level5_slot;
  logic slot_any;
  logic read_pending;

  // A read is pending from its entry until its return flag has left the
  // return register, as in job found_return.
  always_comb begin
    slot_any = (|node_return) | bucket_return | action_return;
    for (int stage = 0; stage < 16; stage++) begin
      if (op[stage] != SLOT_NONE) slot_any = 1'b1;
    end
    read_pending = (|node_return) | bucket_return | action_return | ret_valid;
    for (int stage = 0; stage <= 9; stage++) begin
      if (op[stage] == SLOT_NODE_RD && level[stage] >= 3'((stage + 2) / 2) && level[stage] <= 3'd5) read_pending = 1'b1;
    end
    for (int stage = 0; stage <= 12; stage++) begin
      if (op[stage] == SLOT_BKT_RD) read_pending = 1'b1;
    end
    for (int stage = 0; stage <= 15; stage++) begin
      if (op[stage] == SLOT_ACT_RD) read_pending = 1'b1;
    end
  end

  assign level5_slot = ((op[8] == SLOT_NODE_RD) || (op[8] == SLOT_NODE_WR)) && (level[8] == 3'd5);

  always_comb begin
    node_address_equal: assert (!level5_slot || addr[0][8:0] == addr[8][8:0]);

`ifdef NEGATIVE_NODE
    // Must fail once a level 5 slot with an address above 0 reaches stage 8
    false_node_zero: assert (!level5_slot || addr[8][8:0] == 9'd0);
`endif

    // Helper
    // the pipeline clock runs while a slot or a return is inside
    return_gate_open: assert (!(slot_any || ret_valid) || busy);
  end

endmodule

module node_address_dealer (
  input logic forced_first,
  input logic forced_gap,
  input logic forced_second,
  input logic pair,
  input logic request_pair,
  input logic request_write
);

  logic in_flight;

  assign in_flight = forced_first | forced_gap | forced_second;

  always_comb begin
    // Helpers
    // the engine requests with the same pair flag until the unit ends
    flight_pair: assert (!in_flight || pair == request_pair);
    second_pair: assert (!(forced_gap || forced_second) || pair);
    // a pair is always a write
    pair_write: assert (!request_pair || request_write);
  end

endmodule

module node_address_update
  import cls_pkg::*;
(
  input logic       idle,
  input logic       waiting,
  input logic       returning,
  input logic [3:0] op,
  input logic       write,
  input logic       resume_done,
  input logic       resume_walk,
  input logic       ready,
  input logic       busy,
  input logic       ack
);

  always_comb begin
    // Helpers
    // a slot is a write exactly when its code is one
    write_code: assert (!waiting || write == (op inside {SLOT_NODE_WR, SLOT_BKT_WR_INS, SLOT_BKT_WR_DEL, SLOT_BKT_WR_SLOT,
                                                   SLOT_BKT_CLR, SLOT_ACT_WR}));
    // a node write ends the command, and a node read ends it or goes on
    // with the walk
    node_write_done: assert (!(waiting && op == SLOT_NODE_WR) || resume_done);
    node_read_resume: assert (!(waiting && op == SLOT_NODE_RD) || resume_done || resume_walk);
    // outside idle the handshake is running and not acknowledged
    busy_outside_idle: assert (idle || (busy && !ack));
    // busy only once ready
    busy_ready: assert (!busy || ready);
  end

endmodule

module node_address_engine #(
  parameter int PIPES = 2
) (
  input logic [PIPES-1:0] read_pending,
  input logic [PIPES-1:0] ret_valid_q,
  input logic             returning
);

  // At one pipeline both bits name pipeline 0, and ret_valid_q is widened.
  always_comb begin
    // Helper
    // a read is in flight only while the engine waits for its return
    pending_returning: assert (!((|read_pending) || (|ret_valid_q)) || returning);
  end

endmodule

bind cls_pipe node_address_pipe u_node_address (
  .op            (op_q),
  .level         (level_q),
  .addr          (addr_q),
  .node_return   (node_return),
  .bucket_return (bucket_return),
  .action_return (action_return),
  .ret_valid     (ret_valid),
  .busy          (busy)
);

bind cls_dealer node_address_dealer u_node_address (
  .forced_first  (forced_first_q),
  .forced_gap    (forced_gap_q),
  .forced_second (forced_second_q),
  .pair          (pair_q),
  .request_pair  (upd_pair),
  .request_write (upd_write)
);

bind cls_update node_address_update u_node_address (
  .idle        (state_q == S_IDLE),
  .waiting     ((state_q == S_ISSUE) || (state_q == S_GRANT) || (state_q == S_RETURN)),
  .returning   (state_q == S_RETURN),
  .op          (op_q),
  .write       (write_q),
  .resume_done (resume_q == S_DONE),
  .resume_walk (resume_q == S_WALK_NODE),
  .ready       (core_ready),
  .busy        (core_busy),
  .ack         (cmd_ack)
);

bind update_dealer_pipe node_address_engine #(
  .PIPES (2)
) u_node_address (
  .read_pending ({gen_all.gen_pipe[LAST].u_pipe.u_node_address.read_pending,
                  gen_all.gen_pipe[0].u_pipe.u_node_address.read_pending}),
  .ret_valid_q  (u_update.ret_valid_q),
  .returning    (u_update.u_node_address.returning)
);
