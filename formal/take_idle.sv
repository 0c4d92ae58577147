// ---------------------------------------------------------------------------
// take_idle.sv : a command is taken only in the idle state
// ---------------------------------------------------------------------------

module take_idle (
  input logic scan_en,
  input logic start,
  input logic idle,
  input logic ready,
  input logic busy,
  input logic ack
);

  always_comb begin
    assume (!scan_en);

    take_in_idle: assert (!start || idle);

`ifdef NEGATIVE
    // Must fail at the first take
    false_no_take_in_idle: assert (!(start && idle));
`endif

    // Helpers
    // outside idle the handshake is running and not acknowledged
    busy_outside_idle: assert (idle || (busy && !ack));
    // an acknowledge comes only while busy
    ack_busy: assert (!ack || busy);
    // busy only once ready
    busy_ready: assert (!busy || ready);
  end

endmodule

bind cls_update take_idle u_take_idle (
  .scan_en (scan_en),
  .start   (start),
  .idle    (state_q == S_IDLE),
  .ready   (core_ready),
  .busy    (core_busy),
  .ack     (cmd_ack)
);
