// ---------------------------------------------------------------------------
// cls_action.sv : first hit select and action SRAM banks
// ---------------------------------------------------------------------------

module cls_action
  import cls_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     key_valid,
  input  logic [SLOTS*5-1:0]       match_terms,
  input  logic [SLOTS*INDEX_W-1:0] match_index,
  input  logic [3:0]               slot_op,
  input  logic [INDEX_W-1:0]       slot_addr,
  input  logic [ACTION_W-1:0]      upd_action,
  output logic                     hit,
  output logic [INDEX_W-1:0]       index,
  output logic [ACTION_W-1:0]      action
);

  localparam int BANKS = 4;

  // ---------------------------------------------------------------------------
  // First hit
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0]   match;
  logic               first_hit;
  logic [INDEX_W-1:0] first_index;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_match
    assign match[slot] = &match_terms[slot*5 +: 5];
  end

  always_comb begin
    first_index = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (match[slot]) begin
        first_index = match_index[slot*INDEX_W +: INDEX_W];
      end
    end
  end

  assign first_hit = |match;

  // ---------------------------------------------------------------------------
  // Action address flops
  // ---------------------------------------------------------------------------

  logic               slot_access;
  logic [INDEX_W-1:0] access_index;
  logic               hit_q [15:16];
  logic [INDEX_W-1:0] index_q [15:16];
  logic [INDEX_W-1:0] address_q;
  logic [BANKS-1:0]   enable_q;
  logic               write_q;
  logic [1:0]         bank_q;

  assign slot_access = (slot_op == SLOT_ACT_RD) | (slot_op == SLOT_ACT_WR);
  assign access_index = slot_access ? slot_addr : first_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= '0;
      write_q <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        enable_q[bank] <= ((key_valid & first_hit) | slot_access) & (access_index[9:8] == 2'(bank));
      end
      write_q <= (slot_op == SLOT_ACT_WR);
    end
  end

  always_ff @(posedge clk) begin
    hit_q[15] <= first_hit;
    index_q[15] <= first_index;
    address_q <= access_index;
    hit_q[16] <= hit_q[15];
    index_q[16] <= index_q[15];
    bank_q <= address_q[9:8];
  end

  // ---------------------------------------------------------------------------
  // Action SRAMs
  // ---------------------------------------------------------------------------

  logic [ACTION_W-1:0] bank_data [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    sram_256x32 u_sram (
      .clk   (clk),
      .ce    (enable_q[bank]),
      .we    (write_q),
      .addr  (address_q[7:0]),
      .wdata (upd_action),
      .rdata (bank_data[bank])
    );
  end

  assign hit = hit_q[16];
  assign index = index_q[16];
  assign action = bank_data[bank_q];

endmodule
