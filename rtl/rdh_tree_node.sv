module rdh_tree_node
  import rdh_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  input  logic a_valid,
  output logic a_ready,
  input  logic [TAG_W-1:0] a_tag,
  input  logic [TOTAL_W-1:0] a_total,
  input  logic [WEIGHT_W-1:0] a_weight,
  input  logic [DATA_W-1:0] a_data,

  input  logic b_valid,
  output logic b_ready,
  input  logic [TAG_W-1:0] b_tag,
  input  logic [TOTAL_W-1:0] b_total,
  input  logic [WEIGHT_W-1:0] b_weight,
  input  logic [DATA_W-1:0] b_data,

  output logic out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [TOTAL_W-1:0] out_total,
  output logic [WEIGHT_W-1:0] out_weight,
  output logic [DATA_W-1:0] out_data,
  input  logic out_ready,

  output logic clock_request
);

  // candidate order, oldest first: held entries, input a, input b
  localparam int CANDS = DEPTH + 2;
  localparam int IN_A = DEPTH;
  localparam int IN_B = DEPTH + 1;
  localparam int AGE_W = 3;

  logic [DEPTH-1:0] buf_valid;
  logic [DEPTH-1:0][TAG_W-1:0] buf_tag;
  logic [DEPTH-1:0][TOTAL_W-1:0] buf_total;
  logic [DEPTH-1:0][WEIGHT_W-1:0] buf_weight;
  logic [DEPTH-1:0][DATA_W-1:0] buf_data;
  logic [DEPTH-1:0][AGE_W-1:0] buf_age;
  logic prio_b;
  logic [1:0] a_wait;
  logic [1:0] b_wait;
  logic [1:0] next_a_wait;
  logic [1:0] next_b_wait;

  logic [CANDS-1:0] cand_valid;
  logic [CANDS-1:0][TAG_W-1:0] cand_tag;
  logic [CANDS-1:0][TOTAL_W-1:0] cand_total;
  logic [CANDS-1:0][WEIGHT_W-1:0] cand_weight;
  logic [CANDS-1:0][DATA_W-1:0] cand_data;
  logic [CANDS-1:0][AGE_W-1:0] cand_age;

  logic free_one;
  logic free_two;
  logic a_take;
  logic b_take;
  logic out_load;
  logic depart;
  logic any_cand;

  logic [CANDS-1:0] match_head;
  logic match_ab;
  logic [CANDS-1:0] head;
  logic [CANDS-1:0] partner;
  logic [CANDS-1:0] keep;
  logic [CANDS-1:0] placed;
  logic [DEPTH-1:0][CANDS-1:0] place;
  logic [DEPTH+1:0] held_is;
  logic [DEPTH:0] partner_before;
  logic [1:0] head_gone;
  logic [1:0] a_stays;
  logic [1:0] b_stays;
  logic [1:0][DEPTH-1:0] room;
  logic [1:0][DEPTH-1:0][CANDS-1:0] place_if;

  logic [DEPTH-1:0] next_buf_valid;
  logic [DEPTH-1:0][TAG_W-1:0] next_buf_tag;
  logic [DEPTH-1:0][TOTAL_W-1:0] next_buf_total;
  logic [DEPTH-1:0][WEIGHT_W-1:0] next_buf_weight;
  logic [DEPTH-1:0][DATA_W-1:0] next_buf_data;
  logic [DEPTH-1:0][AGE_W-1:0] next_buf_age;
  logic [DEPTH-1:0] buf_load;

  logic next_out_valid;
  logic next_prio_b;
  logic ctrl_load;
  logic [TAG_W-1:0] head_tag;
  logic [TOTAL_W-1:0] head_total;
  logic [WEIGHT_W-1:0] head_weight;
  logic [DATA_W-1:0] head_data;
  logic [WEIGHT_W-1:0] partner_weight;
  logic [DATA_W-1:0] partner_data;

  logic [DATA_W-1:0] op0;
  logic [DATA_W-1:0] op1;

  // input acceptance from registered state only
  assign free_one = !buf_valid[DEPTH-1];
  if (DEPTH >= 2) begin : g_free_two
    assign free_two = !buf_valid[DEPTH-2];
  end else begin : g_free_none
    assign free_two = 1'b0;
  end

  // An input that was passed over for the other one goes first in a later cycle.
  // Without it, b can wait for as long as a keeps one slot filled with a stream of other tags.
  assign a_ready = prio_b ? (free_two || (free_one && !b_valid)) : free_one;
  assign b_ready = prio_b ? free_one : (free_two || (free_one && !a_valid));
  assign a_take = a_valid && a_ready;
  assign b_take = b_valid && b_ready;

  // candidate list
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      cand_valid[i] = buf_valid[i];
      cand_tag[i] = buf_tag[i];
      cand_total[i] = buf_total[i];
      cand_weight[i] = buf_weight[i];
      cand_data[i] = buf_data[i];
      cand_age[i] = buf_age[i];
    end
    cand_valid[IN_A] = a_take;
    cand_tag[IN_A] = a_tag;
    cand_total[IN_A] = a_total;
    cand_weight[IN_A] = a_weight;
    cand_data[IN_A] = a_data;
    cand_age[IN_A] = '0;
    cand_valid[IN_B] = b_take;
    cand_tag[IN_B] = b_tag;
    cand_total[IN_B] = b_total;
    cand_weight[IN_B] = b_weight;
    cand_data[IN_B] = b_data;
    cand_age[IN_B] = '0;
  end

  // merge rule
  always_comb begin
    match_head = '0;
    for (int k = 1; k < CANDS; k++) begin
      match_head[k] = (cand_tag[k] == cand_tag[0])
                   && (cand_total[k] == cand_total[0])
                   && ({1'b0, cand_weight[k]} + {1'b0, cand_weight[0]} <= {1'b0, cand_total[0]});
    end
    match_ab = (a_tag == b_tag)
            && (a_total == b_total)
            && ({1'b0, a_weight} + {1'b0, b_weight} <= {1'b0, a_total});
  end

  // oldest candidate and its oldest partner
  always_comb begin
    head = '0;
    head[0] = buf_valid[0];
    head[IN_A] = !buf_valid[0] && a_take;
    head[IN_B] = !buf_valid[0] && !a_take && b_take;
  end

  always_comb begin
    logic found;
    partner = '0;
    found = 1'b0;
    for (int k = 1; k < CANDS; k++) begin
      if (buf_valid[0] && cand_valid[k] && match_head[k] && !found) begin
        partner[k] = 1'b1;
        found = 1'b1;
      end
    end
    if (!buf_valid[0] && a_take && b_take && match_ab) begin
      partner[IN_B] = 1'b1;
    end
  end

  assign any_cand = buf_valid[0] || a_take || b_take;
  assign out_load = !out_valid || out_ready;
  assign depart = out_load && any_cand;

  // leaving flit
  always_comb begin
    if (buf_valid[0]) begin
      head_tag = buf_tag[0];
      head_total = buf_total[0];
      head_weight = buf_weight[0];
      head_data = buf_data[0];
    end else if (a_take) begin
      head_tag = a_tag;
      head_total = a_total;
      head_weight = a_weight;
      head_data = a_data;
    end else begin
      head_tag = b_tag;
      head_total = b_total;
      head_weight = b_weight;
      head_data = b_data;
    end
  end

  always_comb begin
    partner_weight = '0;
    partner_data = '0;
    for (int k = 1; k < CANDS; k++) begin
      partner_weight = partner_weight | (cand_weight[k] & {WEIGHT_W{partner[k]}});
      partner_data = partner_data | (cand_data[k] & {DATA_W{partner[k]}});
    end
  end

  // held entries form a thermometer code
  always_comb begin
    held_is = '0;
    held_is[0] = !buf_valid[0];
    for (int c = 1; c < DEPTH; c++) begin
      held_is[c] = buf_valid[c-1] && !buf_valid[c];
    end
    held_is[DEPTH] = buf_valid[DEPTH-1];
  end

  // partner ahead of each held entry
  always_comb begin
    partner_before = '0;
    for (int k = 2; k <= DEPTH; k++) begin
      partner_before[k] = partner_before[k-1] || partner[k-1];
    end
  end

  // Survivors keep their age order: held entries move down past the leaving head and
  // partner, and the inputs fill the next free slots, a before b. Both outcomes are formed
  // before the departure is known, because out_ready of a root arrives late from the crossbar.
  always_comb begin
    for (int go = 0; go < 2; go++) begin
      head_gone[go] = (go == 1) && buf_valid[0];
      room[go] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        room[go][i] = head_gone[go] ? (partner_before[DEPTH] ? held_is[i+2] : held_is[i+1]) : held_is[i];
      end
      a_stays[go] = a_take && !((go == 1) && (head[IN_A] || partner[IN_A]));
      b_stays[go] = b_take && !((go == 1) && (head[IN_B] || partner[IN_B]));
      place_if[go] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        place_if[go][i][i] = !head_gone[go] && buf_valid[i];
        if (i + 1 < DEPTH) begin
          place_if[go][i][i+1] = head_gone[go] && buf_valid[i+1] && !partner[i+1] && !partner_before[i+1];
        end
        if (i + 2 < DEPTH) begin
          place_if[go][i][i+2] = head_gone[go] && buf_valid[i+2] && partner_before[i+2];
        end
        place_if[go][i][IN_A] = a_stays[go] && room[go][i];
        if (i == 0) begin
          place_if[go][i][IN_B] = b_stays[go] && !a_stays[go] && room[go][i];
        end else begin
          place_if[go][i][IN_B] = b_stays[go] && (a_stays[go] ? room[go][i-1] : room[go][i]);
        end
      end
    end
  end

  assign keep = depart ? (cand_valid & ~head & ~partner) : cand_valid;
  assign place = depart ? place_if[1] : place_if[0];

  always_comb begin
    placed = '0;
    for (int i = 0; i < DEPTH; i++) begin
      placed = placed | place[i];
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_buf_valid[i] = |place[i];
      next_buf_tag[i] = '0;
      next_buf_total[i] = '0;
      next_buf_weight[i] = '0;
      next_buf_data[i] = '0;
      next_buf_age[i] = '0;
      for (int k = i; k < CANDS; k++) begin
        next_buf_tag[i] = next_buf_tag[i] | (cand_tag[k] & {TAG_W{place[i][k]}});
        next_buf_total[i] = next_buf_total[i] | (cand_total[k] & {TOTAL_W{place[i][k]}});
        next_buf_weight[i] = next_buf_weight[i] | (cand_weight[k] & {WEIGHT_W{place[i][k]}});
        next_buf_data[i] = next_buf_data[i] | (cand_data[k] & {DATA_W{place[i][k]}});
        next_buf_age[i] = next_buf_age[i] | (cand_age[k] & {AGE_W{place[i][k]}});
      end
      if (out_load && next_buf_age[i] != '1) begin
        next_buf_age[i] = next_buf_age[i] + AGE_W'(1);
      end
      buf_load[i] = next_buf_valid[i] && !place[i][i];
    end
  end

  // control state
  assign next_out_valid = any_cand || (out_valid && !out_ready);
  assign next_prio_b = b_valid && !b_take && (prio_b || a_take);
  assign ctrl_load = depart || (out_valid && out_ready) || a_take || b_take || prio_b;

  logic clk_ctrl;
  rdh_clock_gate u_gate_ctrl (.clk(clk), .enable(ctrl_load | rst), .test_enable(test_enable), .gated_clk(clk_ctrl));

  always_ff @(posedge clk_ctrl) begin
    if (rst) begin
      out_valid <= 1'b0;
      buf_valid <= '0;
      prio_b <= 1'b0;
    end else begin
      out_valid <= next_out_valid;
      buf_valid <= next_buf_valid;
      prio_b <= next_prio_b;
    end
  end

  // A held flit, an output flit or a pending priority keeps the tree's clock running.
  // Inputs are covered by the tree gate itself.
  assign clock_request = (|buf_valid) || out_valid || prio_b;

  // Departure opportunities seen by held and refused flits, for the checks only.
  assign next_a_wait = (a_valid && !a_take) ? a_wait + 2'(out_load && a_wait != 2'd3) : 2'd0;
  assign next_b_wait = (b_valid && !b_take) ? b_wait + 2'(out_load && b_wait != 2'd3) : 2'd0;

  always_ff @(posedge clk_ctrl) begin
    buf_age <= next_buf_age;
    a_wait <= next_a_wait;
    b_wait <= next_b_wait;
  end

  // holding buffer
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic clk_entry;
    logic [TAG_W-1:0] tag_q;
    logic [TOTAL_W-1:0] total_q;
    logic [WEIGHT_W-1:0] weight_q;
    logic [DATA_W-1:0] data_q;

    rdh_clock_gate u_gate_entry (.clk(clk), .enable(buf_load[i]), .test_enable(test_enable), .gated_clk(clk_entry));

    always_ff @(posedge clk_entry) begin
      tag_q <= next_buf_tag[i];
      total_q <= next_buf_total[i];
      weight_q <= next_buf_weight[i];
      data_q <= next_buf_data[i];
    end

    assign buf_tag[i] = tag_q;
    assign buf_total[i] = total_q;
    assign buf_weight[i] = weight_q;
    assign buf_data[i] = data_q;
  end

  // output and operand registers
  logic clk_out;
  rdh_clock_gate u_gate_out (.clk(clk), .enable(depart), .test_enable(test_enable), .gated_clk(clk_out));

  always_ff @(posedge clk_out) begin
    out_tag <= head_tag;
    out_total <= head_total;
    out_weight <= head_weight + partner_weight;
    op0 <= head_data;
    op1 <= partner_data;
  end

  // lane adds, one cycle behind the merge decision
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign out_data[LANE_W*l +: LANE_W] = op0[LANE_W*l +: LANE_W] + op1[LANE_W*l +: LANE_W];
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
      for (int k = 0; k < CANDS; k++) begin
        assert (!keep[k] || placed[k]);
      end
      assert (!(depart && (|partner)) || ({1'b0, head_weight} + {1'b0, partner_weight} <= {1'b0, head_total}));
      for (int i = 0; i < DEPTH; i++) begin
        assert (!buf_valid[i] || buf_age[i] <= AGE_W'(DEPTH + 1));
      end
      assert (a_wait <= 2'd2);
      assert (b_wait <= 2'd2);
    end
  end

endmodule
