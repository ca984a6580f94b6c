module rdh_combine
  import rdh_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  input  logic [3:0] root_valid,
  input  logic [4*TAG_W-1:0] root_tag,
  input  logic [4*TOTAL_W-1:0] root_total,
  input  logic [4*WEIGHT_W-1:0] root_weight,
  input  logic [4*DATA_W-1:0] root_data,
  output logic root_ready,

  output logic [3:0] lane_valid,
  output logic [4*TAG_W-1:0] lane_tag,
  output logic [4*TOTAL_W-1:0] lane_total,
  output logic [4*WEIGHT_W-1:0] lane_weight,
  output logic [4*DATA_W-1:0] lane_data,
  input  logic [3:0] lane_taken,

  output logic lane_load,
  output logic [3:0] combine1_valid,
  output logic [3:0] next_lane_valid,
  output logic [4*TAG_W-1:0] next_lane_tag,
  output logic [4*TOTAL_W-1:0] next_lane_total,
  output logic [4*WEIGHT_W-1:0] next_lane_weight
);

  logic [3:0] first_valid;
  logic [3:0][TAG_W-1:0] first_tag;
  logic [3:0][TOTAL_W-1:0] first_total;
  logic [3:0][WEIGHT_W-1:0] first_weight;
  logic [3:0][DATA_W-1:0] first_op0;
  logic [3:0][DATA_W-1:0] first_op1;
  logic [3:0][DATA_W-1:0] first_sum;

  logic [3:0] second_valid;
  logic [3:0][TAG_W-1:0] second_tag;
  logic [3:0][TOTAL_W-1:0] second_total;
  logic [3:0][WEIGHT_W-1:0] second_weight;
  logic [3:0][DATA_W-1:0] second_op0;
  logic [3:0][DATA_W-1:0] second_op1;

  logic [3:0][TAG_W-1:0] root_tag_lane;
  logic [3:0][TOTAL_W-1:0] root_total_lane;
  logic [3:0][WEIGHT_W-1:0] root_weight_lane;
  logic [3:0][DATA_W-1:0] root_data_lane;

  logic [1:0] first_merge;
  logic [1:0] second_merge;
  logic [3:0] next_first_valid;
  logic [3:0][WEIGHT_W-1:0] next_first_weight;
  logic [1:0][DATA_W-1:0] next_first_op1;
  logic [3:0] next_second_valid;
  logic [3:0][WEIGHT_W-1:0] next_second_weight;
  logic [1:0][DATA_W-1:0] next_second_op1;
  logic advance;
  logic ctrl_load;

  function automatic logic mergeable(input logic [TAG_W-1:0] tag_x, input logic [TOTAL_W-1:0] total_x,
                                     input logic [WEIGHT_W-1:0] weight_x, input logic [TAG_W-1:0] tag_y,
                                     input logic [TOTAL_W-1:0] total_y, input logic [WEIGHT_W-1:0] weight_y);
    mergeable = (tag_x == tag_y) && (total_x == total_y) && ({1'b0, weight_x} + {1'b0, weight_y} <= {1'b0, total_x});
  endfunction

  for (genvar l = 0; l < 4; l++) begin : g_unpack
    assign root_tag_lane[l] = root_tag[TAG_W*l +: TAG_W];
    assign root_total_lane[l] = root_total[TOTAL_W*l +: TOTAL_W];
    assign root_weight_lane[l] = root_weight[WEIGHT_W*l +: WEIGHT_W];
    assign root_data_lane[l] = root_data[DATA_W*l +: DATA_W];
  end

  // stage advance
  assign advance = &(~second_valid | lane_taken);
  assign root_ready = advance;

  // stage 1 merges
  always_comb begin
    next_first_valid = root_valid;
    next_first_weight = root_weight_lane;
    next_first_op1 = '0;
    for (int p = 0; p < 2; p++) begin
      first_merge[p] = root_valid[2*p] && root_valid[2*p+1]
                    && mergeable(root_tag_lane[2*p], root_total_lane[2*p], root_weight_lane[2*p],
                                 root_tag_lane[2*p+1], root_total_lane[2*p+1], root_weight_lane[2*p+1]);
      if (first_merge[p]) begin
        next_first_valid[2*p+1] = 1'b0;
        next_first_weight[2*p] = root_weight_lane[2*p] + root_weight_lane[2*p+1];
        next_first_op1[p] = root_data_lane[2*p+1];
      end
    end
  end

  // first-stage lane sums
  for (genvar l = 0; l < 4; l++) begin : g_first_sum
    for (genvar j = 0; j < LANES; j++) begin : g_word
      assign first_sum[l][LANE_W*j +: LANE_W] = first_op0[l][LANE_W*j +: LANE_W] + first_op1[l][LANE_W*j +: LANE_W];
    end
  end

  // stage 2 merges
  always_comb begin
    next_second_valid = first_valid;
    next_second_weight = first_weight;
    next_second_op1 = '0;
    for (int p = 0; p < 2; p++) begin
      second_merge[p] = first_valid[p] && first_valid[p+2]
                     && mergeable(first_tag[p], first_total[p], first_weight[p],
                                  first_tag[p+2], first_total[p+2], first_weight[p+2]);
      if (second_merge[p]) begin
        next_second_valid[p+2] = 1'b0;
        next_second_weight[p] = first_weight[p] + first_weight[p+2];
        next_second_op1[p] = first_sum[p+2];
      end
    end
  end

  // valid bits
  assign ctrl_load = (|root_valid) || (|first_valid) || (|second_valid);

  logic clk_ctrl;
  rdh_clock_gate u_gate_ctrl (.clk(clk), .enable(ctrl_load | rst), .test_enable(test_enable), .gated_clk(clk_ctrl));

  always_ff @(posedge clk_ctrl) begin
    if (rst) begin
      first_valid <= '0;
      second_valid <= '0;
    end else if (advance) begin
      first_valid <= next_first_valid;
      second_valid <= next_second_valid;
    end else begin
      second_valid <= second_valid & ~lane_taken;
    end
  end

  // Lane registers load only with a flit, so the adders behind them stay quiet.
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic clk_first;
    logic clk_second;
    logic [TAG_W-1:0] first_tag_q;
    logic [TOTAL_W-1:0] first_total_q;
    logic [WEIGHT_W-1:0] first_weight_q;
    logic [DATA_W-1:0] first_op0_q;
    logic [TAG_W-1:0] second_tag_q;
    logic [TOTAL_W-1:0] second_total_q;
    logic [WEIGHT_W-1:0] second_weight_q;
    logic [DATA_W-1:0] second_op0_q;

    rdh_clock_gate u_gate_first (.clk(clk), .enable(advance && next_first_valid[l]), .test_enable(test_enable), .gated_clk(clk_first));

    always_ff @(posedge clk_first) begin
      first_tag_q <= root_tag_lane[l];
      first_total_q <= root_total_lane[l];
      first_weight_q <= next_first_weight[l];
      first_op0_q <= root_data_lane[l];
    end

    rdh_clock_gate u_gate_second (.clk(clk), .enable(advance && next_second_valid[l]), .test_enable(test_enable), .gated_clk(clk_second));

    always_ff @(posedge clk_second) begin
      second_tag_q <= first_tag[l];
      second_total_q <= first_total[l];
      second_weight_q <= next_second_weight[l];
      second_op0_q <= first_sum[l];
    end

    assign first_tag[l] = first_tag_q;
    assign first_total[l] = first_total_q;
    assign first_weight[l] = first_weight_q;
    assign first_op0[l] = first_op0_q;
    assign second_tag[l] = second_tag_q;
    assign second_total[l] = second_total_q;
    assign second_weight[l] = second_weight_q;
    assign second_op0[l] = second_op0_q;

    // partner operands
    // A lone flit leaves the partner operand unloaded and masked, so its
    // register is clocked only for a merge and the adder input stays at zero.
    if (l % 2 == 0) begin : g_first_partner
      logic clk_first_partner;
      logic first_pair_q;
      logic [DATA_W-1:0] first_op1_q;
      rdh_clock_gate u_gate_first_partner (.clk(clk), .enable(advance && first_merge[l/2]), .test_enable(test_enable), .gated_clk(clk_first_partner));
      always_ff @(posedge clk_first) begin
        first_pair_q <= first_merge[l/2];
      end
      always_ff @(posedge clk_first_partner) begin
        first_op1_q <= next_first_op1[l/2];
      end
      assign first_op1[l] = first_op1_q & {DATA_W{first_pair_q}};
    end else begin : g_first_single
      assign first_op1[l] = '0;
    end

    if (l < 2) begin : g_second_partner
      logic clk_second_partner;
      logic second_pair_q;
      logic [DATA_W-1:0] second_op1_q;
      rdh_clock_gate u_gate_second_partner (.clk(clk), .enable(advance && second_merge[l]), .test_enable(test_enable), .gated_clk(clk_second_partner));
      always_ff @(posedge clk_second) begin
        second_pair_q <= second_merge[l];
      end
      always_ff @(posedge clk_second_partner) begin
        second_op1_q <= next_second_op1[l];
      end
      assign second_op1[l] = second_op1_q & {DATA_W{second_pair_q}};
    end else begin : g_second_single
      assign second_op1[l] = '0;
    end
  end

  // outputs and stage 2 lane sums
  for (genvar l = 0; l < 4; l++) begin : g_out
    assign lane_valid[l] = second_valid[l];
    assign lane_tag[TAG_W*l +: TAG_W] = second_tag[l];
    assign lane_total[TOTAL_W*l +: TOTAL_W] = second_total[l];
    assign lane_weight[WEIGHT_W*l +: WEIGHT_W] = second_weight[l];
    for (genvar j = 0; j < LANES; j++) begin : g_word
      assign lane_data[DATA_W*l + LANE_W*j +: LANE_W] = second_op0[l][LANE_W*j +: LANE_W] + second_op1[l][LANE_W*j +: LANE_W];
    end
  end

  // the flits that the lanes load at the next advance, for the banks' release prediction
  assign lane_load = advance;
  assign combine1_valid = first_valid;
  assign next_lane_valid = next_second_valid;
  for (genvar l = 0; l < 4; l++) begin : g_next
    assign next_lane_tag[TAG_W*l +: TAG_W] = first_tag[l];
    assign next_lane_total[TOTAL_W*l +: TOTAL_W] = first_total[l];
    assign next_lane_weight[WEIGHT_W*l +: WEIGHT_W] = next_second_weight[l];
  end

  // checks start after two cycles of reset, since the state and the reset
  // synchronizer's own output are arbitrary before that
  logic reset_seen = 1'b0;
  logic checks_enabled = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= rst;
    if (rst && reset_seen)
      checks_enabled <= 1'b1;
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst && checks_enabled) begin
      for (int p = 0; p < 2; p++) begin
        assert (!first_merge[p] || {1'b0, root_weight_lane[2*p]} + {1'b0, root_weight_lane[2*p+1]} <= {1'b0, root_total_lane[2*p]});
        assert (!second_merge[p] || {1'b0, first_weight[p]} + {1'b0, first_weight[p+2]} <= {1'b0, first_total[p]});
      end
      for (int l = 0; l < 4; l++) begin
        assert (!second_valid[l] || (second_weight[l] != '0 && (second_weight[l] <= second_total[l] || second_weight[l] == WEIGHT_W'(1))));
      end
    end
  end

endmodule
