// ---------------------------------------------------------------------------
// copy_request.sv : copy flag at a slot request, decode mutant
// ---------------------------------------------------------------------------

module copy_request (
  input logic clk_core,
  input logic scan_en,
  input logic engine_enable,
  input logic idle,
  input logic decode,
  input logic grant,
  input logic request,
  input logic read_copy,
  input logic copy,
  input logic busy,
  input logic ack
);

  // Copy flag as survivor 98 of seed 8 gives it, with the decode match of
  // copy_d inverted. The flag takes the command's copy in every engine
  // cycle but the decode cycle, in which the RTL loads it, and holds there.
  logic mutant_copy;

  always_ff @(posedge clk_core) begin
    if (engine_enable && !decode) begin
      mutant_copy <= read_copy;
    end
  end

  always_comb begin
    assume (!scan_en);

    mutant_copy_equal: assert (!request || mutant_copy == copy);

`ifdef NEGATIVE
    // Must fail once a request names copy 1
    false_copy_zero: assert (!request || !copy);
`endif

    // Helpers
    // the flag already holds the command's copy after the decode cycle
    copy_after_decode: assert (idle || decode || copy == read_copy);
    // a request is pending only in the grant state
    request_in_grant: assert (!request || grant);
    // outside idle the handshake is running and not acknowledged
    busy_outside_idle: assert (idle || (busy && !ack));
    // an acknowledge comes only while busy
    ack_busy: assert (!ack || busy);
  end

endmodule

bind cls_update copy_request u_copy_request (
  .clk_core      (clk_core),
  .scan_en       (scan_en),
  .engine_enable (engine_enable),
  .idle          (state_q == S_IDLE),
  .decode        (state_q == S_DECODE),
  .grant         (state_q == S_GRANT),
  .request       (req_q),
  .read_copy     (read_copy_q),
  .copy          (copy_q),
  .busy          (core_busy),
  .ack           (cmd_ack)
);
