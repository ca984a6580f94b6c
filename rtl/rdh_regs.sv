module rdh_regs
  import rdh_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [5:0] cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic [15:0] port_enable,
  input  logic core_in_reset,
  output logic snap_req,
  input  logic snap_ack,
  input  logic [31:0] snap_flits,
  input  logic [31:0] snap_results,
  input  logic [31:0] snap_open_tags,
  input  logic [31:0] snap_error,
  output logic clear_req,
  output logic [1:0] clear_mask,
  input  logic clear_ack
);

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_ERROR = 6'h02;
  localparam logic [5:0] ADDR_FLITS = 6'h03;
  localparam logic [5:0] ADDR_RESULTS = 6'h04;
  localparam logic [5:0] ADDR_OPEN_TAGS = 6'h05;
  localparam logic [5:0] ADDR_PORT_ENABLE = 6'h06;

  // status synchronizers
  // These are not reset with the configuration domain, so that they show the
  // state of the core from the first cycle after a configuration reset.
  logic core_in_reset_sync;
  logic snap_ack_sync;
  logic clear_ack_sync;

  rdh_sync u_sync_core_reset (
    .clk(clk),
    .rst(1'b0),
    .d(core_in_reset),
    .q(core_in_reset_sync)
  );

  rdh_sync u_sync_snap_ack (
    .clk(clk),
    .rst(1'b0),
    .d(snap_ack),
    .q(snap_ack_sync)
  );

  rdh_sync u_sync_clear_ack (
    .clk(clk),
    .rst(1'b0),
    .d(clear_ack),
    .q(clear_ack_sync)
  );

  // request decode
  logic served;
  logic request;
  logic core_access;
  logic snap_read;
  logic error_write;
  logic port_enable_write;

  assign request = cfg_req & ~served & ~snap_req & ~clear_req;
  assign core_access = (cfg_addr >= ADDR_ERROR) & (cfg_addr <= ADDR_OPEN_TAGS);
  assign snap_read = ~cfg_write & core_access;
  assign error_write = cfg_write & (cfg_addr == ADDR_ERROR);
  assign port_enable_write = request & cfg_write & (cfg_addr == ADDR_PORT_ENABLE);

  // handshake control
  // A new request to the core waits until the acknowledge of the previous one
  // has fallen. While the core is in reset the access is answered here.
  logic start_snap;
  logic start_clear;
  logic local_answer;
  logic snap_done;
  logic snap_take;
  logic clear_done;
  logic answer;

  assign start_snap = request & snap_read & ~core_in_reset_sync & ~snap_ack_sync;
  assign start_clear = request & error_write & ~core_in_reset_sync & ~clear_ack_sync;
  assign local_answer = request & (core_in_reset_sync | ~(snap_read | error_write));
  assign snap_done = snap_req & (snap_ack_sync | core_in_reset_sync);
  assign snap_take = snap_req & snap_ack_sync & ~core_in_reset_sync;
  assign clear_done = clear_req & (clear_ack_sync | core_in_reset_sync);
  assign answer = local_answer | snap_done | clear_done;

  logic clk_control;

  rdh_clock_gate u_gate_control (.clk(clk), .enable(cfg_req | served | cfg_ack | snap_req | clear_req | rst), .test_enable(test_enable), .gated_clk(clk_control));

  always_ff @(posedge clk_control) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      served <= 1'b0;
      snap_req <= 1'b0;
      clear_req <= 1'b0;
    end else begin
      cfg_ack <= answer;
      served <= answer | (served & cfg_req);
      snap_req <= start_snap | (snap_req & ~snap_done);
      clear_req <= start_clear | (clear_req & ~clear_done);
    end
  end

  // clear mask
  logic clk_clear_mask;

  rdh_clock_gate u_gate_clear_mask (.clk(clk), .enable(start_clear), .test_enable(test_enable), .gated_clk(clk_clear_mask));

  always_ff @(posedge clk_clear_mask) begin
    clear_mask <= cfg_wdata[1:0];
  end

  // port enable
  logic clk_port_enable;

  rdh_clock_gate u_gate_port_enable (.clk(clk), .enable(port_enable_write | rst), .test_enable(test_enable), .gated_clk(clk_port_enable));

  always_ff @(posedge clk_port_enable) begin
    if (rst) port_enable <= 16'hffff;
    else port_enable <= cfg_wdata[15:0];
  end

  // read data
  logic [31:0] local_data;
  logic [31:0] snap_data;
  logic [31:0] read_data;
  logic clk_rdata;

  always_comb begin
    case (cfg_addr)
      ADDR_ID: local_data = ID_VALUE;
      ADDR_STATUS: local_data = {31'b0, core_in_reset_sync};
      ADDR_PORT_ENABLE: local_data = {16'b0, port_enable};
      default: local_data = '0;
    endcase
  end

  always_comb begin
    case (cfg_addr)
      ADDR_ERROR: snap_data = snap_error;
      ADDR_FLITS: snap_data = snap_flits;
      ADDR_RESULTS: snap_data = snap_results;
      default: snap_data = snap_open_tags;
    endcase
  end

  // snapshot data is selected only once the synchronized acknowledge is seen
  assign read_data = snap_take ? snap_data : (cfg_write ? '0 : local_data);

  rdh_clock_gate u_gate_rdata (.clk(clk), .enable(answer), .test_enable(test_enable), .gated_clk(clk_rdata));

  always_ff @(posedge clk_rdata) begin
    cfg_rdata <= read_data;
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

  // invariants
  always_ff @(posedge clk) begin
    if (!rst && checks_enabled) begin
      assert (!(snap_req && clear_req));
      assert (!(cfg_ack && answer));
    end
  end

endmodule
