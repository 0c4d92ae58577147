// ---------------------------------------------------------------------------
// cls_cmd_core.sv : core side of the command handshake
// ---------------------------------------------------------------------------

module cls_cmd_core #(
  parameter int READY_WAIT = 11
) (
  input  logic clk,
  input  logic rst,
  input  logic cmd_req_async,
  input  logic seen_down_async,
  input  logic done,
  output logic start,
  output logic engine_enable,
  output logic cmd_ack,
  output logic core_ready,
  output logic core_busy
);

  logic request;
  logic seen_down;

  // Crossings from the fabric
  sync_2ff u_sync_request (
    .clk      (clk),
    .async_in (cmd_req_async),
    .sync_out (request)
  );

  sync_2ff u_sync_seen_down (
    .clk      (clk),
    .async_in (seen_down_async),
    .sync_out (seen_down)
  );

  // ---------------------------------------------------------------------------
  // Handshake state
  // ---------------------------------------------------------------------------

  // The three outputs are the state: down (not ready), idle (ready, not
  // busy), running (busy, no ack) and acknowledged (ack).
  logic ready_q;
  logic busy_q;
  logic ack_q;

  assign start = ready_q & ~busy_q & request;

  // Confirmation wait
  // seen_down can still be high from the handshake of an earlier reset,
  // until the fabric has seen that ready and clears it. The core reads it
  // only READY_WAIT cycles after its reset, by which time any ready from
  // before the reset has reached the fabric's flag, for fabric periods up
  // to (READY_WAIT + 3) / 3 core periods.
  logic [3:0] down_wait_q;
  logic       confirmed;

  always_ff @(posedge clk) begin
    if (rst) begin
      down_wait_q <= 4'd0;
    end else if (down_wait_q != 4'(READY_WAIT)) begin
      down_wait_q <= down_wait_q + 4'd1;
    end
  end

  assign confirmed = seen_down & (down_wait_q == 4'(READY_WAIT));

  // A request still high from before a reset is never taken, because the
  // core leaves the down state only once it has seen the request low.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      busy_q  <= 1'b0;
      ack_q   <= 1'b0;
    end else if (!ready_q) begin
      if (confirmed && !request) begin
        ready_q <= 1'b1;
      end
    end else if (!busy_q) begin
      if (request) begin
        busy_q <= 1'b1;
      end
    end else if (!ack_q) begin
      if (done) begin
        ack_q <= 1'b1;
      end
    end else if (!request) begin
      ack_q  <= 1'b0;
      busy_q <= 1'b0;
    end
  end

  // Engine clock runs from the take to the ack, and through a reset
  assign engine_enable = rst | start | (busy_q & ~ack_q);

  assign cmd_ack    = ack_q;
  assign core_ready = ready_q;
  assign core_busy  = busy_q;

endmodule
