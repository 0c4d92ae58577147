// ---------------------------------------------------------------------------
// cls_ahb.sv : AHB-Lite register slave and command handshake
// ---------------------------------------------------------------------------

module cls_ahb #(
  parameter int PIPES   = 2,
  parameter int LATENCY = 18
) (
  input  logic                           clk_fabric,
  input  logic                           rst,
  input  logic                           scan_en,

  // AHB-Lite
  input  logic                           ahb_hsel,
  input  logic [11:0]                    ahb_haddr,
  input  logic [1:0]                     ahb_htrans,
  input  logic                           ahb_hwrite,
  input  logic [2:0]                     ahb_hsize,
  input  logic [31:0]                    ahb_hwdata,
  input  logic                           ahb_hready,
  output logic [31:0]                    ahb_hrdata,
  output logic                           ahb_hreadyout,
  output logic                           ahb_hresp,
  output logic                           upd_irq,

  // Command handshake
  output logic                           cmd_req,
  output logic [cls_pkg::OPERAND_W-1:0]  cmd_operands,
  output logic                           seen_down,
  input  logic                           cmd_ack_async,
  input  logic                           core_ready_async,
  input  logic                           core_busy_async,
  input  logic [cls_pkg::RESULT_W-1:0]   cmd_result
);

  import cls_pkg::*;

  // ===========================================================================
  // Register offsets
  // ===========================================================================

  localparam logic [9:0] REG_ID           = 10'h000;
  localparam logic [9:0] REG_CONFIG       = 10'h001;
  localparam logic [9:0] REG_CMD          = 10'h002;
  localparam logic [9:0] REG_STATUS       = 10'h003;
  localparam logic [9:0] REG_DETAIL       = 10'h004;
  localparam logic [9:0] REG_COUNT        = 10'h005;
  localparam logic [9:0] REG_IRQ          = 10'h006;
  localparam logic [9:0] REG_IRQ_ENABLE   = 10'h007;
  localparam logic [9:0] REG_ADDR         = 10'h008;
  localparam logic [9:0] REG_ACTION       = 10'h009;
  localparam logic [9:0] REG_NODE_LO      = 10'h00A;
  localparam logic [9:0] REG_NODE_HI      = 10'h00B;
  localparam logic [9:0] REG_RULE0        = 10'h00C;
  localparam logic [9:0] REG_RULE1        = 10'h00D;
  localparam logic [9:0] REG_RULE2        = 10'h00E;
  localparam logic [9:0] REG_RULE3        = 10'h00F;
  localparam logic [9:0] REG_RULE4        = 10'h010;
  localparam logic [9:0] REG_BUBBLE_LIMIT = 10'h011;
  localparam logic [9:0] REG_PACING       = 10'h012;
  localparam logic [9:0] REG_RDATA0       = 10'h018;
  localparam logic [9:0] REG_RDATA1       = 10'h019;
  localparam logic [9:0] REG_RDATA2       = 10'h01A;
  localparam logic [9:0] REG_RDATA3       = 10'h01B;
  localparam logic [9:0] REG_RDATA4       = 10'h01C;

  localparam logic [31:0] ID_VALUE     = 32'h434C_5302;
  localparam logic [31:0] CONFIG_VALUE = {19'd0, 5'(LATENCY), 6'd0, 2'(PIPES)};

  // ===========================================================================
  // Crossing synchronizers
  // ===========================================================================

  logic ack_seen;
  logic ready_seen;
  logic busy_seen;

  sync_2ff u_sync_ack (
    .clk      (clk_fabric),
    .async_in (cmd_ack_async),
    .sync_out (ack_seen)
  );

  sync_2ff u_sync_ready (
    .clk      (clk_fabric),
    .async_in (core_ready_async),
    .sync_out (ready_seen)
  );

  sync_2ff u_sync_busy (
    .clk      (clk_fabric),
    .async_in (core_busy_async),
    .sync_out (busy_seen)
  );

  // ===========================================================================
  // Address phase
  // ===========================================================================

  // These registers have no reset, so that a transfer whose address phase
  // falls while the synchronized reset is still active is held and then
  // completed. The bus HREADY is high whenever no slave owns a data phase,
  // which clears them during a reset.
  logic        phase_valid_q;
  logic        phase_write_q;
  logic [11:0] phase_addr_q;
  logic [2:0]  phase_size_q;

  always_ff @(posedge clk_fabric) begin
    if (ahb_hready) begin
      phase_valid_q <= ahb_hsel & ahb_htrans[1];
      phase_write_q <= ahb_hwrite;
      phase_addr_q  <= ahb_haddr;
      phase_size_q  <= ahb_hsize;
    end
  end

  // ===========================================================================
  // Data phase
  // ===========================================================================

  logic        error_second_q;
  logic        request_q;
  logic        drain_q;
  logic        seen_down_q;
  logic        busy;
  logic        phase_active;
  logic        bad_access;
  logic        operand_target;
  logic        refused;
  logic        error_first;
  logic        write_done;
  logic        read_done;
  logic [9:0]  word;

  assign busy         = request_q | drain_q | ack_seen | busy_seen;
  assign word         = phase_addr_q[11:2];
  assign phase_active = phase_valid_q & ~rst & ~error_second_q;
  assign bad_access   = (phase_size_q != 3'd2) | (phase_addr_q[1:0] != 2'd0);

  always_comb begin
    case (word)
      REG_CMD,
      REG_ADDR,
      REG_ACTION,
      REG_NODE_LO,
      REG_NODE_HI,
      REG_RULE0,
      REG_RULE1,
      REG_RULE2,
      REG_RULE3,
      REG_RULE4: operand_target = 1'b1;
      default:   operand_target = 1'b0;
    endcase
  end

  // ERROR cases
  assign refused = phase_write_q & operand_target
                 & (busy | (word == REG_CMD && (!ready_seen || seen_down_q)));

  assign error_first = phase_active & (bad_access | refused);
  assign write_done  = phase_active & ~bad_access & ~refused & phase_write_q;
  assign read_done   = phase_active & ~bad_access & ~phase_write_q;

  // An ERROR takes two cycles, the first with HREADYOUT low.
  always_ff @(posedge clk_fabric) begin
    if (rst) begin
      error_second_q <= 1'b0;
    end else begin
      error_second_q <= error_first;
    end
  end

  assign ahb_hreadyout = ~rst & ~error_first;
  assign ahb_hresp     = error_first | error_second_q;

  // ===========================================================================
  // Registers
  // ===========================================================================

  logic [3:0]    cmd_opcode_q;
  logic [4:0]    cmd_target_q;
  logic [9:0]    addr_index_q;
  logic [10:0]   addr_slot_q;
  logic [31:0]   action_q;
  logic [63:0]   node_q;
  logic [159:0]  rule_q;
  logic [15:0]   bubble_limit_q;
  logic [7:0]    pacing_q;
  logic [15:0]   bubble_limit_taken_q;
  logic [7:0]    pacing_taken_q;
  logic [3:0]    code_q;
  logic [24:0]   detail_q;
  logic [8:0]    count_q;
  logic [159:0]  rdata_q;
  logic          irq_done_q;
  logic          irq_enable_q;
  logic          irq_attention_q;
  logic          irq_attention_enable_q;
  logic [12:0]   cmd_word;
  logic [26:0]   addr_word;
  logic          command_start;
  logic          command_ack;
  logic          command_abort;
  logic          command_end;

  assign command_start = write_done & (word == REG_CMD);
  assign cmd_word      = {cmd_target_q, 4'd0, cmd_opcode_q};
  assign addr_word     = {addr_slot_q, 6'd0, addr_index_q};

  // Operands
  // No reset, so a command taken by the core before a fabric reset keeps
  // its operands until the core has finished it. Each register but CMD has
  // a gate that opens on a write to one of its words.
  logic addr_write;
  logic action_write;
  logic node_write;
  logic rule_write;
  logic clk_addr;
  logic clk_action;
  logic clk_node;
  logic clk_rule;

  assign addr_write   = write_done & (word == REG_ADDR);
  assign action_write = write_done & (word == REG_ACTION);
  assign node_write   = write_done & ((word == REG_NODE_LO) | (word == REG_NODE_HI));
  assign rule_write   = write_done & ((word == REG_RULE0) | (word == REG_RULE1) | (word == REG_RULE2)
                                    | (word == REG_RULE3) | (word == REG_RULE4));

  clock_gate u_addr_gate (
    .clk         (clk_fabric),
    .enable      (addr_write),
    .test_enable (scan_en),
    .gated_clk   (clk_addr)
  );

  clock_gate u_action_gate (
    .clk         (clk_fabric),
    .enable      (action_write),
    .test_enable (scan_en),
    .gated_clk   (clk_action)
  );

  clock_gate u_node_gate (
    .clk         (clk_fabric),
    .enable      (node_write),
    .test_enable (scan_en),
    .gated_clk   (clk_node)
  );

  clock_gate u_rule_gate (
    .clk         (clk_fabric),
    .enable      (rule_write),
    .test_enable (scan_en),
    .gated_clk   (clk_rule)
  );

  always_ff @(posedge clk_fabric) begin
    if (write_done && word == REG_CMD) begin
      cmd_opcode_q <= ahb_hwdata[3:0];
      cmd_target_q <= ahb_hwdata[12:8];
    end
  end

  always_ff @(posedge clk_addr) begin
    addr_index_q <= ahb_hwdata[9:0];
    addr_slot_q  <= ahb_hwdata[26:16];
  end

  always_ff @(posedge clk_action) begin
    action_q <= ahb_hwdata;
  end

  // Node and rule words
  // Their gates open only on their own words, so the last word takes the
  // default arm.
  always_ff @(posedge clk_node) begin
    if (word == REG_NODE_LO) begin
      node_q[31:0] <= ahb_hwdata;
    end else begin
      node_q[63:32] <= ahb_hwdata;
    end
  end

  always_ff @(posedge clk_rule) begin
    case (word)
      REG_RULE0: rule_q[31:0]    <= ahb_hwdata;
      REG_RULE1: rule_q[63:32]   <= ahb_hwdata;
      REG_RULE2: rule_q[95:64]   <= ahb_hwdata;
      REG_RULE3: rule_q[127:96]  <= ahb_hwdata;
      default:   rule_q[159:128] <= ahb_hwdata;
    endcase
  end

  // Limits taken at the command write
  // The copies keep the crossing word stable while BUBBLE_LIMIT and PACING
  // stay writable during a command.
  logic clk_taken;

  clock_gate u_taken_gate (
    .clk         (clk_fabric),
    .enable      (command_start),
    .test_enable (scan_en),
    .gated_clk   (clk_taken)
  );

  always_ff @(posedge clk_taken) begin
    bubble_limit_taken_q <= bubble_limit_q;
    pacing_taken_q       <= pacing_q;
  end

  // Settings
  logic limit_write;
  logic clk_limit;

  assign limit_write = write_done & (word == REG_BUBBLE_LIMIT);

  clock_gate u_limit_gate (
    .clk         (clk_fabric),
    .enable      (rst | limit_write),
    .test_enable (scan_en),
    .gated_clk   (clk_limit)
  );

  always_ff @(posedge clk_limit) begin
    if (rst) begin
      bubble_limit_q <= 16'd256;
    end else begin
      bubble_limit_q <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (rst) begin
      pacing_q     <= 8'd16;
      irq_enable_q <= 1'b0;
    end else if (write_done) begin
      case (word)
        REG_PACING:     pacing_q     <= ahb_hwdata[7:0];
        REG_IRQ_ENABLE: irq_enable_q <= ahb_hwdata[0];
        default: ;
      endcase
    end
  end

  // ===========================================================================
  // Command handshake
  // ===========================================================================

  // request_q is cmd_req. drain_q waits for the acknowledge to fall.
  assign command_ack   = request_q & ack_seen;
  assign command_abort = request_q & ~ack_seen & ~ready_seen;
  assign command_end   = (drain_q & ~ack_seen) | command_abort;

  always_ff @(posedge clk_fabric) begin
    if (rst) begin
      request_q <= 1'b0;
      drain_q   <= 1'b0;
    end else begin
      request_q <= command_start | (request_q & ~command_ack & ~command_abort);
      drain_q   <= command_ack | (drain_q & ack_seen);
    end
  end

  // The core raises core_ready again only after it has seen this flag with
  // the request low, so a request from before a core reset never runs.
  always_ff @(posedge clk_fabric) begin
    if (rst) begin
      seen_down_q <= 1'b0;
    end else if (ready_seen) begin
      seen_down_q <= 1'b0;
    end else if (!request_q) begin
      seen_down_q <= 1'b1;
    end
  end

  // Results
  // The acknowledge and the abort exclude each other.
  logic rdata_load;
  logic clk_result;
  logic clk_rdata;

  assign rdata_load = command_ack & (cmd_opcode_q == OP_READ) & (cmd_target_q[3:0] <= 4'd8);

  clock_gate u_result_gate (
    .clk         (clk_fabric),
    .enable      (rst | command_ack | command_abort),
    .test_enable (scan_en),
    .gated_clk   (clk_result)
  );

  clock_gate u_rdata_gate (
    .clk         (clk_fabric),
    .enable      (rst | rdata_load),
    .test_enable (scan_en),
    .gated_clk   (clk_rdata)
  );

  always_ff @(posedge clk_result) begin
    if (rst) begin
      code_q   <= ST_OK;
      detail_q <= '0;
      count_q  <= '0;
    end else if (command_ack) begin
      code_q   <= cmd_result[3:0];
      detail_q <= cmd_result[4 +: DETAIL_W];
      count_q  <= cmd_result[4 + DETAIL_W +: COUNT_W];
    end else begin
      code_q   <= ST_ABORTED;
      detail_q <= '0;
      count_q  <= '0;
    end
  end

  always_ff @(posedge clk_rdata) begin
    if (rst) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= cmd_result[4 + DETAIL_W + COUNT_W +: RULE_W];
    end
  end

  // Interrupt
  // A command that ends through the acknowledge keeps the code that the
  // core returned, so only that end can raise attention. An aborted
  // command ends with ABORTED.
  logic irq_done_d;
  logic irq_enable_d;
  logic irq_attention_d;
  logic irq_attention_enable_d;
  logic command_attention;

  assign command_attention = drain_q & ~ack_seen & (code_q == ST_FULL || code_q == ST_EMPTY_LEAF);

  always_comb begin
    irq_done_d             = irq_done_q;
    irq_enable_d           = irq_enable_q;
    irq_attention_d        = irq_attention_q;
    irq_attention_enable_d = irq_attention_enable_q;
    if (write_done && word == REG_IRQ && ahb_hwdata[0]) begin
      irq_done_d = 1'b0;
    end
    if (write_done && word == REG_IRQ && ahb_hwdata[1]) begin
      irq_attention_d = 1'b0;
    end
    if (write_done && word == REG_IRQ_ENABLE) begin
      irq_enable_d           = ahb_hwdata[0];
      irq_attention_enable_d = ahb_hwdata[1];
    end
    if (command_end) begin
      irq_done_d = 1'b1;
    end
    if (command_attention) begin
      irq_attention_d = 1'b1;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (rst) begin
      irq_done_q             <= 1'b0;
      irq_attention_q        <= 1'b0;
      irq_attention_enable_q <= 1'b0;
      upd_irq                <= 1'b0;
    end else begin
      irq_done_q             <= irq_done_d;
      irq_attention_q        <= irq_attention_d;
      irq_attention_enable_q <= irq_attention_enable_d;
      upd_irq                <= (irq_done_d & irq_enable_d) | (irq_attention_d & irq_attention_enable_d);
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  always_comb begin
    ahb_hrdata = '0;
    if (read_done) begin
      case (word)
        REG_ID:           ahb_hrdata = ID_VALUE;
        REG_CONFIG:       ahb_hrdata = CONFIG_VALUE;
        REG_CMD:          ahb_hrdata = {19'd0, cmd_word};
        REG_STATUS:       ahb_hrdata = {24'd0, code_q, 2'd0, ready_seen, busy};
        REG_DETAIL:       ahb_hrdata = {7'd0, detail_q};
        REG_COUNT:        ahb_hrdata = {23'd0, count_q};
        REG_IRQ:          ahb_hrdata = {30'd0, irq_attention_q, irq_done_q};
        REG_IRQ_ENABLE:   ahb_hrdata = {30'd0, irq_attention_enable_q, irq_enable_q};
        REG_ADDR:         ahb_hrdata = {5'd0, addr_word};
        REG_ACTION:       ahb_hrdata = action_q;
        REG_NODE_LO:      ahb_hrdata = node_q[31:0];
        REG_NODE_HI:      ahb_hrdata = node_q[63:32];
        REG_RULE0:        ahb_hrdata = rule_q[31:0];
        REG_RULE1:        ahb_hrdata = rule_q[63:32];
        REG_RULE2:        ahb_hrdata = rule_q[95:64];
        REG_RULE3:        ahb_hrdata = rule_q[127:96];
        REG_RULE4:        ahb_hrdata = rule_q[159:128];
        REG_BUBBLE_LIMIT: ahb_hrdata = {16'd0, bubble_limit_q};
        REG_PACING:       ahb_hrdata = {24'd0, pacing_q};
        REG_RDATA0:       ahb_hrdata = rdata_q[31:0];
        REG_RDATA1:       ahb_hrdata = rdata_q[63:32];
        REG_RDATA2:       ahb_hrdata = rdata_q[95:64];
        REG_RDATA3:       ahb_hrdata = rdata_q[127:96];
        REG_RDATA4:       ahb_hrdata = rdata_q[159:128];
        default:          ahb_hrdata = '0;
      endcase
    end
  end

  // ===========================================================================
  // Crossing outputs
  // ===========================================================================

  assign cmd_req      = request_q;
  assign seen_down    = seen_down_q;
  assign cmd_operands = {pacing_taken_q, bubble_limit_taken_q, rule_q, node_q,
                         action_q, addr_word, cmd_word};

endmodule
