// ---------------------------------------------------------------------------
// cls_region.sv : index range of a rule on one cut
// ---------------------------------------------------------------------------

module cls_region (
  input  logic         clk,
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
  // Stage 1: field select and shift
  // ---------------------------------------------------------------------------

  logic [31:0] prefix_value;
  logic [5:0]  prefix_length;
  logic [15:0] port_low;
  logic [15:0] port_high;
  logic [31:0] value;
  logic [1:0]  mode;
  logic [6:0]  value_shifted;
  logic [6:0]  high_shifted;
  logic [5:0]  open_bits;
  logic signed [6:0] spare;
  logic [2:0]  clear;
  logic [5:0]  top;
  logic [15:0] port_difference;
  logic        wrap;

  always_comb begin
    prefix_value  = field[0] ? rule[RULE_DST_IP_LSB +: 32] : rule[RULE_SRC_IP_LSB +: 32];
    prefix_length = field[0] ? rule[RULE_DST_LEN_LSB +: 6] : rule[RULE_SRC_LEN_LSB +: 6];
    port_low      = field[0] ? rule[RULE_SPORT_LO_LSB +: 16] : rule[RULE_DPORT_LO_LSB +: 16];
    port_high     = field[0] ? rule[RULE_SPORT_HI_LSB +: 16] : rule[RULE_DPORT_HI_LSB +: 16];

    // Host bits of the prefix clear the low end of the window
    open_bits = (prefix_length >= 6'd32) ? 6'd0 : 6'd32 - prefix_length;
    spare     = $signed({1'b0, open_bits}) - $signed({2'b00, position});
    if (spare <= 7'sd0) begin
      clear = 3'd0;
    end else if (spare > $signed({4'b0000, width})) begin
      clear = width;
    end else begin
      clear = spare[2:0];
    end

    // A port range wraps when the bits above the window differ
    top             = {1'b0, position} + {3'b000, width};
    port_difference = (port_low ^ port_high) >> top;
    wrap            = |port_difference;

    case (field)
      3'd0, 3'd1: begin
        value = prefix_value;
        mode  = MODE_PREFIX;
      end
      3'd2: begin
        value = {24'd0, rule[RULE_PROTO_LSB +: 8]};
        mode  = rule[RULE_PROTO_ANY] ? MODE_FULL : MODE_EXACT;
      end
      3'd3, 3'd4: begin
        value = {16'd0, port_low};
        mode  = wrap ? MODE_FULL : MODE_RANGE;
      end
      default: begin
        value = 32'd0;
        mode  = MODE_FULL;
      end
    endcase

    value_shifted = 7'(value >> position);
    high_shifted  = 7'(port_high >> position);
  end

  logic [6:0] low_shifted_q;
  logic [6:0] high_shifted_q;
  logic [2:0] clear_q;
  logic [2:0] width_q;
  logic [1:0] mode_q;

  always_ff @(posedge clk) begin
    low_shifted_q  <= value_shifted;
    high_shifted_q <= high_shifted;
    clear_q        <= clear;
    width_q        <= width;
    mode_q         <= mode;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: mask and bounds
  // ---------------------------------------------------------------------------

  logic [6:0] mask;
  logic [6:0] clear_mask;
  logic [6:0] low_d;
  logic [6:0] high_d;
  logic       none_d;

  always_comb begin
    mask       = ~(7'h7f << width_q);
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

  always_ff @(posedge clk) begin
    low  <= low_d;
    high <= high_d;
    none <= none_d;
  end

endmodule
