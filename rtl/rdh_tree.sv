module rdh_tree
  import rdh_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  input  logic [3:0] in_valid,
  output logic [3:0] in_ready,
  input  logic [4*TAG_W-1:0] in_tag,
  input  logic [4*TOTAL_W-1:0] in_total,
  input  logic [4*DATA_W-1:0] in_data,

  output logic out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [TOTAL_W-1:0] out_total,
  output logic [WEIGHT_W-1:0] out_weight,
  output logic [DATA_W-1:0] out_data,
  input  logic out_ready
);

  // tree clock
  // The tree's nodes run on a clock of their own, which stops while no flit is offered to
  // the tree or held in it. Each node's own gates then see no edges at all.
  logic tree_clk;
  logic [2:0] node_request;

  rdh_clock_gate u_gate_tree (
    .clk(clk),
    .enable(rst || (|in_valid) || (|node_request)),
    .test_enable(test_enable),
    .gated_clk(tree_clk)
  );

  logic [1:0] pair_valid;
  logic [1:0] pair_ready;
  logic [2*TAG_W-1:0] pair_tag;
  logic [2*TOTAL_W-1:0] pair_total;
  logic [2*WEIGHT_W-1:0] pair_weight;
  logic [2*DATA_W-1:0] pair_data;

  // level 1, port flits have weight 1
  for (genvar k = 0; k < 2; k++) begin : g_pair
    rdh_tree_node #(.DEPTH(DEPTH)) u_node (
      .clk(tree_clk),
      .rst(rst),
      .test_enable(test_enable),
      .a_valid(in_valid[2*k]),
      .a_ready(in_ready[2*k]),
      .a_tag(in_tag[TAG_W*(2*k) +: TAG_W]),
      .a_total(in_total[TOTAL_W*(2*k) +: TOTAL_W]),
      .a_weight(WEIGHT_W'(1)),
      .a_data(in_data[DATA_W*(2*k) +: DATA_W]),
      .b_valid(in_valid[2*k+1]),
      .b_ready(in_ready[2*k+1]),
      .b_tag(in_tag[TAG_W*(2*k+1) +: TAG_W]),
      .b_total(in_total[TOTAL_W*(2*k+1) +: TOTAL_W]),
      .b_weight(WEIGHT_W'(1)),
      .b_data(in_data[DATA_W*(2*k+1) +: DATA_W]),
      .out_valid(pair_valid[k]),
      .out_tag(pair_tag[TAG_W*k +: TAG_W]),
      .out_total(pair_total[TOTAL_W*k +: TOTAL_W]),
      .out_weight(pair_weight[WEIGHT_W*k +: WEIGHT_W]),
      .out_data(pair_data[DATA_W*k +: DATA_W]),
      .out_ready(pair_ready[k]),
      .clock_request(node_request[k])
    );
  end

  // level 2
  rdh_tree_node #(.DEPTH(DEPTH)) u_root (
    .clk(tree_clk),
    .rst(rst),
    .test_enable(test_enable),
    .a_valid(pair_valid[0]),
    .a_ready(pair_ready[0]),
    .a_tag(pair_tag[0 +: TAG_W]),
    .a_total(pair_total[0 +: TOTAL_W]),
    .a_weight(pair_weight[0 +: WEIGHT_W]),
    .a_data(pair_data[0 +: DATA_W]),
    .b_valid(pair_valid[1]),
    .b_ready(pair_ready[1]),
    .b_tag(pair_tag[TAG_W +: TAG_W]),
    .b_total(pair_total[TOTAL_W +: TOTAL_W]),
    .b_weight(pair_weight[WEIGHT_W +: WEIGHT_W]),
    .b_data(pair_data[DATA_W +: DATA_W]),
    .out_valid(out_valid),
    .out_tag(out_tag),
    .out_total(out_total),
    .out_weight(out_weight),
    .out_data(out_data),
    .out_ready(out_ready),
    .clock_request(node_request[2])
  );

endmodule
