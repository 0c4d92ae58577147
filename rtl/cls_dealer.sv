// ---------------------------------------------------------------------------
// cls_dealer.sv : key dealer and update slot insertion
// ---------------------------------------------------------------------------

module cls_dealer #(
  parameter int PIPES = 2
) (
  input  logic                  clk_core,
  input  logic                  rst,
  input  logic                  scan_en,

  // Key stream
  input  logic [PIPES-1:0]      key_valid,
  input  logic [104*PIPES-1:0]  key_tuple,
  input  logic [16*PIPES-1:0]   key_tag,
  output logic                  key_ready,

  // Slot requests from the update engine
  input  logic                  upd_req,
  input  logic                  upd_force,
  input  logic                  upd_pair,
  input  logic                  upd_write,
  input  logic                  upd_copy_any,
  input  logic                  upd_copy,
  input  logic [3:0]            upd_op,
  input  logic [2:0]            upd_level,
  input  logic [9:0]            upd_addr,
  input  logic [7:0]            upd_bucket,
  input  logic [2:0]            upd_slot,
  output logic                  upd_grant,

  // Pipeline entries
  output logic [PIPES-1:0]      gate_hint,
  output logic [PIPES-1:0]      slot_hint,
  output logic [PIPES-1:0]      in_key_valid,
  output logic [104*PIPES-1:0]  in_key,
  output logic [16*PIPES-1:0]   in_tag,
  output logic [PIPES-1:0]      in_lane,
  output logic [PIPES-1:0]      in_slot_valid,
  output logic [4*PIPES-1:0]    in_slot_op,
  output logic [3*PIPES-1:0]    in_slot_level,
  output logic [10*PIPES-1:0]   in_slot_addr,
  output logic [8*PIPES-1:0]    in_slot_bucket,
  output logic [3*PIPES-1:0]    in_slot_index
);

  import cls_pkg::*;

  localparam int PIPE_W = (PIPES > 1) ? $clog2(PIPES) : 1;

  // ===========================================================================
  // Key dealing
  // ===========================================================================

  logic                     key_ready_q;
  logic [PIPE_W-1:0]        next_pipe_q;
  logic [PIPE_W-1:0]        next_pipe_d;
  logic [PIPES*PIPES-1:0]   route;

  // Route matrix
  // route[PIPES*pipe + lane] is set when the key offered on the lane is the
  // pipeline's next key. It ignores key_ready so that the wide data
  // multiplexer is steered by key_valid and the pointer alone.
  always_comb begin
    logic [PIPE_W:0] target;

    route  = '0;
    target = {1'b0, next_pipe_q};
    for (int lane = 0; lane < PIPES; lane++) begin
      if (key_valid[lane]) begin
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          if (target == (PIPE_W+1)'(pipe)) begin
            route[PIPES*pipe + lane] = 1'b1;
          end
        end
        target = target + 1'b1;
        if (target >= (PIPE_W+1)'(PIPES)) begin
          target = target - (PIPE_W+1)'(PIPES);
        end
      end
    end
    next_pipe_d = target[PIPE_W-1:0];
  end

  // Key steering
  always_comb begin
    in_key_valid = '0;
    in_key       = '0;
    in_tag       = '0;
    in_lane      = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int lane = 0; lane < PIPES; lane++) begin
        if (route[PIPES*pipe + lane]) begin
          in_key_valid[pipe]        = key_ready_q;
          in_key[104*pipe +: 104]   = in_key[104*pipe +: 104] | key_tuple[104*lane +: 104];
          in_tag[16*pipe +: 16]     = in_tag[16*pipe +: 16] | key_tag[16*lane +: 16];
          in_lane[pipe]             = in_lane[pipe] | (lane != 0);
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      next_pipe_q <= '0;
    end else if (key_ready_q) begin
      next_pipe_q <= next_pipe_d;
    end
  end

  // ===========================================================================
  // Forced slots
  // ===========================================================================

  logic        forced_first_q;
  logic        forced_gap_q;
  logic        forced_second_q;
  logic        forced_idle;
  logic        forced_accept;

  logic        pair_q;
  logic        write_q;
  logic        copy_any_q;
  logic        copy_q;
  logic [3:0]  op_q;
  logic [2:0]  level_q;
  logic [9:0]  addr_q;
  logic [7:0]  bucket_q;
  logic [2:0]  slot_q;

  assign forced_idle   = ~forced_first_q & ~forced_gap_q & ~forced_second_q;
  assign forced_accept = forced_idle & upd_req & upd_force & ~rst;

  // Sequence and key_ready
  // A single takes the cycle after the request is seen. A pair takes that
  // cycle and the one two later, with keys flowing in the cycle between.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      forced_first_q  <= 1'b0;
      forced_gap_q    <= 1'b0;
      forced_second_q <= 1'b0;
      key_ready_q     <= 1'b0;
    end else begin
      forced_first_q  <= forced_accept;
      forced_gap_q    <= forced_first_q & pair_q;
      forced_second_q <= forced_gap_q;
      key_ready_q     <= ~forced_accept & ~forced_gap_q;
    end
  end

  // Request fields
  logic clk_request;

  clock_gate u_request_gate (
    .clk         (clk_core),
    .enable      (forced_accept),
    .test_enable (scan_en),
    .gated_clk   (clk_request)
  );

  always_ff @(posedge clk_request) begin
    pair_q     <= upd_pair;
    write_q    <= upd_write;
    copy_any_q <= upd_copy_any;
    copy_q     <= upd_copy;
    op_q       <= upd_op;
    level_q    <= upd_level;
    addr_q     <= upd_addr;
    bucket_q   <= upd_bucket;
    slot_q     <= upd_slot;
  end

  assign key_ready = key_ready_q;

  // ===========================================================================
  // Slot placement
  // ===========================================================================

  logic [PIPES-1:0] bubble_pick;
  logic [PIPES-1:0] forced_pick;
  logic             bubble_request;
  logic             forced_slot;
  logic [3:0]       slot_op;
  logic [2:0]       slot_level;
  logic [9:0]       slot_addr;
  logic [7:0]       slot_bucket;
  logic [2:0]       slot_index;

  // Bubble reads
  assign bubble_request = forced_idle & upd_req & ~upd_force & ~upd_write & ~rst;

  always_comb begin
    logic taken;

    bubble_pick = '0;
    taken       = 1'b0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (bubble_request && !in_key_valid[pipe] && !taken
          && (upd_copy_any || PIPES == 1 || upd_copy == pipe[0])) begin
        bubble_pick[pipe] = 1'b1;
        taken             = 1'b1;
      end
    end
  end

  // Forced slot targets
  // Writes go to every copy. A forced read goes to its own copy only.
  assign forced_slot = forced_first_q | forced_second_q;

  always_comb begin
    forced_pick = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (write_q) begin
        forced_pick[pipe] = forced_slot;
      end else if (copy_any_q || PIPES == 1) begin
        forced_pick[pipe] = forced_slot & (pipe == 0);
      end else begin
        forced_pick[pipe] = forced_slot & (copy_q == pipe[0]);
      end
    end
  end

  // Slot fields
  // The first slot of a pair reads the bucket that the second one writes.
  always_comb begin
    if (forced_slot) begin
      slot_op     = (forced_first_q && pair_q) ? SLOT_BKT_RD_PAIR : op_q;
      slot_level  = level_q;
      slot_addr   = addr_q;
      slot_bucket = bucket_q;
      slot_index  = slot_q;
    end else begin
      slot_op     = upd_op;
      slot_level  = upd_level;
      slot_addr   = upd_addr;
      slot_bucket = upd_bucket;
      slot_index  = upd_slot;
    end
  end

  assign in_slot_valid  = bubble_pick | forced_pick;
  assign in_slot_op     = {PIPES{slot_op}};
  assign in_slot_level  = {PIPES{slot_level}};
  assign in_slot_addr   = {PIPES{slot_addr}};
  assign in_slot_bucket = {PIPES{slot_bucket}};
  assign in_slot_index  = {PIPES{slot_index}};

  assign upd_grant = (|bubble_pick) | (forced_first_q & ~pair_q) | forced_second_q;

  // Clock gate hints
  // A slot enters only on a bubble read, which needs upd_req, or in a
  // forced slot, so slot_hint comes from flops alone.
  assign gate_hint = {PIPES{(|key_valid) | upd_req}};
  assign slot_hint = {PIPES{upd_req | forced_first_q | forced_second_q}};

endmodule
