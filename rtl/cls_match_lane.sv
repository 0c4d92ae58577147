// ---------------------------------------------------------------------------
// cls_match_lane.sv : one rule compared against the key
// ---------------------------------------------------------------------------

module cls_match_lane
  import cls_pkg::*;
(
  input  logic [RULE_W-1:0] rule,
  input  logic [KEY_W-1:0]  key,
  output logic [4:0]        terms
);

  // ---------------------------------------------------------------------------
  // Prefixes
  // ---------------------------------------------------------------------------

  function automatic logic prefix_match(
    input  logic [31:0] rule_address,
    input  logic [5:0]  length,
    input  logic [31:0] key_address
  );
    logic [31:0] mask;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      mask[31-bit_index] = (length > 6'(bit_index));
    end
    return ((rule_address ^ key_address) & mask) == 32'd0;
  endfunction

  logic source_hit;
  logic destination_hit;

  assign source_hit = prefix_match(rule[RULE_SRC_IP_LSB +: 32], rule[RULE_SRC_LEN_LSB +: 6], key[KEY_SRC_IP_LSB +: 32]);
  assign destination_hit = prefix_match(rule[RULE_DST_IP_LSB +: 32], rule[RULE_DST_LEN_LSB +: 6], key[KEY_DST_IP_LSB +: 32]);

  // ---------------------------------------------------------------------------
  // Protocol and port ranges
  // ---------------------------------------------------------------------------

  logic protocol_hit;
  logic source_port_hit;
  logic destination_port_hit;

  assign protocol_hit = rule[RULE_PROTO_ANY] | (rule[RULE_PROTO_LSB +: 8] == key[KEY_PROTO_LSB +: 8]);
  assign source_port_hit = (rule[RULE_SPORT_LO_LSB +: 16] <= key[KEY_SRC_PORT_LSB +: 16])
                         & (key[KEY_SRC_PORT_LSB +: 16] <= rule[RULE_SPORT_HI_LSB +: 16]);
  assign destination_port_hit = (rule[RULE_DPORT_LO_LSB +: 16] <= key[KEY_DST_PORT_LSB +: 16])
                              & (key[KEY_DST_PORT_LSB +: 16] <= rule[RULE_DPORT_HI_LSB +: 16]);

  // The terms are ANDed after the match register, to keep the wide AND
  // out of the compare cycle.
  assign terms = {rule[RULE_VALID] & protocol_hit, source_hit, destination_hit, source_port_hit, destination_port_hit};

endmodule
