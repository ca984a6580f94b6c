module rdh
  import rdh_pkg::*;
#(
  parameter int NODE_DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [PORTS-1:0] pe_valid,
  output logic [PORTS-1:0] pe_ready,
  input  logic [PORTS*TAG_W-1:0] pe_tag,
  input  logic [PORTS*TOTAL_W-1:0] pe_count,
  input  logic [PORTS*DATA_W-1:0] pe_data,

  output logic res_valid,
  input  logic res_ready,
  output logic [TAG_W-1:0] res_tag,
  output logic [DATA_W-1:0] res_data,

  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [5:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic rst;
  logic cfg_rst;

  rdh_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst(rst)
  );

  rdh_reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .rst_n_in(cfg_rst_n),
    .rst(cfg_rst)
  );

  // port enables from the register block
  logic [PORTS-1:0] port_enable_cfg;
  logic [PORTS-1:0] port_enable;

  // The enables leave a core reset at 0 and follow the register two cycles
  // later, so a port disabled before the reset ends never shows pe_ready.
  rdh_sync #(
    .WIDTH(PORTS),
    .RESET_VALUE({PORTS{1'b0}})
  ) u_port_enable_sync (
    .clk(clk),
    .rst(rst),
    .d(port_enable_cfg),
    .q(port_enable)
  );

  // port skid buffers
  logic [PORTS-1:0] port_valid;
  logic [PORTS-1:0] port_ready;
  logic [PORTS*TAG_W-1:0] port_tag;
  logic [PORTS*TOTAL_W-1:0] port_total;
  logic [PORTS*DATA_W-1:0] port_data;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    rdh_port_buffer u_buffer (
      .clk(clk),
      .rst(rst),
      .test_enable(scan_en),
      .port_enable(port_enable[p]),
      .in_valid(pe_valid[p]),
      .in_ready(pe_ready[p]),
      .in_tag(pe_tag[p*TAG_W +: TAG_W]),
      .in_total(pe_count[p*TOTAL_W +: TOTAL_W]),
      .in_data(pe_data[p*DATA_W +: DATA_W]),
      .out_valid(port_valid[p]),
      .out_tag(port_tag[p*TAG_W +: TAG_W]),
      .out_total(port_total[p*TOTAL_W +: TOTAL_W]),
      .out_data(port_data[p*DATA_W +: DATA_W]),
      .out_ready(port_ready[p])
    );
  end

  // merge trees, four ports each
  logic [TREES-1:0] root_valid;
  logic root_ready;
  logic [TREES*TAG_W-1:0] root_tag;
  logic [TREES*TOTAL_W-1:0] root_total;
  logic [TREES*WEIGHT_W-1:0] root_weight;
  logic [TREES*DATA_W-1:0] root_data;

  for (genvar t = 0; t < TREES; t++) begin : g_tree
    rdh_tree #(
      .DEPTH(NODE_DEPTH)
    ) u_tree (
      .clk(clk),
      .rst(rst),
      .test_enable(scan_en),
      .in_valid(port_valid[4*t +: 4]),
      .in_ready(port_ready[4*t +: 4]),
      .in_tag(port_tag[4*t*TAG_W +: 4*TAG_W]),
      .in_total(port_total[4*t*TOTAL_W +: 4*TOTAL_W]),
      .in_data(port_data[4*t*DATA_W +: 4*DATA_W]),
      .out_valid(root_valid[t]),
      .out_tag(root_tag[t*TAG_W +: TAG_W]),
      .out_total(root_total[t*TOTAL_W +: TOTAL_W]),
      .out_weight(root_weight[t*WEIGHT_W +: WEIGHT_W]),
      .out_data(root_data[t*DATA_W +: DATA_W]),
      .out_ready(root_ready)
    );
  end

  // combine stage
  logic [3:0] lane_valid;
  logic [3:0] lane_taken;
  logic [4*TAG_W-1:0] lane_tag;
  logic [4*TOTAL_W-1:0] lane_total;
  logic [4*WEIGHT_W-1:0] lane_weight;
  logic [4*DATA_W-1:0] lane_data;
  logic lane_load;
  logic [3:0] combine1_valid;
  logic [3:0] next_lane_valid;
  logic [4*TAG_W-1:0] next_lane_tag;
  logic [4*TOTAL_W-1:0] next_lane_total;
  logic [4*WEIGHT_W-1:0] next_lane_weight;
  logic [BANKS-1:0][3:0] bank_lane_release;
  logic [BANKS-1:0][3:0] bank_lane_head;
  logic [BANKS-1:0][3:0] bank_lane_second;
  logic [BANKS-1:0][1:0] bank_lane_start;

  rdh_combine u_combine (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .root_valid(root_valid),
    .root_tag(root_tag),
    .root_total(root_total),
    .root_weight(root_weight),
    .root_data(root_data),
    .root_ready(root_ready),
    .lane_valid(lane_valid),
    .lane_tag(lane_tag),
    .lane_total(lane_total),
    .lane_weight(lane_weight),
    .lane_data(lane_data),
    .lane_taken(lane_taken),
    .lane_load(lane_load),
    .combine1_valid(combine1_valid),
    .next_lane_valid(next_lane_valid),
    .next_lane_tag(next_lane_tag),
    .next_lane_total(next_lane_total),
    .next_lane_weight(next_lane_weight)
  );

  // crossbar to the banks
  logic [BANKS-1:0] bank_in_valid;
  logic [BANKS-1:0] bank_credit_any;
  logic [BANKS-1:0] bank_credit_quiet;
  logic [BANKS*TAG_W-1:0] bank_in_tag;
  logic [BANKS*TOTAL_W-1:0] bank_in_total;
  logic [BANKS*WEIGHT_W-1:0] bank_in_weight;
  logic [BANKS*DATA_W-1:0] bank_in_data;
  logic [BANKS-1:0] bank_in_release;

  rdh_crossbar u_crossbar (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .lane_valid(lane_valid),
    .lane_tag(lane_tag),
    .lane_total(lane_total),
    .lane_weight(lane_weight),
    .lane_data(lane_data),
    .lane_taken(lane_taken),
    .lane_load(lane_load),
    .next_lane_valid(next_lane_valid),
    .next_lane_tag(next_lane_tag),
    .bank_credit_any(bank_credit_any),
    .bank_credit_quiet(bank_credit_quiet),
    .bank_lane_release(bank_lane_release),
    .bank_valid(bank_in_valid),
    .bank_tag(bank_in_tag),
    .bank_total(bank_in_total),
    .bank_weight(bank_in_weight),
    .bank_data(bank_in_data),
    .bank_release(bank_in_release),
    .bank_lane_head(bank_lane_head),
    .bank_lane_second(bank_lane_second),
    .bank_lane_start(bank_lane_start)
  );

  // accumulation banks
  logic [BANKS-1:0] bank_out_valid;
  logic [BANKS-1:0] bank_out_pop;
  logic [BANKS*TAG_W-1:0] bank_out_tag;
  logic [BANKS*DATA_W-1:0] bank_out_data;
  logic [BANKS-1:0] open_event;
  logic [BANKS-1:0] close_event;
  logic [BANKS-1:0] zero_total_error;
  logic [BANKS-1:0] weight_error;
  logic [BANKS*TAG_W-1:0] error_tag;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rdh_bank #(.BANK(b)) u_bank (
      .clk(clk),
      .rst(rst),
      .test_enable(scan_en),
      .in_valid(bank_in_valid[b]),
      .credit_any(bank_credit_any[b]),
      .credit_quiet(bank_credit_quiet[b]),
      .in_tag(bank_in_tag[b*TAG_W +: TAG_W]),
      .in_total(bank_in_total[b*TOTAL_W +: TOTAL_W]),
      .in_weight(bank_in_weight[b*WEIGHT_W +: WEIGHT_W]),
      .in_data(bank_in_data[b*DATA_W +: DATA_W]),
      .in_release(bank_in_release[b]),
      .lane_load(lane_load),
      .combine1_valid(combine1_valid),
      .next_lane_valid(next_lane_valid),
      .next_lane_tag(next_lane_tag),
      .next_lane_total(next_lane_total),
      .next_lane_weight(next_lane_weight),
      .lane_tag(lane_tag),
      .lane_total(lane_total),
      .lane_weight(lane_weight),
      .lane_head(bank_lane_head[b]),
      .lane_second(bank_lane_second[b]),
      .lane_start(bank_lane_start[b]),
      .lane_release(bank_lane_release[b]),
      .out_valid(bank_out_valid[b]),
      .out_tag(bank_out_tag[b*TAG_W +: TAG_W]),
      .out_data(bank_out_data[b*DATA_W +: DATA_W]),
      .out_pop(bank_out_pop[b]),
      .open_event(open_event[b]),
      .close_event(close_event[b]),
      .zero_total_error(zero_total_error[b]),
      .weight_error(weight_error[b]),
      .error_tag(error_tag[b*TAG_W +: TAG_W])
    );
  end

  // result port
  rdh_result u_result (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .bank_valid(bank_out_valid),
    .bank_tag(bank_out_tag),
    .bank_data(bank_out_data),
    .bank_pop(bank_out_pop),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_data(res_data),
    .res_ready(res_ready)
  );

  // core status and its handshakes with the register block
  logic snap_req;
  logic snap_ack;
  logic [31:0] snap_flits;
  logic [31:0] snap_results;
  logic [31:0] snap_open_tags;
  logic [31:0] snap_error;
  logic clear_req;
  logic [1:0] clear_mask;
  logic clear_ack;

  rdh_core_status u_core_status (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .port_accept(pe_valid & pe_ready),
    .result_accept(res_valid & res_ready),
    .open_event(open_event),
    .close_event(close_event),
    .zero_total_error(zero_total_error),
    .weight_error(weight_error),
    .error_tag(error_tag),
    .snap_req(snap_req),
    .snap_ack(snap_ack),
    .snap_flits(snap_flits),
    .snap_results(snap_results),
    .snap_open_tags(snap_open_tags),
    .snap_error(snap_error),
    .clear_req(clear_req),
    .clear_mask(clear_mask),
    .clear_ack(clear_ack)
  );

  rdh_regs u_regs (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .test_enable(scan_en),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .port_enable(port_enable_cfg),
    .core_in_reset(rst),
    .snap_req(snap_req),
    .snap_ack(snap_ack),
    .snap_flits(snap_flits),
    .snap_results(snap_results),
    .snap_open_tags(snap_open_tags),
    .snap_error(snap_error),
    .clear_req(clear_req),
    .clear_mask(clear_mask),
    .clear_ack(clear_ack)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
