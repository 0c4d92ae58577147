// ---------------------------------------------------------------------------
// slot_codes.sv : every slot entering a pipeline has a defined code
// ---------------------------------------------------------------------------

module slot_codes_dealer (
  input logic [1:0] slot_valid,
  input logic [7:0] slot_op,
  input logic [3:0] held_op
);

  always_comb begin
    slot_code_0: assert (!slot_valid[0] || slot_op[3:0] <= 4'd10);
    slot_code_1: assert (!slot_valid[1] || slot_op[7:4] <= 4'd10);

`ifdef NEGATIVE
    // Must fail on the read half of a bucket write (code 10)
    false_slot_code_0: assert (!slot_valid[0] || slot_op[3:0] <= 4'd9);
    false_slot_code_1: assert (!slot_valid[1] || slot_op[7:4] <= 4'd9);
`endif

    // Helper
    // the code held for a forced slot is defined
    held_code: assert (held_op <= 4'd10);
  end

endmodule

module slot_codes_update (
  input logic       scan_en,
  input logic [3:0] request_op
);

  always_comb begin
    assume (!scan_en);

    // Helper
    // the engine requests only defined codes
    request_code: assert (request_op <= 4'd10);
  end

endmodule

bind cls_dealer slot_codes_dealer u_slot_codes (
  .slot_valid (in_slot_valid),
  .slot_op    (in_slot_op),
  .held_op    (op_q)
);

bind cls_update slot_codes_update u_slot_codes (
  .scan_en    (scan_en),
  .request_op (op_q)
);
