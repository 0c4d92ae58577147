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
  longint closed         = 0;
  longint passed         = 0;
  longint opened         = 0;
  longint closes         = 0;
  longint unknown        = 0;
  longint closed_in_unit = 0;
  bit     was_open       = 1'b0;
  bit     unit_found     = 1'b0;
  string  gate_name;
  string  unit_gate;

  initial gate_name = gate_check_pkg::scope_of($sformatf("%m"));

  // The enables are held as the cell's latch holds them, open while the
  // clock is low, so each edge is judged by what the gate sampled.
  always @(clk or enable or test_enable) begin
    if (clk === 1'b0) begin
      enable_held = enable;
      test_held   = test_enable;
      gate_check_pkg::open_now[gate_name] = (enable_held === 1'b1 || test_held === 1'b1);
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

  // A register gate whose enable includes its unit gate's is judged by the
  // cycles in which the unit gate is open, as it was when it stood behind
  // that gate. The unit gate is looked up once every gate has sampled.
  always @(posedge clk) begin
    if (gate_check_pkg::counting) begin
      if (!unit_found) begin
        unit_gate  = gate_check_pkg::unit_gate_of(gate_name);
        unit_found = 1'b1;
      end
      if (unit_gate != "" && gate_check_pkg::open_now[unit_gate] && enable_held === 1'b0 && test_held === 1'b0) begin
        closed_in_unit++;
      end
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
    gate_check_pkg::record($sformatf("%m"), closed, passed, opened, closes, unknown, unit_gate, closed_in_unit);
  end

endmodule

bind clock_gate gate_monitor u_gate_monitor (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
