// ---------------------------------------------------------------------------
// scan_shift_tb.sv : shift through every scan chain of a netlist
// ---------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  localparam real PERIOD     = 10.0;
  localparam int  MAX_REPORT = 20;

  logic shift_clock = 1'b0;
  logic scan_en     = 1'b1;

  // CHAINS, MAX_LENGTH, LENGTH, the netlist instance and flop_output, as
  // written for this netlist by scan_shift_sim.py.
  `include "scan_shift_chains.svh"

  always #(PERIOD / 2.0) shift_clock = ~shift_clock;

  // ===========================================================================
  // Chain model
  // ===========================================================================

  // Each SDFH stores its SI and drives QN, so the stored bit inverts from one
  // position to the next.
  logic model [CHAINS][MAX_LENGTH];
  int   errors = 0;

  task automatic shift_model();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = LENGTH[chain] - 1; position > 0; position--) begin
        model[chain][position] = !model[chain][position - 1];
      end
      model[chain][0] = scan_in[chain];
    end
  endtask

  task automatic report(string what, int chain, int position, logic seen, logic wanted);
    errors++;
    if (errors <= MAX_REPORT) begin
      $display("scan_shift: MISMATCH %s chain %0d position %0d seen %b wanted %b",
               what, chain, position, seen, wanted);
    end
  endtask

  // ===========================================================================
  // Load, compare, unload
  // ===========================================================================

  initial begin
    scan_in = '0;

    repeat (MAX_LENGTH) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom_range(0, 1));
      end
      @(posedge shift_clock);
      shift_model();
    end

    @(negedge shift_clock);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (flop_output[chain][position] !== !model[chain][position]) begin
          report("flop", chain, position, flop_output[chain][position], !model[chain][position]);
        end
      end
    end

    repeat (MAX_LENGTH) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (scan_out[chain] !== !model[chain][LENGTH[chain] - 1]) begin
          report("scan_out", chain, LENGTH[chain] - 1, scan_out[chain], !model[chain][LENGTH[chain] - 1]);
        end
        scan_in[chain] = 1'($urandom_range(0, 1));
      end
      @(posedge shift_clock);
      shift_model();
      @(negedge shift_clock);
    end

    // scan_out gated by scan_en
    scan_en = 1'b0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out[chain] !== 1'b0) begin
        report("gate", chain, LENGTH[chain] - 1, scan_out[chain], 1'b0);
      end
    end

    if (errors > 0) begin
      $error("scan_shift: FAIL, %0d mismatches", errors);
    end
    else begin
      $display("scan_shift: PASS, %0d chains shifted %0d cycles in and out, scan_out low without scan_en",
               CHAINS, MAX_LENGTH);
    end
    $finish;
  end

endmodule
