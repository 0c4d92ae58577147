// ---------------------------------------------------------------------------
// request_gap_top.sv : command handshake on two modelled clocks
// ---------------------------------------------------------------------------

// One cycle of clk is one time step. Each design clock is clk behind a gate
// cell, which the gate pass turns into an enable. The core clock has an
// edge every 2 * CORE_HALF steps. A fabric edge comes FABRIC_MIN to
// FABRIC_MAX steps after the one before, as a free input picks, and can
// fall in the step of a core edge.
module request_gap_top #(
  parameter int CORE_HALF  = 1,
  parameter int FABRIC_MIN = 5,
  parameter int FABRIC_MAX  = 9,
  parameter bit CORE_RESETS = 1'b1,
  parameter int READY_WAIT  = 11
) (
  input  logic         clk,
  input  logic         fabric_early,
  input  logic         rst_core_n_free,
  input  logic         rst_fabric_n_free,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  input  logic         done,
  input  logic [197:0] cmd_result
);

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic [3:0] core_steps;
  logic       core_edge;

  assign core_edge = (core_steps == 4'(2 * CORE_HALF - 1));

  always_ff @(posedge clk) begin
    core_steps <= core_edge ? 4'd0 : core_steps + 4'd1;
  end

  logic [4:0] fabric_steps;
  logic       fabric_edge;

  assign fabric_edge = (fabric_steps + 5'd1 >= 5'(FABRIC_MIN))
                     && (fabric_early || (fabric_steps + 5'd1 >= 5'(FABRIC_MAX)));

  always_ff @(posedge clk) begin
    fabric_steps <= fabric_edge ? 5'd0 : fabric_steps + 5'd1;
  end

  logic clk_core;
  logic clk_fabric;

  ICGx1_ASAP7_75t_R u_core_clock (
    .CLK  (clk),
    .ENA  (core_edge),
    .SE   (1'b0),
    .GCLK (clk_core)
  );

  ICGx1_ASAP7_75t_R u_fabric_clock (
    .CLK  (clk),
    .ENA  (fabric_edge),
    .SE   (1'b0),
    .GCLK (clk_fabric)
  );

  always_comb begin
    // Helpers
    // the step counters stay inside their periods
    core_steps_range: assert (core_steps < 4'(2 * CORE_HALF));
    fabric_steps_range: assert (fabric_steps < 5'(FABRIC_MAX));
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Both resets start asserted. Each stays low for at least four edges of
  // its own clock, the shortest reset that the interface allows. Without
  // CORE_RESETS the core reset is the one at the start alone.
  logic       rst_core_n;
  logic       rst_fabric_n;
  logic [2:0] core_reset_edges;
  logic [2:0] fabric_reset_edges;
  logic [2:0] core_edges_next;
  logic [2:0] fabric_edges_next;

  assign core_edges_next   = rst_core_n ? 3'd0
                           : core_reset_edges + 3'(core_edge && core_reset_edges != 3'd7);
  assign fabric_edges_next = rst_fabric_n ? 3'd0
                           : fabric_reset_edges + 3'(fabric_edge && fabric_reset_edges != 3'd7);

  // The edge that ends a step samples the reset of that step, so the reset
  // may rise once four edges have sampled it low.
  always_ff @(posedge clk) begin
    core_reset_edges   <= core_edges_next;
    fabric_reset_edges <= fabric_edges_next;
    if (!rst_core_n && core_edges_next < 3'd4) begin
      rst_core_n <= 1'b0;
    end else if (rst_core_n && !CORE_RESETS) begin
      rst_core_n <= 1'b1;
    end else begin
      rst_core_n <= rst_core_n_free;
    end
    rst_fabric_n       <= (!rst_fabric_n && fabric_edges_next < 3'd4) ? 1'b0 : rst_fabric_n_free;
  end

`ifndef BARE
  // Helpers
  // the reset synchronizers hold the edges that sampled the reset low
  always_comb begin
    core_reset_first: assert (rst_core_n || core_reset_edges < 3'd1 || !u_rst_core.stage1_q);
    core_reset_second: assert (rst_core_n || core_reset_edges < 3'd2 || !u_rst_core.stage2_q);
    fabric_reset_first: assert (rst_fabric_n || fabric_reset_edges < 3'd1 || !u_rst_fabric.stage1_q);
    fabric_reset_second: assert (rst_fabric_n || fabric_reset_edges < 3'd2 || !u_rst_fabric.stage2_q);
  end
`endif

  // ===========================================================================
  // Design
  // ===========================================================================

  logic rst_core;
  logic rst_fabric;
  logic cmd_req;
  logic seen_down;
  logic cmd_ack;
  logic core_ready;
  logic core_busy;

  reset_sync u_rst_core (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .rst_sync    (rst_core)
  );

  reset_sync u_rst_fabric (
    .clk         (clk_fabric),
    .rst_n_async (rst_fabric_n),
    .rst_sync    (rst_fabric)
  );

  cls_ahb u_ahb (
    .clk_fabric       (clk_fabric),
    .rst              (rst_fabric),
    .scan_en          (1'b0),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (),
    .ahb_hreadyout    (),
    .ahb_hresp        (),
    .upd_irq          (),
    .cmd_req          (cmd_req),
    .cmd_operands     (),
    .seen_down        (seen_down),
    .cmd_ack_async    (cmd_ack),
    .core_ready_async (core_ready),
    .core_busy_async  (core_busy),
    .cmd_result       (cmd_result)
  );

  cls_cmd_core #(
    .READY_WAIT (READY_WAIT)
  ) u_cmd_core (
    .clk             (clk_core),
    .rst             (rst_core),
    .cmd_req_async   (cmd_req),
    .seen_down_async (seen_down),
    .done            (done),
    .start           (),
    .engine_enable   (),
    .cmd_ack         (cmd_ack),
    .core_ready      (core_ready),
    .core_busy       (core_busy)
  );

`ifndef BARE
  // Whether a fabric reset has come since the core last was idle
  logic fabric_reset_seen;

  always_ff @(posedge clk) begin
    if (rst_fabric) begin
      fabric_reset_seen <= 1'b1;
    end else if (!core_busy) begin
      fabric_reset_seen <= 1'b0;
    end
  end

  // Helpers
  // a command that the core runs is still requested unless a fabric reset
  // came, and with the one core reset the fabric sees core_ready only once
  // it is up for good
  always_comb begin
    running_requested: assert (!(core_busy && !cmd_ack) || cmd_req || fabric_reset_seen);
    if (!CORE_RESETS) begin
      ready_for_good: assert (!(u_ahb.u_sync_ready.stage1_q || u_ahb.ready_seen) || core_ready);
    end
  end
`endif

endmodule
