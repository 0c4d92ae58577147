// ---------------------------------------------------------------------------
// gate_monitor.sv : edge counts of one clock gate
// ---------------------------------------------------------------------------

module gate_monitor (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  logic   enable_held;
  logic   test_held;
  longint closed  = 0;
  longint passed  = 0;
  longint opened  = 0;
  longint closes  = 0;
  longint unknown = 0;
  bit     was_open = 1'b0;

  // The enables are held as the cell's latch holds them, open while the
  // clock is low, so each edge is judged by what the gate sampled.
  always @(clk or enable or test_enable) begin
    if (clk === 1'b0) begin
      enable_held = enable;
      test_held   = test_enable;
    end
  end

  // Cycles by sampled enable, and closings after an open cycle
  always @(posedge clk) begin
    if (gate_check_pkg::counting) begin
      if ($isunknown({enable_held, test_held})) begin
        unknown++;
      end else if (!enable_held && !test_held) begin
        closed++;
        if (was_open) closes++;
      end
      was_open = (enable_held === 1'b1 && test_held === 1'b0);
    end
  end

  // Edges let through
  always @(posedge gated_clk) begin
    if (gate_check_pkg::counting && test_held === 1'b0) begin
      if (enable_held === 1'b0) begin
        passed++;
      end else if (enable_held === 1'b1 && gated_clk === 1'b1) begin
        opened++;
      end
    end
  end

  initial begin
    wait (gate_check_pkg::finished);
    gate_check_pkg::record($sformatf("%m"), closed, passed, opened, closes, unknown);
  end

endmodule

bind clock_gate gate_monitor u_gate_monitor (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
