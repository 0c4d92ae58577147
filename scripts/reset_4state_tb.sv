// ---------------------------------------------------------------------------
// reset_4state_tb.sv : control outputs known through and after reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_4state_tb #(
  parameter int PIPES       = 2,
  parameter int SCAN_CHAINS = 24
);

  localparam real CORE_PERIOD   = 0.709;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int  RESET_CYCLES  = 8;
  localparam int  SETTLE_CYCLES = 5;
  localparam int  CORE_AFTER    = 100;
  localparam int  FABRIC_AFTER  = 30;

  // ===========================================================================
  // Clocks, resets and idle inputs
  // ===========================================================================

  logic clk_core     = 1'b0;
  logic clk_fabric   = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_fabric_n = 1'b0;

  always #(CORE_PERIOD / 2.0)   clk_core   = ~clk_core;
  always #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;

  logic [PIPES-1:0]       res_valid;
  logic [16*PIPES-1:0]    res_tag;
  logic [PIPES-1:0]       res_hit;
  logic [10*PIPES-1:0]    res_index;
  logic [32*PIPES-1:0]    res_action;
  logic                   key_ready;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic                   upd_irq;
  logic [SCAN_CHAINS-1:0] scan_out;

  // The check script defines DESIGN_TOP as the level's top module
  `DESIGN_TOP dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .key_valid     ('0),
    .key_tuple     ('0),
    .key_tag       ('0),
    .key_ready     (key_ready),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_hit       (res_hit),
    .res_index     (res_index),
    .res_action    (res_action),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .upd_irq       (upd_irq),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Checks by clock
  // ===========================================================================

  // Sampling starts once the reset has passed its synchronizer while still
  // held, and runs on after its release.
  int  core_cycles   = 0;
  int  fabric_cycles = 0;
  int  core_samples  = 0;
  int  fabric_samples = 0;
  int  unknown       = 0;
  bit  checking      = 1'b0;
  bit  reported [string];

  function automatic void sample(string name, bit is_unknown, string value, string clock, int cycle);
    if (is_unknown) begin
      unknown++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("reset_4state: UNKNOWN %s = %s at %s cycle %0d (%0.3f ns)", name, value, clock, cycle, $realtime);
      end
    end
  endfunction

  always @(negedge clk_core) begin
    core_cycles++;
    if (checking && core_cycles > SETTLE_CYCLES) begin
      core_samples++;
      sample("key_ready", $isunknown(key_ready), $sformatf("%b", key_ready), "clk_core", core_cycles);
      sample("res_valid", $isunknown(res_valid), $sformatf("%b", res_valid), "clk_core", core_cycles);
    end
  end

  always @(negedge clk_fabric) begin
    fabric_cycles++;
    if (checking && fabric_cycles > SETTLE_CYCLES) begin
      fabric_samples++;
      sample("ahb_hreadyout", $isunknown(ahb_hreadyout), $sformatf("%b", ahb_hreadyout), "clk_fabric", fabric_cycles);
      sample("ahb_hresp", $isunknown(ahb_hresp), $sformatf("%b", ahb_hresp), "clk_fabric", fabric_cycles);
      sample("upd_irq", $isunknown(upd_irq), $sformatf("%b", upd_irq), "clk_fabric", fabric_cycles);
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_fabric);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    fork
      repeat (CORE_AFTER) @(posedge clk_core);
      repeat (FABRIC_AFTER) @(posedge clk_fabric);
    join
    @(negedge clk_fabric);

    if (core_samples == 0 || fabric_samples == 0) begin
      $error("reset_4state: FAIL, no samples taken");
    end
    else if (unknown > 0) begin
      $error("reset_4state: FAIL, %0d unknown samples", unknown);
    end
    else begin
      $display("reset_4state: PASS, %0d core and %0d fabric samples, key_ready %b res_valid %b hreadyout %b hresp %b upd_irq %b",
               core_samples, fabric_samples, key_ready, res_valid, ahb_hreadyout, ahb_hresp, upd_irq);
    end
    $finish;
  end

endmodule
