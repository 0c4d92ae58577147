// ---------------------------------------------------------------------------
// cls_bucket.sv : bucket SRAMs, bucket register and rewrite
// ---------------------------------------------------------------------------

module cls_bucket
  import cls_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    key_valid,
  input  logic                    done_in,
  input  logic                    empty_in,
  input  logic [7:0]              pointer_in,
  input  logic [NODE_W-1:0]       node,
  input  logic [3:0]              slot_op,
  input  logic [BUCKET_W-1:0]     slot_bucket,
  input  logic [2:0]              slot_index,
  input  logic [2:0]              read_index,
  input  logic [RULE_W-1:0]       upd_rule,
  input  logic [INDEX_W-1:0]      upd_index,
  output logic [SLOTS*RULE_W-1:0] bucket,
  output logic                    probe,
  output logic [RULE_W-1:0]       read_rule,
  output logic                    read_full,
  output logic                    read_found
);

  localparam int BUCKET_BITS = SLOTS * RULE_W;
  localparam int SRAMS       = BUCKET_BITS / 128;

  // ---------------------------------------------------------------------------
  // Leaf and slot decode
  // ---------------------------------------------------------------------------

  logic       leaf_empty;
  logic [7:0] leaf_pointer;
  logic       slot_read;
  logic       slot_modify;
  logic       slot_clear;

  // A node at L5 ends the walk whatever its leaf bit.
  assign leaf_empty = done_in ? empty_in : node[NODE_EMPTY];
  assign leaf_pointer = done_in ? pointer_in : node[NODE_LEAFPTR_LSB +: 8];

  assign slot_read = (slot_op == SLOT_BKT_RD) | (slot_op == SLOT_BKT_RD_PAIR);
  assign slot_modify = (slot_op == SLOT_BKT_WR_INS) | (slot_op == SLOT_BKT_WR_DEL) | (slot_op == SLOT_BKT_WR_SLOT);
  assign slot_clear = (slot_op == SLOT_BKT_CLR);

  // ---------------------------------------------------------------------------
  // Bucket address flops
  // ---------------------------------------------------------------------------

  logic [7:0] address_q;
  logic       enable_q;
  logic       write_q;
  logic       insert_q;
  logic       delete_q;
  logic       replace_q;
  logic [2:0] replace_index_q;
  logic       probe_q [11:13];

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      probe_q[11] <= 1'b0;
      probe_q[12] <= 1'b0;
      probe_q[13] <= 1'b0;
    end else begin
      enable_q <= (key_valid & ~leaf_empty) | slot_read | slot_modify | slot_clear;
      write_q <= slot_modify | slot_clear;
      probe_q[11] <= key_valid & ~leaf_empty;
      probe_q[12] <= probe_q[11];
      probe_q[13] <= probe_q[12];
    end
  end

  always_ff @(posedge clk) begin
    address_q <= (key_valid ? leaf_pointer : slot_bucket);
    insert_q <= (slot_op == SLOT_BKT_WR_INS);
    delete_q <= (slot_op == SLOT_BKT_WR_DEL);
    replace_q <= (slot_op == SLOT_BKT_WR_SLOT);
    replace_index_q <= slot_index;
  end

  assign probe = probe_q[13];

  // ---------------------------------------------------------------------------
  // Rewrite of the previous read
  // ---------------------------------------------------------------------------

  // The write slot follows its read slot by two cycles, so the bucket
  // register holds that read while the write samples its data.
  logic [SLOTS-1:0]       insert_mark_q;
  logic [SLOTS-1:0]       delete_mark_q;
  logic [SLOTS-1:0]       insert_run;
  logic [SLOTS-1:0]       delete_run;
  logic [BUCKET_BITS-1:0] write_data;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_rewrite
    logic keep;
    logic take_rule;
    logic take_previous;
    logic take_next;
    logic [RULE_W-1:0] previous_rule;
    logic [RULE_W-1:0] next_rule;

    if (slot == 0) begin : gen_first
      assign insert_run[slot] = insert_mark_q[slot];
      assign delete_run[slot] = delete_mark_q[slot];
      assign take_rule = (insert_q & insert_run[slot]) | (replace_q & (replace_index_q == 3'(slot)));
      assign take_previous = 1'b0;
      assign previous_rule = '0;
    end else begin : gen_later
      assign insert_run[slot] = insert_run[slot-1] | insert_mark_q[slot];
      assign delete_run[slot] = delete_run[slot-1] | delete_mark_q[slot];
      assign take_rule = (insert_q & insert_run[slot] & ~insert_run[slot-1]) | (replace_q & (replace_index_q == 3'(slot)));
      assign take_previous = insert_q & insert_run[slot-1];
      assign previous_rule = bucket[(slot-1)*RULE_W +: RULE_W];
    end

    if (slot == SLOTS - 1) begin : gen_last
      assign take_next = 1'b0;
      assign next_rule = '0;
    end else begin : gen_inner
      assign take_next = delete_q & delete_run[slot];
      assign next_rule = bucket[(slot+1)*RULE_W +: RULE_W];
    end

    assign keep = (insert_q & ~insert_run[slot]) | (delete_q & ~delete_run[slot]) | (replace_q & (replace_index_q != 3'(slot)));

    assign write_data[slot*RULE_W +: RULE_W] = ({RULE_W{keep}} & bucket[slot*RULE_W +: RULE_W])
                                             | ({RULE_W{take_previous}} & previous_rule)
                                             | ({RULE_W{take_next}} & next_rule)
                                             | ({RULE_W{take_rule}} & upd_rule);
  end

  // ---------------------------------------------------------------------------
  // Bucket SRAMs
  // ---------------------------------------------------------------------------

  logic [BUCKET_BITS-1:0] read_data;

  for (genvar sram = 0; sram < SRAMS; sram++) begin : gen_sram
    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (enable_q),
      .we    (write_q),
      .addr  (address_q),
      .wdata (write_data[sram*128 +: 128]),
      .rdata (read_data[sram*128 +: 128])
    );
  end

  // ---------------------------------------------------------------------------
  // Bucket register
  // ---------------------------------------------------------------------------

  // The position marks of a later rewrite are taken here from the SRAM
  // outputs, so that the rewrite cycle only has the prefix and the muxes.
  logic [SLOTS-1:0] insert_mark;
  logic [SLOTS-1:0] delete_mark;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_mark
    logic              valid;
    logic [INDEX_W-1:0] index;

    assign valid = read_data[slot*RULE_W + RULE_VALID];
    assign index = read_data[slot*RULE_W + RULE_INDEX_LSB +: INDEX_W];
    assign insert_mark[slot] = ~valid | (index > upd_rule[RULE_INDEX_LSB +: INDEX_W]);
    assign delete_mark[slot] = valid & (index == upd_index);
  end

  always_ff @(posedge clk) begin
    bucket <= read_data;
    insert_mark_q <= insert_mark;
    delete_mark_q <= delete_mark;
  end

  // ---------------------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------------------

  assign read_rule = bucket[read_index*RULE_W +: RULE_W];
  assign read_full = bucket[(SLOTS-1)*RULE_W + RULE_VALID];
  assign read_found = |delete_mark_q;

endmodule
