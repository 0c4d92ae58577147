// ---------------------------------------------------------------------------
// action_address.sv : action address of stage 14 equals stage 6's
// ---------------------------------------------------------------------------

module action_address_pipe
  import cls_pkg::*;
(
  input slot_op_t   op [0:16],
  input logic [9:0] addr [0:14],
  input logic       busy
);

  function automatic logic action_op(slot_op_t code);
    return (code == SLOT_ACT_RD) || (code == SLOT_ACT_WR);
  endfunction

  logic slot_any;

  always_comb begin
    slot_any = 1'b0;
    for (int stage = 0; stage <= 16; stage++) begin
      if (op[stage] != SLOT_NONE) slot_any = 1'b1;
    end
  end

  always_comb begin
    action_address_equal: assert (!action_op(op[14]) || addr[6] == addr[14]);

`ifdef NEGATIVE
    // Must fail once an action slot with an address above 0 reaches stage 14
    false_action_zero: assert (!action_op(op[14]) || addr[14] == 10'd0);
`endif

    // Helper
    // the stages shift while a slot is in flight
    pipe_gate_open: assert (!slot_any || busy);
  end

endmodule

module action_address_core (
  input logic clk,
  input logic cmd_req_async,
  input logic busy
);

  logic request_previous;
  logic busy_previous;
  logic busy_before;

  always_ff @(posedge clk) begin
    request_previous <= cmd_req_async;
    busy_previous    <= busy;
    busy_before      <= busy_previous;
  end

  // The fabric raises its request only while its synchronized busy is low,
  // which sampled busy_q two fabric edges (5 ns) earlier. With the request
  // low over that time busy_q cannot rise, so it has been low for seven
  // core periods. The proof needs three, which are assumed here.
  always_comb begin
    request_rise_idle: assume (request_previous || !cmd_req_async || !(busy || busy_previous || busy_before));
  end

endmodule

module action_address_dealer (
  input logic       forced_first,
  input logic       forced_gap,
  input logic       forced_second,
  input logic [3:0] op,
  input logic [9:0] addr,
  input logic       request,
  input logic [3:0] request_op,
  input logic [9:0] request_addr
);

  logic in_flight;

  assign in_flight = forced_first | forced_gap | forced_second;

  always_comb begin
    // Helpers
    // the engine requests with the same code and address until the unit ends
    flight_request: assert (!in_flight || request);
    flight_op: assert (!in_flight || request_op == op);
    flight_addr: assert (!in_flight || request_addr == addr);
  end

endmodule

module action_address_update
  import cls_pkg::*;
(
  input logic       scan_en,
  input logic       waiting,
  input logic       resume_done,
  input logic [3:0] op,
  input logic       request,
  input logic       grant_state,
  input logic       busy,
  input logic       ack
);

  always_comb begin
    assume (!scan_en);

    // Helpers
    // the command ends after its action slot
    action_done: assert (!(waiting && op inside {SLOT_ACT_RD, SLOT_ACT_WR}) || resume_done);
    // a request is pending only in the grant state
    request_in_grant: assert (!request || grant_state);
    // an acknowledge comes only while busy
    ack_busy: assert (!ack || busy);
  end

endmodule

bind cls_pipe action_address_pipe u_action_address (
  .op   (op_q),
  .addr (addr_q),
  .busy (busy)
);

bind cls_cmd_core action_address_core u_action_address (
  .clk           (clk),
  .cmd_req_async (cmd_req_async),
  .busy          (busy_q)
);

bind cls_dealer action_address_dealer u_action_address (
  .forced_first  (forced_first_q),
  .forced_gap    (forced_gap_q),
  .forced_second (forced_second_q),
  .op            (op_q),
  .addr          (addr_q),
  .request       (upd_req),
  .request_op    (upd_op),
  .request_addr  (upd_addr)
);

bind cls_update action_address_update u_action_address (
  .scan_en     (scan_en),
  .waiting     ((state_q == S_ISSUE) || (state_q == S_GRANT) || (state_q == S_RETURN)),
  .resume_done (resume_q == S_DONE),
  .op          (op_q),
  .request     (req_q),
  .grant_state (state_q == S_GRANT),
  .busy        (core_busy),
  .ack         (cmd_ack)
);
