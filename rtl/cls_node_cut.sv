// ---------------------------------------------------------------------------
// cls_node_cut.sv : node cut against the key, registered
// ---------------------------------------------------------------------------

module cls_node_cut
  import cls_pkg::*;
#(
  parameter int ADDRESS_W = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [NODE_W-1:23]   node,
  input  logic [KEY_W-1:0]     key,
  input  logic                 key_valid,
  input  logic                 done_in,
  input  logic                 empty_in,
  input  logic [7:0]           pointer_in,
  input  logic                 slot_here,
  input  logic                 slot_write,
  input  logic [ADDRESS_W-1:0] slot_addr,
  output logic                 read_enable,
  output logic                 write_enable,
  output logic [6:0]           index0,
  output logic [6:0]           index1,
  output logic [6:0]           mask0,
  output logic [6:0]           mask1,
  output logic [7:0]           shift1,
  output logic [ADDRESS_W-1:0] base,
  output logic                 done,
  output logic                 empty,
  output logic [7:0]           pointer
);

  // ---------------------------------------------------------------------------
  // Field extract
  // ---------------------------------------------------------------------------

  // The count mask is applied in the read cycle, where there is time for it.
  function automatic logic [6:0] cut_bits(
    input  logic [KEY_W-1:0] tuple,
    input  logic [2:0]       field,
    input  logic [4:0]       position
  );
    logic [31:0] value;
    case (field)
      3'd0:    value = tuple[KEY_SRC_IP_LSB +: 32];
      3'd1:    value = tuple[KEY_DST_IP_LSB +: 32];
      3'd2:    value = {24'd0, tuple[KEY_PROTO_LSB +: 8]};
      3'd3:    value = {16'd0, tuple[KEY_SRC_PORT_LSB +: 16]};
      3'd4:    value = {16'd0, tuple[KEY_DST_PORT_LSB +: 16]};
      default: value = 32'd0;
    endcase
    return 7'(value >> position);
  endfunction

  function automatic logic [6:0] count_mask(
    input  logic [2:0] count
  );
    logic [6:0] mask;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      mask[bit_index] = (count > 3'(bit_index));
    end
    return mask;
  endfunction

  // ---------------------------------------------------------------------------
  // Cut decode
  // ---------------------------------------------------------------------------

  logic                 done_next;
  logic [ADDRESS_W-1:0] base_next;

  assign done_next = done_in | node[NODE_LEAF];

  // Slots carry their node address in the base and clear both masks.
  assign base_next = slot_here ? slot_addr : node[NODE_BASE_LSB +: ADDRESS_W];

  // ---------------------------------------------------------------------------
  // Cut edge
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable <= (key_valid & ~done_next) | slot_here;
      write_enable <= slot_here & slot_write;
    end
  end

  always_ff @(posedge clk) begin
    index0 <= cut_bits(key, node[NODE_CUT0_LSB+8 +: 3], node[NODE_CUT0_LSB+3 +: 5]);
    index1 <= cut_bits(key, node[NODE_CUT1_LSB+8 +: 3], node[NODE_CUT1_LSB+3 +: 5]);
    mask0 <= slot_here ? 7'd0 : count_mask(node[NODE_CUT0_LSB +: 3]);
    mask1 <= slot_here ? 7'd0 : count_mask(node[NODE_CUT1_LSB +: 3]);
    shift1 <= 8'd1 << node[NODE_CUT1_LSB +: 3];
    base <= base_next;
    done <= done_next;
    empty <= done_in ? empty_in : node[NODE_EMPTY];
    pointer <= done_in ? pointer_in : node[NODE_LEAFPTR_LSB +: 8];
  end

endmodule
