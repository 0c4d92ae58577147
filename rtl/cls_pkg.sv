// ---------------------------------------------------------------------------
// cls_pkg.sv : shared widths, formats and codes
// ---------------------------------------------------------------------------

package cls_pkg;

  // Widths
  localparam int KEY_W     = 104;
  localparam int TAG_W     = 16;
  localparam int RULE_W    = 160;
  localparam int NODE_W    = 64;
  localparam int ACTION_W  = 32;
  localparam int INDEX_W   = 10;
  localparam int BUCKET_W  = 8;
  localparam int SLOTS     = 8;
  localparam int LEVELS    = 5;
  localparam int LATENCY   = 18;

  // Key fields, as bit offsets of their least significant bit
  localparam int KEY_SRC_IP_LSB   = 72;
  localparam int KEY_DST_IP_LSB   = 40;
  localparam int KEY_PROTO_LSB    = 32;
  localparam int KEY_SRC_PORT_LSB = 16;
  localparam int KEY_DST_PORT_LSB = 0;

  // Rule fields
  localparam int RULE_SRC_IP_LSB   = 128;
  localparam int RULE_SRC_LEN_LSB  = 122;
  localparam int RULE_DST_IP_LSB   = 90;
  localparam int RULE_DST_LEN_LSB  = 84;
  localparam int RULE_PROTO_LSB    = 76;
  localparam int RULE_PROTO_ANY    = 75;
  localparam int RULE_SPORT_LO_LSB = 59;
  localparam int RULE_SPORT_HI_LSB = 43;
  localparam int RULE_DPORT_LO_LSB = 27;
  localparam int RULE_DPORT_HI_LSB = 11;
  localparam int RULE_INDEX_LSB    = 1;
  localparam int RULE_VALID        = 0;

  // Node fields
  localparam int NODE_LEAF       = 63;
  localparam int NODE_EMPTY      = 62;
  localparam int NODE_CUT0_LSB   = 51;   // field 61:59, position 58:54, log2count 53:51
  localparam int NODE_CUT1_LSB   = 40;   // field 50:48, position 47:43, log2count 42:40
  localparam int NODE_BASE_LSB   = 31;   // child base 39:31
  localparam int NODE_LEAFPTR_LSB = 23;  // leaf pointer 30:23

  // Update slot operations
  // SLOT_BKT_RD_PAIR, the read half of a bucket write, reads like
  // SLOT_BKT_RD but returns nothing. The engine would otherwise take it as
  // the answer to its next bucket read.
  typedef enum logic [3:0] {
    SLOT_NONE        = 4'd0,
    SLOT_NODE_RD     = 4'd1,
    SLOT_NODE_WR     = 4'd2,
    SLOT_BKT_RD      = 4'd3,
    SLOT_BKT_WR_INS  = 4'd4,
    SLOT_BKT_WR_DEL  = 4'd5,
    SLOT_BKT_WR_SLOT = 4'd6,
    SLOT_BKT_CLR     = 4'd7,
    SLOT_ACT_RD      = 4'd8,
    SLOT_ACT_WR      = 4'd9,
    SLOT_BKT_RD_PAIR = 4'd10
  } slot_op_t;

  // Command opcodes
  localparam logic [3:0] OP_NODE_WRITE    = 4'd1;
  localparam logic [3:0] OP_ACTION_WRITE  = 4'd2;
  localparam logic [3:0] OP_RULE_WRITE    = 4'd3;
  localparam logic [3:0] OP_RULE_INSERT   = 4'd4;
  localparam logic [3:0] OP_RULE_DELETE   = 4'd5;
  localparam logic [3:0] OP_TABLE_CLEAR   = 4'd6;
  localparam logic [3:0] OP_READ          = 4'd7;
  localparam logic [3:0] OP_DEFAULT_WRITE = 4'd8;

  // Status codes
  localparam logic [3:0] ST_OK          = 4'd0;
  localparam logic [3:0] ST_FULL        = 4'd1;
  localparam logic [3:0] ST_DUPLICATE   = 4'd2;
  localparam logic [3:0] ST_EMPTY_LEAF  = 4'd3;
  localparam logic [3:0] ST_NOT_FOUND   = 4'd4;
  localparam logic [3:0] ST_ABORTED     = 4'd5;
  localparam logic [3:0] ST_BAD_COMMAND = 4'd6;

  // Command word crossing to the core: {PACING, BUBBLE_LIMIT, RULE, NODE, ACTION, ADDR, CMD}
  localparam int CMD_W     = 13;
  localparam int ADDR_W    = 27;
  localparam int OPERAND_W = CMD_W + ADDR_W + ACTION_W + NODE_W + RULE_W + 16 + 8;

  // Result word crossing to the fabric: {RDATA, COUNT, DETAIL, code}
  localparam int DETAIL_W  = 25;
  localparam int COUNT_W   = 9;
  localparam int RESULT_W  = 4 + DETAIL_W + COUNT_W + RULE_W;

endpackage
