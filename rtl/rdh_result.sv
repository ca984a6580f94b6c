module rdh_result
  import rdh_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_enable,
  input  logic [BANKS-1:0]          bank_valid,
  input  logic [BANKS*TAG_W-1:0]    bank_tag,
  input  logic [BANKS*DATA_W-1:0]   bank_data,
  output logic [BANKS-1:0]          bank_pop,
  output logic                      res_valid,
  output logic [TAG_W-1:0]          res_tag,
  output logic [DATA_W-1:0]         res_data,
  input  logic                      res_ready
);

  logic       result_load;
  logic       any_valid;
  logic [1:0] priority_pointer;
  logic [1:0] grant_index;
  logic [1:0] candidate;

  logic control_clk;
  logic data_clk;

  assign result_load = !res_valid || res_ready;
  assign any_valid = |bank_valid;

  // round robin, starting at the bank after the last winner
  always_comb begin
    grant_index = priority_pointer;
    for (int offset = BANKS - 1; offset >= 0; offset--) begin
      candidate = priority_pointer + 2'(offset);
      if (bank_valid[candidate]) begin
        grant_index = candidate;
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_pop
    assign bank_pop[bank] = result_load && bank_valid[bank] && grant_index == 2'(bank);
  end

  // valid and arbitration pointer
  rdh_clock_gate u_gate_control (
    .clk(clk),
    .enable(result_load | rst),
    .test_enable(test_enable),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      priority_pointer <= '0;
    end else begin
      res_valid <= any_valid;
      if (any_valid) begin
        priority_pointer <= grant_index + 2'd1;
      end
    end
  end

  // result register
  rdh_clock_gate u_gate_data (
    .clk(clk),
    .enable(result_load && any_valid),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    res_tag <= bank_tag[TAG_W*grant_index +: TAG_W];
    res_data <= bank_data[DATA_W*grant_index +: DATA_W];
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

  assert property (@(posedge clk) disable iff (rst || !checks_enabled) (bank_pop & (bank_pop - 1'b1)) == '0);

endmodule
