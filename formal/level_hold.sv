// ---------------------------------------------------------------------------
// level_hold.sv : forced slot level held from request to slot
// ---------------------------------------------------------------------------

module level_hold_dealer (
  input logic       clk_core,
  input logic       forced_accept,
  input logic       forced_first,
  input logic       forced_gap,
  input logic       forced_second,
  input logic       pair,
  input logic [2:0] level,
  input logic       request,
  input logic       request_pair,
  input logic [2:0] request_level
);

  // Level register as mutant 105 loads it, in every cycle but the accept
  logic [2:0] mutant_level;

  always_ff @(posedge clk_core) begin
    if (!forced_accept) begin
      mutant_level <= request_level;
    end
  end

  logic in_flight;

  assign in_flight = forced_first | forced_gap | forced_second;

  always_comb begin
    mutant_level_equal: assert (!in_flight || mutant_level == level);

`ifdef NEGATIVE
    // Must fail at the first forced slot of a node above the root
    false_level_zero: assert (!in_flight || level == 3'd0);
`endif

    // Helpers
    // the mutant's register already holds the level of a pending request
    request_level_held: assert (!request || mutant_level == request_level);
    // the engine requests with the same level and pair flag until the unit ends
    flight_request: assert (!in_flight || request);
    flight_level: assert (!in_flight || request_level == level);
    flight_pair: assert (!in_flight || pair == request_pair);
    second_pair: assert (!(forced_gap || forced_second) || pair);
  end

endmodule

module level_hold_update (
  input logic       scan_en,
  input logic       request,
  input logic       grant_state,
  input logic [2:0] level_next,
  input logic [2:0] level
);

  always_comb begin
    assume (!scan_en);

    // Helpers
    // a request is pending only in the grant state
    request_in_grant: assert (!request || grant_state);
    // the level field holds while a request is pending
    request_level_next: assert (!request || level_next == level);
  end

endmodule

bind cls_dealer level_hold_dealer u_level_hold (
  .clk_core      (clk_core),
  .forced_accept (forced_accept),
  .forced_first  (forced_first_q),
  .forced_gap    (forced_gap_q),
  .forced_second (forced_second_q),
  .pair          (pair_q),
  .level         (level_q),
  .request       (upd_req),
  .request_pair  (upd_pair),
  .request_level (upd_level)
);

bind cls_update level_hold_update u_level_hold (
  .scan_en     (scan_en),
  .request     (req_q),
  .grant_state (state_q == S_GRANT),
  .level_next  (level_field_d),
  .level       (level_field_q)
);
