// ---------------------------------------------------------------------------
// cls_region.sv : index range of a rule on one cut
// ---------------------------------------------------------------------------

module cls_region (
  input  logic         clk,
  input  logic         clk_cut,
  input  logic [159:0] rule,
  input  logic [10:0]  cut,
  output logic [6:0]   low,
  output logic [6:0]   high,
  output logic         none
);

  import cls_pkg::*;

  localparam logic [1:0] MODE_FULL   = 2'd0;
  localparam logic [1:0] MODE_PREFIX = 2'd1;
  localparam logic [1:0] MODE_EXACT  = 2'd2;
  localparam logic [1:0] MODE_RANGE  = 2'd3;

  logic [2:0] field;
  logic [4:0] position;
  logic [2:0] width;

  assign field    = cut[10:8];
  assign position = cut[7:3];
  assign width    = cut[2:0];

  // ---------------------------------------------------------------------------
  // Host bits of both prefixes
  // ---------------------------------------------------------------------------

  // These depend on the rule alone, which is loaded two cycles before the
  // first node reaches stage 1.
  logic [5:0] src_length;
  logic [5:0] dst_length;
  logic [5:0] src_open_q;
  logic [5:0] dst_open_q;

  assign src_length = rule[RULE_SRC_LEN_LSB +: 6];
  assign dst_length = rule[RULE_DST_LEN_LSB +: 6];

  always_ff @(posedge clk) begin
    src_open_q <= (src_length >= 6'd32) ? 6'd0 : 6'd32 - src_length;
    dst_open_q <= (dst_length >= 6'd32) ? 6'd0 : 6'd32 - dst_length;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: field select
  // ---------------------------------------------------------------------------

  logic [31:0]       value;
  logic [15:0]       port_high;
  logic [5:0]        open_bits;
  logic [1:0]        kind;
  logic signed [6:0] spare;
  logic [5:0]        top;

  always_comb begin
    value     = 32'd0;
    port_high = 16'd0;
    open_bits = 6'd0;
    kind      = MODE_FULL;
    case (field)
      3'd0: begin
        value     = rule[RULE_SRC_IP_LSB +: 32];
        open_bits = src_open_q;
        kind      = MODE_PREFIX;
      end
      3'd1: begin
        value     = rule[RULE_DST_IP_LSB +: 32];
        open_bits = dst_open_q;
        kind      = MODE_PREFIX;
      end
      3'd2: begin
        value = {24'd0, rule[RULE_PROTO_LSB +: 8]};
        kind  = rule[RULE_PROTO_ANY] ? MODE_FULL : MODE_EXACT;
      end
      3'd3: begin
        value     = {16'd0, rule[RULE_SPORT_LO_LSB +: 16]};
        port_high = rule[RULE_SPORT_HI_LSB +: 16];
        kind      = MODE_RANGE;
      end
      3'd4: begin
        value     = {16'd0, rule[RULE_DPORT_LO_LSB +: 16]};
        port_high = rule[RULE_DPORT_HI_LSB +: 16];
        kind      = MODE_RANGE;
      end
      default: begin
        kind = MODE_FULL;
      end
    endcase

    // Host bits of a prefix below the window, and the top of a port window
    spare = $signed({1'b0, open_bits}) - $signed({2'b00, position});
    top   = {1'b0, position} + {3'b000, width};
  end

  logic [31:0]       value_q;
  logic [15:0]       port_high_q;
  logic [1:0]        kind_q;
  logic [4:0]        position_q;
  logic [2:0]        width_q;
  logic signed [6:0] spare_q;
  logic [5:0]        top_q;

  always_ff @(posedge clk_cut) begin
    value_q     <= value;
    port_high_q <= port_high;
    kind_q      <= kind;
    position_q  <= position;
    width_q     <= width;
    spare_q     <= spare;
    top_q       <= top;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: shift, clear count and range wrap
  // ---------------------------------------------------------------------------

  logic [6:0]  value_shifted;
  logic [6:0]  high_shifted;
  logic [2:0]  clear;
  logic [15:0] port_difference;
  logic [1:0]  mode;

  always_comb begin
    value_shifted = 7'(value_q >> position_q);
    high_shifted  = 7'(port_high_q >> position_q);

    // Host bits of the prefix clear the low end of the window
    if (spare_q <= 7'sd0) begin
      clear = 3'd0;
    end else if (spare_q > $signed({4'b0000, width_q})) begin
      clear = width_q;
    end else begin
      clear = spare_q[2:0];
    end

    // A port range wraps when the bits above the window differ
    port_difference = (value_q[15:0] ^ port_high_q) >> top_q;
    mode            = kind_q;
    if (kind_q == MODE_RANGE && port_difference != 16'd0) begin
      mode = MODE_FULL;
    end
  end

  logic [6:0] low_shifted_q;
  logic [6:0] high_shifted_q;
  logic [2:0] clear_q;
  logic [2:0] width_shifted_q;
  logic [1:0] mode_q;

  always_ff @(posedge clk_cut) begin
    low_shifted_q   <= value_shifted;
    high_shifted_q  <= high_shifted;
    clear_q         <= clear;
    width_shifted_q <= width_q;
    mode_q          <= mode;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: mask and bounds
  // ---------------------------------------------------------------------------

  logic [6:0] mask;
  logic [6:0] clear_mask;
  logic [6:0] low_d;
  logic [6:0] high_d;
  logic       none_d;

  always_comb begin
    mask       = ~(7'h7f << width_shifted_q);
    clear_mask = ~(7'h7f << clear_q);
    low_d      = 7'd0;
    high_d     = mask;
    none_d     = 1'b0;
    case (mode_q)
      MODE_PREFIX: begin
        low_d  = low_shifted_q & mask & ~clear_mask;
        high_d = (low_shifted_q & mask) | clear_mask;
      end
      MODE_EXACT: begin
        low_d  = low_shifted_q & mask;
        high_d = low_shifted_q & mask;
      end
      MODE_RANGE: begin
        low_d  = low_shifted_q & mask;
        high_d = high_shifted_q & mask;
        none_d = (low_shifted_q & mask) > (high_shifted_q & mask);
      end
      default: begin
        low_d  = 7'd0;
        high_d = mask;
      end
    endcase
  end

  always_ff @(posedge clk_cut) begin
    low  <= low_d;
    high <= high_d;
    none <= none_d;
  end

endmodule
