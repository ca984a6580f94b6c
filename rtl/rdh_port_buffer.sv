module rdh_port_buffer
  import rdh_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic port_enable,

  input  logic in_valid,
  output logic in_ready,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [TOTAL_W-1:0] in_total,
  input  logic [DATA_W-1:0] in_data,

  output logic out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [TOTAL_W-1:0] out_total,
  output logic [DATA_W-1:0] out_data,
  input  logic out_ready
);

  logic skid_valid;
  logic [TAG_W-1:0] skid_tag;
  logic [TOTAL_W-1:0] skid_total;
  logic [DATA_W-1:0] skid_data;

  logic in_take;
  logic out_take;
  logic head_load;
  logic head_from_skid;
  logic skid_load;
  logic next_out_valid;
  logic next_skid_valid;
  logic next_in_ready;
  logic ctrl_load;

  assign in_take = in_valid && in_ready;
  assign out_take = out_valid && out_ready;

  // head and skid loads; a flit is accepted only while the skid entry is empty
  assign head_from_skid = skid_valid && out_take;
  assign head_load = head_from_skid || (in_take && (!out_valid || out_take));
  assign skid_load = in_take && out_valid && !out_take;

  assign next_out_valid = head_load || (out_valid && !out_take);
  assign next_skid_valid = skid_load || (skid_valid && !out_take);

  // registered ready
  assign next_in_ready = port_enable && !next_skid_valid;

  // control state
  assign ctrl_load = in_take || out_take || (next_in_ready != in_ready);

  logic clk_ctrl;
  rdh_clock_gate u_gate_ctrl (.clk(clk), .enable(ctrl_load | rst), .test_enable(test_enable), .gated_clk(clk_ctrl));

  always_ff @(posedge clk_ctrl) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= next_out_valid;
      skid_valid <= next_skid_valid;
      in_ready <= next_in_ready;
    end
  end

  // head entry
  logic clk_head;
  rdh_clock_gate u_gate_head (.clk(clk), .enable(head_load), .test_enable(test_enable), .gated_clk(clk_head));

  always_ff @(posedge clk_head) begin
    if (head_from_skid) begin
      out_tag <= skid_tag;
      out_total <= skid_total;
      out_data <= skid_data;
    end else begin
      out_tag <= in_tag;
      out_total <= in_total;
      out_data <= in_data;
    end
  end

  // skid entry
  logic clk_skid;
  rdh_clock_gate u_gate_skid (.clk(clk), .enable(skid_load), .test_enable(test_enable), .gated_clk(clk_skid));

  always_ff @(posedge clk_skid) begin
    skid_tag <= in_tag;
    skid_total <= in_total;
    skid_data <= in_data;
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
      assert (!(in_take && skid_valid));
    end
  end

endmodule
