// ---------------------------------------------------------------------------
// cls_merge.sv : pipeline results onto their key lanes
// ---------------------------------------------------------------------------

module cls_merge #(
  parameter int PIPES = 2
) (
  input  logic                  clk_core,
  input  logic                  rst,
  input  logic [PIPES-1:0]      out_valid,
  input  logic [PIPES-1:0]      out_lane,
  input  logic [16*PIPES-1:0]   out_tag,
  input  logic [PIPES-1:0]      out_hit,
  input  logic [10*PIPES-1:0]   out_index,
  input  logic [32*PIPES-1:0]   out_action,
  input  logic [31:0]           default_action,
  output logic [PIPES-1:0]      res_valid,
  output logic [16*PIPES-1:0]   res_tag,
  output logic [PIPES-1:0]      res_hit,
  output logic [10*PIPES-1:0]   res_index,
  output logic [32*PIPES-1:0]   res_action
);

  logic [PIPES-1:0]      lane_valid;
  logic [16*PIPES-1:0]   lane_tag;
  logic [PIPES-1:0]      lane_hit;
  logic [10*PIPES-1:0]   lane_index;
  logic [32*PIPES-1:0]   lane_action;

  // Lane select
  // Each lane is claimed by at most one pipeline in a cycle, so an AND-OR
  // of the claiming pipelines is the whole multiplexer.
  always_comb begin
    lane_valid  = '0;
    lane_tag    = '0;
    lane_hit    = '0;
    lane_index  = '0;
    lane_action = '0;
    for (int lane = 0; lane < PIPES; lane++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (out_valid[pipe] && (PIPES == 1 || out_lane[pipe] == lane[0])) begin
          lane_valid[lane]            = 1'b1;
          lane_tag[16*lane +: 16]     = lane_tag[16*lane +: 16] | out_tag[16*pipe +: 16];
          lane_hit[lane]              = lane_hit[lane] | out_hit[pipe];
          lane_index[10*lane +: 10]   = lane_index[10*lane +: 10] | out_index[10*pipe +: 10];
          lane_action[32*lane +: 32]  = lane_action[32*lane +: 32] | out_action[32*pipe +: 32];
        end
      end
    end
  end

  // Output registers
  always_ff @(posedge clk_core) begin
    if (rst) begin
      res_valid <= '0;
    end else begin
      res_valid <= lane_valid;
    end
  end

  for (genvar lane = 0; lane < PIPES; lane++) begin : gen_lane
    always_ff @(posedge clk_core) begin
      if (lane_valid[lane]) begin
        res_tag[16*lane +: 16] <= lane_tag[16*lane +: 16];
        res_hit[lane]          <= lane_hit[lane];
        if (lane_hit[lane]) begin
          res_index[10*lane +: 10]  <= lane_index[10*lane +: 10];
          res_action[32*lane +: 32] <= lane_action[32*lane +: 32];
        end else begin
          res_index[10*lane +: 10]  <= '0;
          res_action[32*lane +: 32] <= default_action;
        end
      end
    end
  end

endmodule
