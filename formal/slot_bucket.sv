// ---------------------------------------------------------------------------
// slot_bucket.sv : bucket field of stage 8 equals stage 10's
// ---------------------------------------------------------------------------

module slot_bucket_pipe
  import cls_pkg::*;
(
  input slot_op_t   op [0:16],
  input logic [7:0] bucket [0:10],
  input logic [7:0] in_bucket,
  input logic       slot_busy,
  input logic       busy
);

  function automatic logic bucket_op(slot_op_t code);
    return code inside {SLOT_BKT_RD, SLOT_BKT_RD_PAIR, SLOT_BKT_WR_INS, SLOT_BKT_WR_DEL, SLOT_BKT_WR_SLOT,
                        SLOT_BKT_CLR};
  endfunction

  logic slot_early;
  logic slot_any;

  always_comb begin
    slot_early = 1'b0;
    slot_any   = 1'b0;
    for (int stage = 0; stage <= 16; stage++) begin
      if (op[stage] != SLOT_NONE) begin
        slot_any = 1'b1;
        if (stage <= 13) slot_early = 1'b1;
      end
    end
  end

  always_comb begin
    slot_bucket_equal: assert (!bucket_op(op[10]) || bucket[8] == bucket[10]);

`ifdef NEGATIVE
    // Must fail once a bucket slot with a bucket above 0 reaches stage 10
    false_bucket_zero: assert (!bucket_op(op[10]) || bucket[10] == 8'd0);
`endif

    // Helpers
    // the dealer offers the field of a bucket slot for the two cycles after it entered
    offer_stage0: assert (!bucket_op(op[0]) || in_bucket == bucket[0]);
    offer_stage1: assert (!bucket_op(op[1]) || in_bucket == bucket[1]);
    // the slot fields and the stages shift while a slot is in flight
    slot_gate_open: assert (!slot_early || slot_busy);
    pipe_gate_open: assert (!slot_any || busy);
  end

  // a bucket slot two stages on carries the field of the stage behind it
  for (genvar stage = 0; stage < 8; stage++) begin : gen_pair
    always_comb begin
      stage_pair: assert (!bucket_op(op[stage+2]) || bucket[stage] == bucket[stage+2]);
    end
  end

endmodule

module slot_bucket_dealer (
  input logic       forced_first,
  input logic       forced_gap,
  input logic       forced_second,
  input logic       pair,
  input logic [7:0] bucket,
  input logic       request,
  input logic       request_pair,
  input logic [7:0] request_bucket
);

  logic in_flight;

  assign in_flight = forced_first | forced_gap | forced_second;

  always_comb begin
    // Helpers
    // the engine requests with the same bucket and pair flag until the unit ends
    flight_request: assert (!in_flight || request);
    flight_bucket: assert (!in_flight || request_bucket == bucket);
    flight_pair: assert (!in_flight || pair == request_pair);
    second_pair: assert (!(forced_gap || forced_second) || pair);
  end

endmodule

module slot_bucket_update (
  input logic       scan_en,
  input logic       request,
  input logic       grant_state,
  input logic [7:0] bucket_next,
  input logic [7:0] bucket,
  input logic       resume_sets_bucket
);

  always_comb begin
    assume (!scan_en);

    // Helpers
    // a request is pending only in the grant state
    request_in_grant: assert (!request || grant_state);
    // the bucket field holds while a request is pending
    request_bucket_next: assert (!request || bucket_next == bucket);
    // the state after a slot's grant never sets the bucket field
    resume_keeps_bucket: assert (!resume_sets_bucket);
  end

endmodule

bind cls_pipe slot_bucket_pipe u_slot_bucket (
  .op        (op_q),
  .bucket    (bucket_q),
  .in_bucket (in_slot_bucket),
  .slot_busy (slot_busy),
  .busy      (busy)
);

bind cls_dealer slot_bucket_dealer u_slot_bucket (
  .forced_first   (forced_first_q),
  .forced_gap     (forced_gap_q),
  .forced_second  (forced_second_q),
  .pair           (pair_q),
  .bucket         (bucket_q),
  .request        (upd_req),
  .request_pair   (upd_pair),
  .request_bucket (upd_bucket)
);

bind cls_update slot_bucket_update u_slot_bucket (
  .scan_en            (scan_en),
  .request            (req_q),
  .grant_state        (state_q == S_GRANT),
  .bucket_next        (bucket_field_d),
  .bucket             (bucket_field_q),
  .resume_sets_bucket ((resume_q == S_DECODE) || (resume_q == S_CHECK_SCAN) || (resume_q == S_WRITE_SCAN)
                       || (resume_q == S_DELETE_READ) || (resume_q == S_CLEAR))
);
