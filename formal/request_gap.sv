// ---------------------------------------------------------------------------
// request_gap.sv : request rise at least three core cycles after busy
// ---------------------------------------------------------------------------

module request_gap_core (
  input logic clk,
  input logic ready,
  input logic cmd_req_async,
  input logic busy,
  input logic ack
);

  // Each flop takes the value that the request synchronizer's first flop
  // takes at the same edge, so a rise is counted in the core cycle in
  // which the core first samples it.
  logic       request_previous;
  logic       busy_previous;
  logic       busy_before;
  logic       early_rise_q;
  logic [3:0] quiet_q;
  logic [3:0] quiet_next;
  logic       rise;

  assign rise       = cmd_req_async && !request_previous;
  assign quiet_next = busy ? 4'd0 : ((quiet_q == 4'd15) ? quiet_q : quiet_q + 4'd1);

  always_ff @(posedge clk) begin
    request_previous <= cmd_req_async;
    busy_previous    <= busy;
    busy_before      <= busy_previous;
    early_rise_q     <= rise && (busy || busy_previous || busy_before);
    quiet_q          <= quiet_next;
  end

  // The term of the action_address assumption, taken one edge late
  always_comb begin
    request_rise_idle: assert (!early_rise_q);

`ifndef BARE
    // Helpers
    // busy only once ready, and an acknowledge only while busy
    busy_ready: assert (!busy || ready);
    ack_busy: assert (!ack || busy);
`endif
  end

`ifdef NEGATIVE
  // Must fail once a request rises within seven core cycles of busy falling
  logic short_rise_q;

  always_ff @(posedge clk) begin
    short_rise_q <= rise && (quiet_next < 4'd7);
  end

  always_comb begin
    false_request_seven: assert (!short_rise_q);
  end
`endif

endmodule

module request_gap_fabric (
  input logic request,
  input logic drain,
  input logic seen_down
);

`ifndef BARE
  always_comb begin
    // Helpers
    // the request, the drain and seen_down exclude each other
    request_drain: assert (!(request && drain));
    request_seen_down: assert (!(request && seen_down));
  end
`endif

endmodule

bind cls_ahb request_gap_fabric u_request_gap (
  .request   (request_q),
  .drain     (drain_q),
  .seen_down (seen_down_q)
);

bind cls_cmd_core request_gap_core u_request_gap (
  .clk           (clk),
  .ready         (ready_q),
  .cmd_req_async (cmd_req_async),
  .busy          (busy_q),
  .ack           (ack_q)
);
