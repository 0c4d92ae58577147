// ---------------------------------------------------------------------------
// found_return.sv : found flag at the test states, one pipeline
// ---------------------------------------------------------------------------

module found_return_slice (
  input logic clk_core,
  input logic scan_en,
  input logic pipe_enable,
  input logic bucket_return,
  input logic bucket_found,
  input logic ret_found,
  input logic engine_enable,
  input logic ret_valid,
  input logic ret_valid_q,
  input logic ret_found_q,
  input logic returning,
  input logic testing,
  input logic found,
  input logic read_pending
);

  // Found flag as mutant 100 of seed 3 gives it. The pipeline's return flag
  // clears in every pipeline cycle without a bucket return, where the RTL
  // holds it.
  logic mutant_ret_found;
  logic mutant_ret_found_q;
  logic mutant_found;

  // Whether each register last loaded from a bucket return
  logic pipe_bucket;
  logic engine_bucket;
  logic found_bucket;

  always_ff @(posedge clk_core) begin
    if (pipe_enable) begin
      mutant_ret_found <= bucket_return ? bucket_found : 1'b0;
      pipe_bucket      <= bucket_return;
    end
    if (engine_enable && ret_valid) begin
      mutant_ret_found_q <= mutant_ret_found;
      engine_bucket      <= pipe_bucket;
    end
    if (engine_enable && returning && ret_valid_q) begin
      mutant_found <= mutant_ret_found_q;
      found_bucket <= engine_bucket;
    end
  end

  always_comb begin
    assume (!scan_en);

    mutant_found_equal: assert (!testing || mutant_found == found);

`ifdef NEGATIVE
    // Must fail once a bucket read that found the index reaches a test state
    false_found_clear: assert (!testing || !found);
`endif

    // Helpers
    // each copy of the flag equals the RTL's after a bucket return, and a
    // test state follows one
    pipe_flag: assert (!pipe_bucket || mutant_ret_found == ret_found);
    engine_flag: assert (!engine_bucket || mutant_ret_found_q == ret_found_q);
    found_flag: assert (!found_bucket || mutant_found == found);
    testing_bucket: assert (!testing || found_bucket);
    // a read is in flight only while the engine waits for its return
    pending_returning: assert (!(read_pending || ret_valid_q) || returning);
  end

endmodule

module found_return_pipe
  import cls_pkg::*;
(
  input slot_op_t   op [0:16],
  input logic [2:0] level [0:10],
  input logic [5:1] node_return,
  input logic       bucket_return,
  input logic       action_return,
  input logic       ret_valid,
  input logic       busy
);

  logic slot_any;
  logic read_pending;

  // A read is pending from its entry until its return flag has left the
  // return register. Each kind is counted up to the stage that raises its
  // flag.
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

  always_comb begin
    // Helper
    // the pipeline clock runs while a slot or a return is inside
    pipe_gate_open: assert (!(slot_any || ret_valid) || busy);
  end

endmodule

module found_return_update (
  input logic       scan_en,
  input logic       idle,
  input logic       waiting,
  input logic       bucket_test_next,
  input logic [3:0] op,
  input logic       write,
  input logic       request,
  input logic       grant_state,
  input logic       ready,
  input logic       busy,
  input logic       ack
);

  always_comb begin
    assume (!scan_en);

    // Helpers
    // a slot that resumes to a test state is a bucket read
    test_after_bucket_read: assert (!(waiting && bucket_test_next) || op == 4'd3);
    // a slot is a write exactly when its code is one
    write_code: assert (!waiting || write == (op inside {4'd2, 4'd4, 4'd5, 4'd6, 4'd7, 4'd9}));
    // a request is pending only in the grant state
    request_in_grant: assert (!request || grant_state);
    // outside idle the handshake is running and not acknowledged
    busy_outside_idle: assert (idle || (busy && !ack));
    // an acknowledge comes only while busy
    ack_busy: assert (!ack || busy);
    // busy only once ready
    busy_ready: assert (!busy || ready);
  end

endmodule

// The top sees the engine's state as a number. The codes are those of its
// enum: S_RETURN 4, S_CHECK_TEST 14 and S_DELETE_TEST 19.
bind cls_slice_p1 found_return_slice u_found_return (
  .clk_core      (clk_core),
  .scan_en       (scan_en),
  .pipe_enable   (gen_pipe[0].u_pipe.pipe_enable),
  .bucket_return (gen_pipe[0].u_pipe.bucket_return),
  .bucket_found  (gen_pipe[0].u_pipe.bucket_found),
  .ret_found     (ret_found[0]),
  .engine_enable (u_update.engine_enable),
  .ret_valid     (ret_valid[0]),
  .ret_valid_q   (u_update.ret_valid_q[0]),
  .ret_found_q   (u_update.ret_found_q[0]),
  .returning     (u_update.state_q == 5'd4),
  .testing       ((u_update.state_q == 5'd14) || (u_update.state_q == 5'd19)),
  .found         (u_update.found_q),
  .read_pending  (gen_pipe[0].u_pipe.u_found_return.read_pending)
);

bind cls_pipe found_return_pipe u_found_return (
  .op            (op_q),
  .level         (level_q),
  .node_return   (node_return),
  .bucket_return (bucket_return),
  .action_return (action_return),
  .ret_valid     (ret_valid),
  .busy          (busy)
);

bind cls_update found_return_update u_found_return (
  .scan_en          (scan_en),
  .idle             (state_q == S_IDLE),
  .waiting          ((state_q == S_ISSUE) || (state_q == S_GRANT) || (state_q == S_RETURN)),
  .bucket_test_next ((resume_q == S_CHECK_TEST) || (resume_q == S_DELETE_TEST)),
  .op               (op_q),
  .write            (write_q),
  .request          (req_q),
  .grant_state      (state_q == S_GRANT),
  .ready            (core_ready),
  .busy             (core_busy),
  .ack              (cmd_ack)
);
