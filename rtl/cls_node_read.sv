// ---------------------------------------------------------------------------
// cls_node_read.sv : child address and node SRAM read
// ---------------------------------------------------------------------------

module cls_node_read
  import cls_pkg::*;
#(
  parameter  int BANKS  = 1,
  localparam int ADDRESS_W = (BANKS == 2) ? 9 : 8
) (
  input  logic                 clk,
  input  logic                 read_enable,
  input  logic                 write_enable,
  input  logic [6:0]           index0,
  input  logic [6:0]           index1,
  input  logic [6:0]           mask0,
  input  logic [6:0]           mask1,
  input  logic [7:0]           shift1,
  input  logic [ADDRESS_W-1:0] base,
  input  logic                 done_in,
  input  logic                 empty_in,
  input  logic [7:0]           pointer_in,
  input  logic [NODE_W-1:0]    upd_node,
  output logic [NODE_W-1:0]    node,
  output logic                 done,
  output logic                 empty,
  output logic [7:0]           pointer
);

  // ---------------------------------------------------------------------------
  // Child address
  // ---------------------------------------------------------------------------

  logic [ADDRESS_W-1:0] offset;
  logic [ADDRESS_W-1:0] address;

  // The cut flops hold the count masks and log2count1 one-hot, so the
  // shift and mask are one AND-OR in front of the adder.
  always_comb begin
    for (int bit_index = 0; bit_index < ADDRESS_W; bit_index++) begin
      offset[bit_index] = (bit_index < 7) ? (index1[bit_index % 7] & mask1[bit_index % 7]) : 1'b0;
      for (int amount = 0; amount < 8; amount++) begin
        if (bit_index >= amount && bit_index - amount < 7) begin
          offset[bit_index] = offset[bit_index] | (shift1[amount] & index0[(bit_index - amount) % 7] & mask0[(bit_index - amount) % 7]);
        end
      end
    end
  end

  assign address = base + offset;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [NODE_W-1:0] bank_data [BANKS];

  if (BANKS == 2) begin : gen_two_banks
    logic bank;

    sram_256x64 u_sram_bank0 (
      .clk   (clk),
      .ce    (read_enable & ~address[8]),
      .we    (write_enable),
      .addr  (address[7:0]),
      .wdata (upd_node),
      .rdata (bank_data[0])
    );

    sram_256x64 u_sram_bank1 (
      .clk   (clk),
      .ce    (read_enable & address[8]),
      .we    (write_enable),
      .addr  (address[7:0]),
      .wdata (upd_node),
      .rdata (bank_data[1])
    );

    always_ff @(posedge clk) begin
      bank <= address[8];
    end

    assign node = bank ? bank_data[1] : bank_data[0];
  end else begin : gen_one_bank
    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (read_enable),
      .we    (write_enable),
      .addr  (address),
      .wdata (upd_node),
      .rdata (bank_data[0])
    );

    assign node = bank_data[0];
  end

  // ---------------------------------------------------------------------------
  // Walk state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    done <= done_in;
    empty <= empty_in;
    pointer <= pointer_in;
  end

endmodule
