// ---------------------------------------------------------------------------
// cls_slice.sv : decision-tree 5-tuple classifier slice
// ---------------------------------------------------------------------------

// CLS_SLICE_P1 names the one-pipeline derivative as its own top module.
`ifdef CLS_SLICE_P1
module cls_slice_p1 #(
  parameter int PIPES       = 1,
  parameter int SCAN_CHAINS = 15
) (
`else
module cls_slice #(
  parameter int PIPES       = 2,
  parameter int SCAN_CHAINS = 24
) (
`endif
  // Core clock and keys
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic [PIPES-1:0]         key_valid,
  input  logic [104*PIPES-1:0]     key_tuple,
  input  logic [16*PIPES-1:0]      key_tag,
  output logic                     key_ready,

  // Results
  output logic [PIPES-1:0]         res_valid,
  output logic [16*PIPES-1:0]      res_tag,
  output logic [PIPES-1:0]         res_hit,
  output logic [10*PIPES-1:0]      res_index,
  output logic [32*PIPES-1:0]      res_action,

  // Fabric clock and AHB-Lite slave
  input  logic                     clk_fabric,
  input  logic                     rst_fabric_n,
  input  logic                     ahb_hsel,
  input  logic [11:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic [31:0]              ahb_hrdata,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,
  output logic                     upd_irq,

  // Scan
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int LATENCY = 18;

  // Resets
  logic rst_core;
  logic rst_fabric;

  reset_sync u_rst_core (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .rst_sync    (rst_core)
  );

  reset_sync u_rst_fabric (
    .clk         (clk_fabric),
    .rst_n_async (rst_fabric_n),
    .rst_sync    (rst_fabric)
  );

  // Command crossing
  logic                                 cmd_req;
  logic [cls_pkg::OPERAND_W-1:0]        cmd_operands;
  logic                                 seen_down;
  logic                                 cmd_ack;
  logic                                 core_ready;
  logic                                 core_busy;
  logic [cls_pkg::RESULT_W-1:0]         cmd_result;

  cls_ahb #(
    .PIPES   (PIPES),
    .LATENCY (LATENCY)
  ) u_ahb (
    .clk_fabric       (clk_fabric),
    .rst              (rst_fabric),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .upd_irq          (upd_irq),
    .cmd_req          (cmd_req),
    .cmd_operands     (cmd_operands),
    .seen_down        (seen_down),
    .cmd_ack_async    (cmd_ack),
    .core_ready_async (core_ready),
    .core_busy_async  (core_busy),
    .cmd_result       (cmd_result)
  );

  // Update engine
  logic                    upd_req;
  logic                    upd_force;
  logic                    upd_pair;
  logic                    upd_write;
  logic                    upd_copy_any;
  logic                    upd_copy;
  logic [3:0]              upd_op;
  logic [2:0]              upd_level;
  logic [9:0]              upd_addr;
  logic [7:0]              upd_bucket;
  logic [2:0]              upd_slot;
  logic [63:0]             upd_node;
  logic [160*PIPES-1:0]    upd_rule;
  logic [31:0]             upd_action;
  logic [9:0]              upd_index;
  logic [31:0]             default_action;
  logic                    upd_grant;

  logic [PIPES-1:0]        ret_valid;
  logic [160*PIPES-1:0]    ret_data;
  logic [PIPES-1:0]        ret_full;
  logic [PIPES-1:0]        ret_found;
  logic [64*PIPES-1:0]     root_node;

  cls_update #(
    .PIPES (PIPES)
  ) u_update (
    .clk_core        (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .cmd_req_async   (cmd_req),
    .cmd_operands    (cmd_operands),
    .seen_down_async (seen_down),
    .upd_grant       (upd_grant),
    .ret_valid       (ret_valid),
    .ret_data        (ret_data),
    .ret_full        (ret_full),
    .ret_found       (ret_found),
    .root_node       (root_node),
    .cmd_ack         (cmd_ack),
    .core_ready      (core_ready),
    .core_busy       (core_busy),
    .cmd_result      (cmd_result),
    .upd_req         (upd_req),
    .upd_force       (upd_force),
    .upd_pair        (upd_pair),
    .upd_write       (upd_write),
    .upd_copy_any    (upd_copy_any),
    .upd_copy        (upd_copy),
    .upd_op          (upd_op),
    .upd_level       (upd_level),
    .upd_addr        (upd_addr),
    .upd_bucket      (upd_bucket),
    .upd_slot        (upd_slot),
    .upd_node        (upd_node),
    .upd_rule        (upd_rule),
    .upd_action      (upd_action),
    .upd_index       (upd_index),
    .default_action  (default_action)
  );

  // Key dealer
  logic [PIPES-1:0]        gate_hint;
  logic [PIPES-1:0]        slot_hint;
  logic [PIPES-1:0]        in_key_valid;
  logic [104*PIPES-1:0]    in_key;
  logic [16*PIPES-1:0]     in_tag;
  logic [PIPES-1:0]        in_lane;
  logic [PIPES-1:0]        in_slot_valid;
  logic [4*PIPES-1:0]      in_slot_op;
  logic [3*PIPES-1:0]      in_slot_level;
  logic [10*PIPES-1:0]     in_slot_addr;
  logic [8*PIPES-1:0]      in_slot_bucket;
  logic [3*PIPES-1:0]      in_slot_index;

  cls_dealer #(
    .PIPES (PIPES)
  ) u_dealer (
    .clk_core       (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .key_valid      (key_valid),
    .key_tuple      (key_tuple),
    .key_tag        (key_tag),
    .key_ready      (key_ready),
    .upd_req        (upd_req),
    .upd_force      (upd_force),
    .upd_pair       (upd_pair),
    .upd_write      (upd_write),
    .upd_copy_any   (upd_copy_any),
    .upd_copy       (upd_copy),
    .upd_op         (upd_op),
    .upd_level      (upd_level),
    .upd_addr       (upd_addr),
    .upd_bucket     (upd_bucket),
    .upd_slot       (upd_slot),
    .upd_grant      (upd_grant),
    .gate_hint      (gate_hint),
    .slot_hint      (slot_hint),
    .in_key_valid   (in_key_valid),
    .in_key         (in_key),
    .in_tag         (in_tag),
    .in_lane        (in_lane),
    .in_slot_valid  (in_slot_valid),
    .in_slot_op     (in_slot_op),
    .in_slot_level  (in_slot_level),
    .in_slot_addr   (in_slot_addr),
    .in_slot_bucket (in_slot_bucket),
    .in_slot_index  (in_slot_index)
  );

  // Lookup pipelines
  logic [PIPES-1:0]        out_valid;
  logic [PIPES-1:0]        out_lane;
  logic [16*PIPES-1:0]     out_tag;
  logic [PIPES-1:0]        out_hit;
  logic [10*PIPES-1:0]     out_index;
  logic [32*PIPES-1:0]     out_action;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : gen_pipe
    cls_pipe u_pipe (
      .clk_core       (clk_core),
      .rst            (rst_core),
      .scan_en        (scan_en),
      .gate_hint      (gate_hint[pipe]),
      .slot_hint      (slot_hint[pipe]),
      .in_key_valid   (in_key_valid[pipe]),
      .in_key         (in_key[104*pipe +: 104]),
      .in_tag         (in_tag[16*pipe +: 16]),
      .in_lane        (in_lane[pipe]),
      .in_slot_valid  (in_slot_valid[pipe]),
      .in_slot_op     (in_slot_op[4*pipe +: 4]),
      .in_slot_level  (in_slot_level[3*pipe +: 3]),
      .in_slot_addr   (in_slot_addr[10*pipe +: 10]),
      .in_slot_bucket (in_slot_bucket[8*pipe +: 8]),
      .in_slot_index  (in_slot_index[3*pipe +: 3]),
      .upd_node       (upd_node),
      .upd_rule       (upd_rule[160*pipe +: 160]),
      .upd_action     (upd_action),
      .upd_index      (upd_index),
      .root_node      (root_node[64*pipe +: 64]),
      .ret_valid      (ret_valid[pipe]),
      .ret_data       (ret_data[160*pipe +: 160]),
      .ret_full       (ret_full[pipe]),
      .ret_found      (ret_found[pipe]),
      .out_valid      (out_valid[pipe]),
      .out_lane       (out_lane[pipe]),
      .out_tag        (out_tag[16*pipe +: 16]),
      .out_hit        (out_hit[pipe]),
      .out_index      (out_index[10*pipe +: 10]),
      .out_action     (out_action[32*pipe +: 32])
    );
  end

  // Lane merge
  cls_merge #(
    .PIPES (PIPES)
  ) u_merge (
    .clk_core       (clk_core),
    .rst            (rst_core),
    .out_valid      (out_valid),
    .out_lane       (out_lane),
    .out_tag        (out_tag),
    .out_hit        (out_hit),
    .out_index      (out_index),
    .out_action     (out_action),
    .default_action (default_action),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_hit        (res_hit),
    .res_index      (res_index),
    .res_action     (res_action)
  );

  // Chains are stitched in the layout, so the RTL ties them off.
  assign scan_out = '0;

endmodule
