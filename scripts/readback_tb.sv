// ---------------------------------------------------------------------------
// readback_tb.sv : table writes, inserts and their read-back
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module readback_tb #(
  parameter int PIPES       = 2,
  parameter int SCAN_CHAINS = 24
);

  localparam real CORE_PERIOD   = 0.709;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int  RESET_CYCLES  = 8;
  localparam int  POLL_LIMIT    = 20000;
  localparam int  WATCHDOG_US   = 200;
  localparam int  LAST_PIPE     = PIPES - 1;

  localparam logic [11:0] REG_CMD     = 12'h008;
  localparam logic [11:0] REG_STATUS  = 12'h00C;
  localparam logic [11:0] REG_COUNT   = 12'h014;
  localparam logic [11:0] REG_ADDR    = 12'h020;
  localparam logic [11:0] REG_ACTION  = 12'h024;
  localparam logic [11:0] REG_NODE_LO = 12'h028;
  localparam logic [11:0] REG_NODE_HI = 12'h02C;
  localparam logic [11:0] REG_RULE0   = 12'h030;
  localparam logic [11:0] REG_RDATA0  = 12'h060;

  localparam logic [3:0] OP_NODE_WRITE   = 4'd1;
  localparam logic [3:0] OP_ACTION_WRITE = 4'd2;
  localparam logic [3:0] OP_RULE_WRITE   = 4'd3;
  localparam logic [3:0] OP_RULE_INSERT  = 4'd4;
  localparam logic [3:0] OP_TABLE_CLEAR  = 4'd6;
  localparam logic [3:0] OP_READ         = 4'd7;

  localparam int TARGET_RULE   = 6;
  localparam int TARGET_ACTION = 7;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk_core     = 1'b0;
  logic clk_fabric   = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_fabric_n = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #0.4;
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  // ===========================================================================
  // Design
  // ===========================================================================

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

  `DESIGN_TOP #(
    .PIPES       (PIPES),
    .SCAN_CHAINS (SCAN_CHAINS)
  ) u_slice (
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
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // HREADY is high while no data phase is open, as an interconnect gives it
  always @(posedge clk_fabric) begin
    if (ahb_hready) begin
      data_phase <= ahb_hsel & ahb_htrans[1];
    end
  end

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  // ===========================================================================
  // Stuck bits
  // ===========================================================================

  string fault_name = "none";
  int    faults     = 0;

  function automatic void fail(string message);
    faults++;
    $display("readback: FAULT %s (%0.3f ns)", message, $realtime);
  endfunction

  task automatic stop(string message);
    fail(message);
    $error("readback: FAIL, %0d fault%s, the sequence stopped", faults, faults == 1 ? "" : "s");
    $finish;
  endtask

  // Macros and wrapper of the faults
  `define NODE_MACRO   u_slice.gen_pipe[LAST_PIPE].u_pipe.gen_level[4].u_read.gen_two_banks.u_sram_bank0.u_macro
  `define BUCKET_MACRO u_slice.gen_pipe[0].u_pipe.u_bucket.gen_sram[3].u_sram.u_macro
  `define ACTION_MACRO u_slice.gen_pipe[0].u_pipe.u_action.gen_bank[2].u_sram.u_macro
  `define NODE_WRAPPER u_slice.gen_pipe[LAST_PIPE].u_pipe.gen_level[2].u_read.gen_one_bank.u_sram
  `define BUCKET_LOGIC u_slice.gen_pipe[LAST_PIPE].u_pipe.u_bucket

  // A force on a macro's wd_in holds the whole net behind the port, which
  // the simulator shares with the other macros on the same write bus (every
  // node SRAM of a pipeline, or all four action banks). The force is
  // therefore held only while the chosen macro has ce_in and we_in high,
  // which no other macro on its bus has in the same cycle. A read fault is
  // forced on the wrapper's rdata, so that only that macro's reads see it.
  initial begin
    void'($value$plusargs("fault=%s", fault_name));
    case (fault_name)
      "none": ;

      "node_write_bit19_low": begin
        $display("readback: fault %s, wd_in[19] of gen_pipe[%0d] L4 bank 0 stuck at 0", fault_name, LAST_PIPE);
        forever begin
          if (`NODE_MACRO.ce_in === 1'b1 && `NODE_MACRO.we_in === 1'b1) force `NODE_MACRO.wd_in[19] = 1'b0;
          else release `NODE_MACRO.wd_in[19];
          @(`NODE_MACRO.ce_in or `NODE_MACRO.we_in);
        end
      end

      "bucket_write_bit40_high": begin
        $display("readback: fault %s, wd_in[40] of gen_pipe[0] bucket SRAM 3 stuck at 1", fault_name);
        forever begin
          if (`BUCKET_MACRO.ce_in === 1'b1 && `BUCKET_MACRO.we_in === 1'b1) force `BUCKET_MACRO.wd_in[40] = 1'b1;
          else release `BUCKET_MACRO.wd_in[40];
          @(`BUCKET_MACRO.ce_in or `BUCKET_MACRO.we_in);
        end
      end

      "action_write_bit13_high": begin
        $display("readback: fault %s, wd_in[13] of gen_pipe[0] action bank 2 stuck at 1", fault_name);
        forever begin
          if (`ACTION_MACRO.ce_in === 1'b1 && `ACTION_MACRO.we_in === 1'b1) force `ACTION_MACRO.wd_in[13] = 1'b1;
          else release `ACTION_MACRO.wd_in[13];
          @(`ACTION_MACRO.ce_in or `ACTION_MACRO.we_in);
        end
      end

      "node_read_bit45_low": begin
        $display("readback: fault %s, rdata[45] of gen_pipe[%0d] L2 stuck at 0", fault_name, LAST_PIPE);
        force `NODE_WRAPPER.rdata = `NODE_WRAPPER.u_macro.rd_out & ~(64'd1 << 45);
      end

      "bucket_shift_slot4": begin
        $display("readback: fault %s, slot 4 of gen_pipe[%0d] takes slot 5 on every write after a delete mark",
                 fault_name, LAST_PIPE);
        force `BUCKET_LOGIC.gen_rewrite[4].take_next = `BUCKET_LOGIC.delete_run[4];
      end

      "region1_dst_open": begin
        $display("readback: fault %s, cut 1's region takes the dst IP prefix's open bits for field 3", fault_name);
        force u_slice.u_update.u_region1.open_bits = u_slice.u_update.u_region1.field == 3'd0
                                                   ? u_slice.u_update.u_region1.src_open_q
                                                   : u_slice.u_update.u_region1.field == 3'd3
                                                   ? u_slice.u_update.u_region1.dst_open_q : 6'd0;
      end

      default: stop($sformatf("unknown fault %s", fault_name));
    endcase
  end

  `undef NODE_MACRO
  `undef BUCKET_MACRO
  `undef ACTION_MACRO
  `undef NODE_WRAPPER
  `undef BUCKET_LOGIC

  initial begin
    #(WATCHDOG_US * 1us);
    stop($sformatf("watchdog, no verdict after %0d us", WATCHDOG_US));
  end

  // ===========================================================================
  // Bus transfers and commands
  // ===========================================================================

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
      stop($sformatf("transfer to %h never ended", address));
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

  task automatic command(string name, logic [3:0] opcode, int target, int copy);
    logic [31:0] status;
    int          polls;

    write_word(REG_CMD, {19'd0, 1'(copy), 4'(target), 4'd0, opcode});
    polls = 0;
    do begin
      read_word(REG_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < POLL_LIMIT);
    if (status[0] !== 1'b0) begin
      stop($sformatf("%s still busy after %0d polls", name, polls));
    end else if (status[7:4] !== 4'd0) begin
      fail($sformatf("%s ended with code %0d", name, status[7:4]));
    end
    commands++;
  endtask

  // ===========================================================================
  // Entries
  // ===========================================================================

  typedef enum int {NODE, RULE, ACTION} table_t;

  typedef struct {
    table_t       kind;
    int           level;
    int           bank;
    int           address;
    int           slot;
    logic [159:0] data;
  } entry_t;

  entry_t entries [$];

  function automatic int width_of(table_t kind);
    case (kind)
      NODE:    return 64;
      RULE:    return 160;
      default: return 32;
    endcase
  endfunction

  function automatic logic [159:0] pattern(table_t kind);
    logic [159:0] value;
    value = {$urandom, $urandom, $urandom, $urandom, $urandom};
    return value & ((160'd1 << width_of(kind)) - 1);
  endfunction

  function automatic logic [159:0] complement(table_t kind, logic [159:0] value);
    return ~value & ((160'd1 << width_of(kind)) - 1);
  endfunction

  function automatic string entry_name(entry_t entry);
    case (entry.kind)
      NODE:    return entry.level >= 3 ? $sformatf("L%0d bank %0d address %0d", entry.level, entry.bank, entry.address)
                                       : $sformatf("L%0d address %0d", entry.level, entry.address);
      RULE:    return $sformatf("bucket %0d slot %0d", entry.address, entry.slot);
      default: return $sformatf("action bank %0d index %0d", entry.bank, entry.address);
    endcase
  endfunction

  function automatic string hex(table_t kind, logic [159:0] value);
    case (kind)
      NODE:    return $sformatf("0x%016h", value[63:0]);
      RULE:    return $sformatf("0x%040h", value);
      default: return $sformatf("0x%08h", value[31:0]);
    endcase
  endfunction

  // Two different 8-bit addresses
  function automatic void address_pair(output int first, output int second);
    first = $urandom_range(255);
    second = (first + 1 + $urandom_range(254)) % 256;
  endfunction

  // Each SRAM gets one entry with a pattern and one with its complement, so
  // that every data bit is written and read at both values.
  function automatic void plan();
    entry_t entry;
    int     first;
    int     second;
    int     index;
    int     indices [$];

    for (int level = 1; level <= 5; level++) begin
      for (int bank = 0; bank < (level >= 3 ? 2 : 1); bank++) begin
        address_pair(first, second);
        entry = '{kind: NODE, level: level, bank: bank, address: 256 * bank + first, slot: 0, data: pattern(NODE)};
        entries.push_back(entry);
        entry.address = 256 * bank + second;
        entry.data = complement(NODE, entry.data);
        entries.push_back(entry);
      end
    end

    // The first bucket holds eight valid rules in ascending index, as
    // software keeps a bucket, and the second their complements, which are
    // all invalid.
    address_pair(first, second);
    indices.delete();
    while (indices.size() < 8) begin
      index = $urandom_range(1023);
      if (!(index inside {indices})) indices.push_back(index);
    end
    indices.sort();
    for (int slot = 0; slot < 8; slot++) begin
      entry = '{kind: RULE, level: 0, bank: 0, address: first, slot: slot, data: pattern(RULE)};
      entry.data[0] = 1'b1;
      entry.data[10:1] = 10'(indices[slot]);
      entries.push_back(entry);
      entry.address = second;
      entry.data = complement(RULE, entry.data);
      entries.push_back(entry);
    end

    for (int bank = 0; bank < 4; bank++) begin
      address_pair(first, second);
      entry = '{kind: ACTION, level: 0, bank: bank, address: 256 * bank + first, slot: 0, data: pattern(ACTION)};
      entries.push_back(entry);
      entry.address = 256 * bank + second;
      entry.data = complement(ACTION, entry.data);
      entries.push_back(entry);
    end
  endfunction

  function automatic logic [31:0] address_word(entry_t entry);
    return entry.kind == RULE ? {5'd0, 3'(entry.slot), 8'(entry.address), 16'd0} : 32'(entry.address);
  endfunction

  task automatic write_entry(entry_t entry);
    write_word(REG_ADDR, address_word(entry));
    case (entry.kind)
      NODE: begin
        write_word(REG_NODE_LO, entry.data[31:0]);
        write_word(REG_NODE_HI, entry.data[63:32]);
        command($sformatf("NODE_WRITE %s", entry_name(entry)), OP_NODE_WRITE, entry.level, 0);
      end
      RULE: begin
        for (int word = 0; word < 5; word++) begin
          write_word(REG_RULE0 + 12'(4 * word), entry.data[32*word +: 32]);
        end
        command($sformatf("RULE_WRITE %s", entry_name(entry)), OP_RULE_WRITE, 0, 0);
      end
      default: begin
        write_word(REG_ACTION, entry.data[31:0]);
        command($sformatf("ACTION_WRITE %s", entry_name(entry)), OP_ACTION_WRITE, 0, 0);
      end
    endcase
  endtask

  int reads      = 0;
  int mismatches = 0;

  // Every RDATA word is compared, so bits beyond the entry's width must
  // read 0.
  task automatic read_entry(entry_t entry, int copy);
    logic [159:0] value;
    logic [159:0] difference;
    string        bits;
    int           target;

    target = entry.kind == NODE ? entry.level : entry.kind == RULE ? TARGET_RULE : TARGET_ACTION;
    write_word(REG_ADDR, address_word(entry));
    command($sformatf("READ %s copy %0d", entry_name(entry), copy), OP_READ, target, copy);
    for (int word = 0; word < 5; word++) begin
      read_word(REG_RDATA0 + 12'(4 * word), value[32*word +: 32]);
    end
    reads++;

    difference = value ^ entry.data;
    bits = "";
    for (int position = 0; position < 160; position++) begin
      if (difference[position] !== 1'b0) bits = {bits, $sformatf(" %0d", position)};
    end
    if (bits != "") begin
      mismatches++;
      $display("readback: MISMATCH %s, copy %0d, bits%s, wrote %s, read %s", entry_name(entry), copy, bits,
               hex(entry.kind, entry.data), hex(entry.kind, value));
    end
  endtask

  // ===========================================================================
  // Inserts across a cut
  // ===========================================================================

  localparam int FIELD_WIDTH [5] = '{32, 32, 8, 16, 16};

  function automatic logic [63:0] root_node(int cut, int field, int base);
    logic [63:0] node;
    node = '0;
    node[61:59] = 3'(field);
    node[58:54] = 5'(FIELD_WIDTH[field] - 2);
    node[53:51] = cut == 0 ? 3'd2 : 3'd0;
    node[50:48] = 3'(field);
    node[47:43] = 5'(FIELD_WIDTH[field] - 2);
    node[42:40] = cut == 1 ? 3'd2 : 3'd0;
    node[39:31] = 9'(base);
    return node;
  endfunction

  function automatic logic [63:0] leaf_node(int bucket);
    logic [63:0] node;
    node = '0;
    node[63] = 1'b1;
    node[30:23] = 8'(bucket);
    return node;
  endfunction

  // Every field open, or for the narrow rule the cut field's top two bits
  // at 2
  function automatic logic [159:0] insert_rule(int field, bit narrow, int index);
    logic [159:0] rule;
    rule = '0;
    rule[75] = 1'b1;
    rule[58:43] = 16'hffff;
    rule[26:11] = 16'hffff;
    rule[10:1] = 10'(index);
    rule[0] = 1'b1;
    if (narrow) begin
      case (field)
        0: begin rule[159:128] = 32'h8000_0000; rule[127:122] = 6'd2; end
        1: begin rule[121:90] = 32'h8000_0000; rule[89:84] = 6'd2; end
        2: begin rule[83:76] = 8'h80; rule[75] = 1'b0; end
        3: begin rule[74:59] = 16'h8000; rule[58:43] = 16'h8000; end
        default: begin rule[42:27] = 16'h8000; rule[26:11] = 16'h8000; end
      endcase
    end
    return rule;
  endfunction

  task automatic insert_rule_command(string name, logic [159:0] rule, int expected);
    logic [31:0] count;
    for (int word = 0; word < 5; word++) write_word(REG_RULE0 + 12'(4 * word), rule[32*word +: 32]);
    command(name, OP_RULE_INSERT, 0, 0);
    read_word(REG_COUNT, count);
    if (count !== 32'(expected)) fail($sformatf("%s wrote %0d buckets, expected %0d", name, count, expected));
  endtask

  task automatic insert_case(int cut, int field);
    int           base;
    int           bucket;
    logic [159:0] wide;
    logic [159:0] narrow;
    entry_t       entry;

    base = 16 + 4 * (5 * cut + field);
    bucket = base;
    for (int child = 0; child < 4; child++) begin
      entry = '{kind: NODE, level: 1, bank: 0, address: base + child, slot: 0, data: leaf_node(bucket + child)};
      write_entry(entry);
    end
    entry = '{kind: NODE, level: 0, bank: 0, address: 0, slot: 0, data: root_node(cut, field, base)};
    write_entry(entry);

    wide = insert_rule(field, 1'b0, 2 * base);
    narrow = insert_rule(field, 1'b1, 2 * base + 1);
    insert_rule_command($sformatf("RULE_INSERT wide, cut %0d field %0d", cut, field), wide, 4);
    insert_rule_command($sformatf("RULE_INSERT narrow, cut %0d field %0d", cut, field), narrow, 1);
    for (int child = 0; child < 4; child++) begin
      for (int slot = 0; slot < 2; slot++) begin
        entry = '{kind: RULE, level: 0, bank: 0, address: bucket + child, slot: slot, data: '0};
        if (slot == 0) entry.data = wide;
        else if (child == 2) entry.data = narrow;
        for (int copy = 0; copy < PIPES; copy++) read_entry(entry, copy);
      end
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    logic [31:0] status;
    int          polls;

    plan();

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
    if (status[1] !== 1'b1) stop("core never ready after reset");

    // The buckets are cleared first, because each RULE_WRITE rewrites the
    // other seven slots from a read of the bucket.
    command("TABLE_CLEAR", OP_TABLE_CLEAR, 0, 0);
    foreach (entries[entry]) write_entry(entries[entry]);
    for (int copy = 0; copy < PIPES; copy++) begin
      foreach (entries[entry]) read_entry(entries[entry], copy);
    end

    // Each rule is written again over itself, from slot 7 down. The rewrite
    // reads a valid rule with the new rule's own index, which sets the
    // bucket's delete marks, and every other slot must still keep its rule.
    for (int entry = entries.size() - 1; entry >= 0; entry--) begin
      if (entries[entry].kind == RULE) write_entry(entries[entry]);
    end
    for (int copy = 0; copy < PIPES; copy++) begin
      foreach (entries[entry]) begin
        if (entries[entry].kind == RULE) read_entry(entries[entry], copy);
      end
    end

    // A wide rule and a narrow one inserted under a root that cuts each
    // field in four with cut 0 and then with cut 1, each child a leaf to
    // its own bucket. The wide rule must reach all four buckets and the
    // narrow one child 2 alone.
    command("TABLE_CLEAR", OP_TABLE_CLEAR, 0, 0);
    for (int cut = 0; cut < 2; cut++) begin
      for (int field = 0; field < 5; field++) insert_case(cut, field);
    end

    $display("readback: %0d entries written, %0d read back from %0d cop%s, %0d commands", entries.size(), reads,
             PIPES, PIPES == 1 ? "y" : "ies", commands);
    if (faults > 0 || mismatches > 0) begin
      $error("readback: FAIL, %0d mismatch%s and %0d other fault%s", mismatches, mismatches == 1 ? "" : "es", faults,
             faults == 1 ? "" : "s");
    end else begin
      $display("readback: PASS, %0d entries in %0d cop%s", entries.size(), PIPES, PIPES == 1 ? "y" : "ies");
    end
    $finish;
  end

endmodule
