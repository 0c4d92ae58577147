// ---------------------------------------------------------------------------
// copy_flag.sv : copy flag outside idle equals its decode value
// ---------------------------------------------------------------------------

module copy_flag (
  input logic scan_en,
  input logic idle,
  input logic decode,
  input logic issue,
  input logic grant,
  input logic returning,
  input logic done,
  input logic resume_done,
  input logic read,
  input logic request,
  input logic copy_any_next,
  input logic copy_any,
  input logic ready,
  input logic busy,
  input logic ack
);

  always_comb begin
    assume (!scan_en);

    copy_next_decode: assert (idle || copy_any_next == !read);
    request_in_grant: assert (!request || grant);

`ifdef NEGATIVE
    // Must fail in the decode cycle of a READ
    false_copy_next_set: assert (idle || copy_any_next);
`endif

    // Helpers
    // the flag already holds its decode value after the decode cycle
    copy_after_decode: assert (idle || decode || copy_any == !read);
    // a READ stays in the slot states and resumes to done
    read_states: assert (!read || idle || decode || issue || grant || returning || done);
    read_resume: assert (!read || idle || decode || resume_done);
    // outside idle the handshake is running and not acknowledged
    busy_outside_idle: assert (idle || (busy && !ack));
    // an acknowledge comes only while busy
    ack_busy: assert (!ack || busy);
    // busy only once ready
    busy_ready: assert (!busy || ready);
  end

endmodule

bind cls_update copy_flag u_copy_flag (
  .scan_en       (scan_en),
  .idle          (state_q == S_IDLE),
  .decode        (state_q == S_DECODE),
  .issue         (state_q == S_ISSUE),
  .grant         (state_q == S_GRANT),
  .returning     (state_q == S_RETURN),
  .done          (state_q == S_DONE),
  .resume_done   (resume_q == S_DONE),
  .read          (opcode_q == OP_READ),
  .request       (req_q),
  .copy_any_next (copy_any_d),
  .copy_any      (copy_any_q),
  .ready         (core_ready),
  .busy          (core_busy),
  .ack           (cmd_ack)
);
