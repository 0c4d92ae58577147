// ---------------------------------------------------------------------------
// cls_match.sv : eight match lanes and the match register
// ---------------------------------------------------------------------------

module cls_match
  import cls_pkg::*;
(
  input  logic                     clk,
  input  logic [SLOTS*RULE_W-1:0]  bucket,
  input  logic [KEY_W-1:0]         key,
  input  logic                     probe,
  output logic [SLOTS*5-1:0]       terms,
  output logic [SLOTS*INDEX_W-1:0] index
);

  logic [SLOTS*5-1:0] lane_terms;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_lane
    cls_match_lane u_lane (
      .rule  (bucket[slot*RULE_W +: RULE_W]),
      .key   (key),
      .terms (lane_terms[slot*5 +: 5])
    );
  end

  // Match terms and indices
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      terms[slot*5 +: 5] <= lane_terms[slot*5 +: 5] & {probe, 4'b1111};
      index[slot*INDEX_W +: INDEX_W] <= bucket[slot*RULE_W + RULE_INDEX_LSB +: INDEX_W];
    end
  end

endmodule
