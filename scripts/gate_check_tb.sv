// ---------------------------------------------------------------------------
// gate_check_tb.sv : idle, keys and commands for the clock gate check
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module gate_check_tb #(
  parameter int PIPES       = 2,
  parameter int SCAN_CHAINS = 24
);

  localparam real CORE_PERIOD   = 0.709;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int  RESET_CYCLES  = 8;
  localparam int  IDLE_CYCLES   = 400;
  localparam int  SCAN_CYCLES   = 16;
  localparam int  MIN_CLOSED    = 100;
  localparam int  POLL_LIMIT    = 20000;

  localparam logic [11:0] REG_CMD     = 12'h008;
  localparam logic [11:0] REG_STATUS  = 12'h00C;
  localparam logic [11:0] REG_COUNT   = 12'h014;
  localparam logic [11:0] REG_ADDR    = 12'h020;
  localparam logic [11:0] REG_ACTION  = 12'h024;
  localparam logic [11:0] REG_NODE_LO = 12'h028;
  localparam logic [11:0] REG_NODE_HI = 12'h02C;
  localparam logic [11:0] REG_RULE0   = 12'h030;
  localparam logic [11:0] REG_LIMIT   = 12'h044;

  localparam logic [3:0] OP_NODE_WRITE    = 4'd1;
  localparam logic [3:0] OP_ACTION_WRITE  = 4'd2;
  localparam logic [3:0] OP_RULE_INSERT   = 4'd4;
  localparam logic [3:0] OP_RULE_DELETE   = 4'd5;
  localparam logic [3:0] OP_TABLE_CLEAR   = 4'd6;
  localparam logic [3:0] OP_READ          = 4'd7;
  localparam logic [3:0] OP_DEFAULT_WRITE = 4'd8;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk_core     = 1'b0;
  logic clk_fabric   = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic scan_en      = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  // The fabric clock starts late so that its edges drift against the core's
  initial begin
    #0.4;
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic [PIPES-1:0]       key_valid = '0;
  logic [104*PIPES-1:0]   key_tuple = '0;
  logic [16*PIPES-1:0]    key_tag   = '0;
  logic                   key_ready;
  logic [PIPES-1:0]       res_valid;
  logic [16*PIPES-1:0]    res_tag;
  logic [PIPES-1:0]       res_hit;
  logic [10*PIPES-1:0]    res_index;
  logic [32*PIPES-1:0]    res_action;

  logic                   ahb_hsel   = 1'b0;
  logic [11:0]            ahb_haddr  = '0;
  logic [1:0]             ahb_htrans = 2'b00;
  logic                   ahb_hwrite = 1'b0;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hready;
  logic                   data_phase = 1'b0;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic                   upd_irq;
  logic [SCAN_CHAINS-1:0] scan_out;

  // The check script defines DESIGN_TOP as the level's top module
  `DESIGN_TOP #(
    .PIPES       (PIPES),
    .SCAN_CHAINS (SCAN_CHAINS)
  ) u_slice (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .key_valid     (key_valid),
    .key_tuple     (key_tuple),
    .key_tag       (key_tag),
    .key_ready     (key_ready),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_hit       (res_hit),
    .res_index     (res_index),
    .res_action    (res_action),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .upd_irq       (upd_irq),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // The bus holds HREADY high while no slave owns a data phase, as an
  // interconnect does, so the slave's phase flops clear during its reset.
  always @(posedge clk_fabric) begin
    if (ahb_hready) begin
      data_phase <= ahb_hsel & ahb_htrans[1];
    end
  end

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  // ===========================================================================
  // Keys and results
  // ===========================================================================

  int     key_percent = 0;
  longint keys_taken  = 0;
  longint results     = 0;
  int     faults      = 0;

  function automatic void fail(string message);
    faults++;
    $display("gate_check: FAULT %s (%0.3f ns)", message, $realtime);
  endfunction

  // A stuck bus or command ends the run at once
  task automatic abort(string message);
    fail(message);
    $error("gate_check: FAIL, %0d fault%s, the sequence stopped", faults, faults == 1 ? "" : "s");
    $finish;
  endtask

  always @(posedge clk_core) begin
    if (gate_check_pkg::counting) begin
      if (key_ready === 1'b1) begin
        keys_taken += $countones(key_valid);
      end
      if ($isunknown(res_valid)) begin
        abort("res_valid unknown");
      end else begin
        results += $countones(res_valid);
      end
    end
    for (int lane = 0; lane < PIPES; lane++) begin
      if (key_ready === 1'b1 || !key_valid[lane]) begin
        key_valid[lane]            <= ($urandom_range(99) < key_percent);
        key_tuple[104*lane +: 104] <= 104'({$urandom, $urandom, $urandom, $urandom});
        key_tag[16*lane +: 16]     <= key_tag[16*lane +: 16] + 16'd1;
      end
    end
  end

  task automatic idle(int cycles);
    key_percent = 0;
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic keys(int percent, int cycles);
    key_percent = percent;
    repeat (cycles) @(posedge clk_core);
    key_percent = 0;
  endtask

  // ===========================================================================
  // Bus transfers and commands
  // ===========================================================================

  // One word transfer, with an idle cycle before its address phase
  task automatic bus(input bit write, input logic [11:0] address, input logic [31:0] data_out,
                     output logic [31:0] data_in);
    int waited;

    @(posedge clk_fabric);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    ahb_hwrite <= write;

    waited = 0;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (ahb_hready !== 1'b1 && waited < POLL_LIMIT);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data_out;

    do begin
      @(posedge clk_fabric);
      waited++;
    end while (ahb_hready !== 1'b1 && waited < POLL_LIMIT);
    data_in = ahb_hrdata;
    if (waited >= POLL_LIMIT) begin
      abort($sformatf("transfer to %h never ended", address));
    end else if (ahb_hresp !== 1'b0) begin
      fail($sformatf("ERROR response to %s %h", write ? "a write of" : "a read of", address));
    end
  endtask

  task automatic write_word(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bus(1'b1, address, data, unused);
  endtask

  task automatic read_word(logic [11:0] address, output logic [31:0] data);
    bus(1'b0, address, 32'd0, data);
  endtask

  int commands = 0;

  // Starts a command, polls STATUS until it completes and checks code 0
  // and, where given, COUNT.
  task automatic command(string name, logic [3:0] opcode, int target, bit copy, int count = -1);
    logic [31:0] status;
    logic [31:0] written;
    int          polls;

    write_word(REG_CMD, {19'd0, copy, 4'(target), 4'd0, opcode});
    polls = 0;
    do begin
      read_word(REG_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < POLL_LIMIT);
    read_word(REG_COUNT, written);
    if (status[0] !== 1'b0) begin
      abort($sformatf("%s still busy after %0d polls", name, polls));
    end else if (status[7:4] !== 4'd0) begin
      fail($sformatf("%s ended with code %0d", name, status[7:4]));
    end else if (count >= 0 && written !== 32'(count)) begin
      fail($sformatf("%s wrote %0d buckets, expected %0d", name, written, count));
    end
    commands++;
  endtask

  task automatic node_write(int level, int address, logic [63:0] node);
    write_word(REG_ADDR, 32'(address));
    write_word(REG_NODE_LO, node[31:0]);
    write_word(REG_NODE_HI, node[63:32]);
    command($sformatf("NODE_WRITE L%0d[%0d]", level, address), OP_NODE_WRITE, level, 1'b0);
  endtask

  task automatic rule_operand(logic [159:0] rule);
    for (int word = 0; word < 5; word++) begin
      write_word(REG_RULE0 + 12'(4 * word), rule[32*word +: 32]);
    end
  endtask

  // ===========================================================================
  // Table
  // ===========================================================================

  // The root cuts dst port bits 15:14 into four L1 leaves, buckets 10 to 13.
  localparam logic [63:0] ROOT_NODE = {1'b0, 1'b0, 3'd4, 5'd14, 3'd2, 11'd0, 9'd0, 8'd0, 23'd0};
  localparam logic [159:0] WILDCARD_RULE = {32'h0, 6'd0, 32'h0, 6'd0, 8'd0, 1'b1,
                                            16'h0000, 16'hFFFF, 16'h0000, 16'hFFFF, 10'd5, 1'b1};

  function automatic logic [63:0] leaf_node(int bucket);
    return {1'b1, 1'b0, 3'd0, 5'd0, 3'd0, 11'd0, 9'd0, 8'(bucket), 23'd0};
  endfunction

  // ===========================================================================
  // Sequence
  // ===========================================================================

  string prefix;
  string suffix;

  initial begin
    logic [31:0] status;
    int          polls;

    prefix = $sformatf("%m.u_slice.");
    suffix = ".u_gate_monitor";

    // Both resets, then wait for the core to be ready
    repeat (RESET_CYCLES) @(posedge clk_fabric);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    polls = 0;
    do begin
      read_word(REG_STATUS, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < POLL_LIMIT);
    if (status[1] !== 1'b1) abort("core never ready after reset");
    repeat (20) @(posedge clk_core);
    gate_check_pkg::counting = 1'b1;

    // Keys alone
    idle(IDLE_CYCLES);
    keys(100, 200);
    idle(IDLE_CYCLES);
    keys(30, 300);
    idle(IDLE_CYCLES);

    // Table commands with no keys
    command("TABLE_CLEAR", OP_TABLE_CLEAR, 0, 1'b0, 256);
    idle(IDLE_CYCLES);
    for (int address = 0; address < 4; address++) begin
      node_write(1, address, leaf_node(10 + address));
    end
    node_write(0, 0, ROOT_NODE);
    write_word(REG_ADDR, 32'd5);
    write_word(REG_ACTION, 32'h00C0FFEE);
    command("ACTION_WRITE", OP_ACTION_WRITE, 0, 1'b0);
    idle(IDLE_CYCLES);
    rule_operand(WILDCARD_RULE);
    command("RULE_INSERT", OP_RULE_INSERT, 0, 1'b0, 4);
    idle(IDLE_CYCLES);

    // Commands among keys
    // BUBBLE_LIMIT is written with its reset value, so that its gate opens
    // and the reads wait as before.
    fork
      keys(50, 12000);
      begin
        write_word(REG_LIMIT, 32'd256);
        write_word(REG_ADDR, 32'(12 << 16));
        command("READ", OP_READ, 6, 1'b1);
        write_word(REG_ACTION, 32'h0000DEF0);
        command("DEFAULT_WRITE", OP_DEFAULT_WRITE, 0, 1'b0);
        write_word(REG_ADDR, 32'd5);
        command("RULE_DELETE", OP_RULE_DELETE, 0, 1'b0, 4);
        command("RULE_INSERT", OP_RULE_INSERT, 0, 1'b0, 4);
      end
    join
    idle(IDLE_CYCLES);

    // Scan shift enable in an idle period; those edges are not judged
    @(posedge clk_core);
    scan_en <= 1'b1;
    repeat (SCAN_CYCLES) @(posedge clk_core);
    scan_en <= 1'b0;
    idle(IDLE_CYCLES);

    gate_check_pkg::counting = 1'b0;
    gate_check_pkg::finished = 1'b1;
    #1;
    report();
    $finish;
  end

  // ===========================================================================
  // Report
  // ===========================================================================

  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  task automatic report();
    int gates;
    gates = gate_check_pkg::names.size();
    $display("gate_check: %s %10s %8s %10s %8s %8s", padded("gate", 34), "closed", "passed", "open", "closings",
             "in unit");
    for (int gate = 0; gate < gates; gate++) begin
      string name;
      string verdict;
      string in_unit;
      name = gate_check_pkg::names[gate];
      if (name.len() > prefix.len() + suffix.len() && name.substr(0, prefix.len() - 1) == prefix) begin
        name = name.substr(prefix.len(), name.len() - suffix.len() - 1);
      end
      verdict = "";
      if (gate_check_pkg::passed_edges[gate] > 0) verdict = {verdict, ", edges passed while closed"};
      if (gate_check_pkg::closed_cycles[gate] < MIN_CLOSED) verdict = {verdict, $sformatf(", closed in fewer than %0d cycles", MIN_CLOSED)};
      if (gate_check_pkg::open_edges[gate] == 0) verdict = {verdict, ", never opens"};
      else if (gate_check_pkg::closings[gate] == 0) verdict = {verdict, ", never closes after it opened"};
      if (gate_check_pkg::unit_gates[gate] != "" && gate_check_pkg::unit_closed[gate] < MIN_CLOSED) begin
        verdict = {verdict, $sformatf(", closed in fewer than %0d cycles while its unit gate is open", MIN_CLOSED)};
      end
      if (gate_check_pkg::unknown_cycles[gate] > 0) verdict = {verdict, $sformatf(", enable unknown in %0d cycles", gate_check_pkg::unknown_cycles[gate])};
      in_unit = gate_check_pkg::unit_gates[gate] == "" ? "." : $sformatf("%0d", gate_check_pkg::unit_closed[gate]);
      $display("gate_check: %s %10d %8d %10d %8d %8s%s", padded(name, 34), gate_check_pkg::closed_cycles[gate],
               gate_check_pkg::passed_edges[gate], gate_check_pkg::open_edges[gate], gate_check_pkg::closings[gate],
               in_unit, verdict == "" ? "" : {"   FAULT", verdict.substr(1, verdict.len() - 1)});
      if (verdict != "") faults++;
    end

    if (gates == 0) fail("no clock_gate instance found");
    if (keys_taken != results) fail($sformatf("%0d keys taken, %0d results", keys_taken, results));
    $display("gate_check: %0d keys taken, %0d results, %0d commands", keys_taken, results, commands);
    if (faults > 0) begin
      $error("gate_check: FAIL, %0d fault%s over %0d gates", faults, faults == 1 ? "" : "s", gates);
    end else begin
      $display("gate_check: PASS, %0d gates", gates);
    end
  endtask

endmodule
