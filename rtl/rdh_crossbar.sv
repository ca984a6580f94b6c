module rdh_crossbar
  import rdh_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  input  logic [3:0] lane_valid,
  input  logic [4*TAG_W-1:0] lane_tag,
  input  logic [4*TOTAL_W-1:0] lane_total,
  input  logic [4*WEIGHT_W-1:0] lane_weight,
  input  logic [4*DATA_W-1:0] lane_data,
  output logic [3:0] lane_taken,
  input  logic lane_load,
  input  logic [3:0] next_lane_valid,
  input  logic [4*TAG_W-1:0] next_lane_tag,

  input  logic [3:0] bank_credit_any,
  input  logic [3:0] bank_credit_quiet,
  input  logic [3:0][3:0] bank_lane_release,
  output logic [3:0] bank_valid,
  output logic [4*TAG_W-1:0] bank_tag,
  output logic [4*TOTAL_W-1:0] bank_total,
  output logic [4*WEIGHT_W-1:0] bank_weight,
  output logic [4*DATA_W-1:0] bank_data,
  output logic [3:0] bank_release,
  output logic [3:0][3:0] bank_lane_head,
  output logic [3:0][3:0] bank_lane_second,
  output logic [3:0][1:0] bank_lane_start
);

  logic [3:0][1:0] pointer;
  logic [3:0][1:0] next_pointer;
  logic [3:0][3:0] waiting;
  logic [3:0][3:0] head;
  logic [3:0][3:0] second;
  logic [3:0][1:0] head_index;
  logic [3:0][3:0] grant;
  logic [3:0] bank_ready;
  logic [3:0] lane_release;

  // Only the bank of a lane's tag predicts a release for it.
  always_comb begin
    lane_release = '0;
    for (int b = 0; b < BANKS; b++) begin
      lane_release = lane_release | bank_lane_release[b];
    end
  end

  // waiting lanes by bank, now and after this cycle
  logic [3:0][3:0] waiting_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < 4; l++) begin
        waiting[b][l] = lane_valid[l] && (lane_tag[TAG_W*l +: 2] == 2'(b));
        waiting_next[b][l] = lane_load ? next_lane_valid[l] && (next_lane_tag[TAG_W*l +: 2] == 2'(b))
                                       : waiting[b][l] && !grant[b][l];
      end
    end
  end

  // round robin per bank
  // The head is the lane that the bank takes next and the second the one after
  // it. Both are found one cycle early, on the lanes that will wait rotated to
  // start at the next pointer, and registered, so that the banks' count reads
  // start from flip-flops.
  function automatic logic [7:0] order(input logic [3:0] lanes, input logic [1:0] start);
    logic [3:0] rotated;
    logic [3:0] rotated_head;
    logic [3:0] rotated_rest;
    logic [3:0] rotated_second;
    rotated = 4'({lanes, lanes} >> start);
    rotated_head = rotated & ~(rotated - 4'd1);
    rotated_rest = rotated & ~rotated_head;
    rotated_second = rotated_rest & ~(rotated_rest - 4'd1);
    order = {4'(({rotated_second, rotated_second} << start) >> 4), 4'(({rotated_head, rotated_head} << start) >> 4)};
  endfunction

  logic clk_order;
  rdh_clock_gate u_gate_order (.clk(clk), .enable((|bank_valid) | (lane_load & (|next_lane_valid)) | rst), .test_enable(test_enable), .gated_clk(clk_order));

  always_ff @(posedge clk_order) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        {second[b], head[b]} <= '0;
      end else begin
        {second[b], head[b]} <= order(waiting_next[b], next_pointer[b]);
      end
    end
  end

  // A bank takes any flit while it has a free release slot, and with every
  // slot reserved only a head flit predicted not to release.
  for (genvar b = 0; b < BANKS; b++) begin : g_ready
    assign head_index[b] = {head[b][3] | head[b][2], head[b][3] | head[b][1]};
    assign bank_ready[b] = bank_credit_any[b] || (bank_credit_quiet[b] && !(|(head[b] & bank_lane_release[b])));
    assign grant[b] = head[b] & {4{bank_ready[b]}};
    assign next_pointer[b] = |grant[b] ? head_index[b] + 2'd1 : pointer[b];
    assign bank_lane_head[b] = head[b];
    assign bank_lane_second[b] = second[b];
    assign bank_lane_start[b] = |head[b] ? head_index[b] + 2'd1 : pointer[b];
  end

  // steering
  always_comb begin
    lane_taken = '0;
    bank_valid = '0;
    bank_tag = '0;
    bank_total = '0;
    bank_weight = '0;
    bank_data = '0;
    bank_release = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_valid[b] = |grant[b];
      for (int l = 0; l < 4; l++) begin
        lane_taken[l] = lane_taken[l] | grant[b][l];
        bank_tag[TAG_W*b +: TAG_W] = bank_tag[TAG_W*b +: TAG_W] | (lane_tag[TAG_W*l +: TAG_W] & {TAG_W{grant[b][l]}});
        bank_total[TOTAL_W*b +: TOTAL_W] = bank_total[TOTAL_W*b +: TOTAL_W] | (lane_total[TOTAL_W*l +: TOTAL_W] & {TOTAL_W{grant[b][l]}});
        bank_weight[WEIGHT_W*b +: WEIGHT_W] = bank_weight[WEIGHT_W*b +: WEIGHT_W] | (lane_weight[WEIGHT_W*l +: WEIGHT_W] & {WEIGHT_W{grant[b][l]}});
        bank_data[DATA_W*b +: DATA_W] = bank_data[DATA_W*b +: DATA_W] | (lane_data[DATA_W*l +: DATA_W] & {DATA_W{grant[b][l]}});
        bank_release[b] = bank_release[b] | (lane_release[l] & grant[b][l]);
      end
    end
  end

  // grant pointers
  logic clk_pointer;
  rdh_clock_gate u_gate_pointer (.clk(clk), .enable((|bank_valid) | rst), .test_enable(test_enable), .gated_clk(clk_pointer));

  always_ff @(posedge clk_pointer) begin
    if (rst) begin
      pointer <= '0;
    end else begin
      pointer <= next_pointer;
    end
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
      for (int b = 0; b < BANKS; b++) begin
        assert (!bank_valid[b] || bank_ready[b]);
      end
      for (int l = 0; l < 4; l++) begin
        assert (!lane_taken[l] || (lane_valid[l] && bank_valid[lane_tag[TAG_W*l +: 2]]));
      end
      for (int b = 0; b < BANKS; b++) begin
        assert ({second[b], head[b]} == order(waiting[b], pointer[b]));
      end
    end
  end

endmodule
