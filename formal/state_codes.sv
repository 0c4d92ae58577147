// ---------------------------------------------------------------------------
// state_codes.sv : the engine state holds a defined code
// ---------------------------------------------------------------------------

module state_codes (
  input logic       scan_en,
  input logic [4:0] state,
  input logic [4:0] resume
);

  always_comb begin
    assume (!scan_en);

    // S_DONE (23) is the last code, so codes 24 to 31 never occur
    state_code: assert (state <= 5'd23);

`ifdef NEGATIVE
    // Must fail at the first code with bit 4 set
    false_state_below_16: assert (state <= 5'd15);
`endif

    // Helper
    // the state to resume after a slot is defined
    resume_code: assert (resume <= 5'd23);
  end

endmodule

bind cls_update state_codes u_state_codes (
  .scan_en (scan_en),
  .state   (state_q),
  .resume  (resume_q)
);
