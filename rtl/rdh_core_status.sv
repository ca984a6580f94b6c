module rdh_core_status
  import rdh_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic [15:0] port_accept,
  input  logic result_accept,
  input  logic [3:0] open_event,
  input  logic [3:0] close_event,
  input  logic [3:0] zero_total_error,
  input  logic [3:0] weight_error,
  input  logic [4*TAG_W-1:0] error_tag,
  input  logic snap_req,
  output logic snap_ack,
  output logic [31:0] snap_flits,
  output logic [31:0] snap_results,
  output logic [31:0] snap_open_tags,
  output logic [31:0] snap_error,
  input  logic clear_req,
  input  logic [1:0] clear_mask,
  output logic clear_ack
);

  localparam int OPEN_W = 10;
  localparam logic [OPEN_W-1:0] OPEN_MAX = OPEN_W'(BANKS * ENTRIES);

  // request synchronizers
  logic snap_req_sync;
  logic clear_req_sync;

  rdh_sync u_sync_snap_req (
    .clk(clk),
    .rst(rst),
    .d(snap_req),
    .q(snap_req_sync)
  );

  rdh_sync u_sync_clear_req (
    .clk(clk),
    .rst(rst),
    .d(clear_req),
    .q(clear_req_sync)
  );

  // port accept and count registers
  logic [15:0] accept_reg;
  logic [4:0] accept_count;
  logic [4:0] accept_count_reg;
  logic load_accept;
  logic clk_accept;

  always_comb begin
    accept_count = '0;
    for (int p = 0; p < 16; p++) begin
      accept_count = accept_count + 5'(accept_reg[p]);
    end
  end

  assign load_accept = (|port_accept) | (|accept_reg) | (|accept_count_reg);

  rdh_clock_gate u_gate_accept (.clk(clk), .enable(load_accept | rst), .test_enable(test_enable), .gated_clk(clk_accept));

  // the count has its own register to keep the popcount out of the counter's carry path
  always_ff @(posedge clk_accept) begin
    if (rst) begin
      accept_reg <= '0;
      accept_count_reg <= '0;
    end else begin
      accept_reg <= port_accept;
      accept_count_reg <= accept_count;
    end
  end

  // event register
  logic result_reg;
  logic [3:0] open_reg;
  logic [3:0] close_reg;
  logic load_event;
  logic clk_event;

  assign load_event = result_accept | (|open_event) | (|close_event) | result_reg | (|open_reg) | (|close_reg);

  rdh_clock_gate u_gate_event (.clk(clk), .enable(load_event | rst), .test_enable(test_enable), .gated_clk(clk_event));

  always_ff @(posedge clk_event) begin
    if (rst) begin
      result_reg <= 1'b0;
      open_reg <= '0;
      close_reg <= '0;
    end else begin
      result_reg <= result_accept;
      open_reg <= open_event;
      close_reg <= close_event;
    end
  end

  // error input register
  logic any_error_in;
  logic [TAG_W-1:0] first_tag_in;
  logic zero_total_reg;
  logic weight_reg;
  logic [TAG_W-1:0] tag_reg;
  logic clk_error_flags;
  logic clk_error_tag;

  assign any_error_in = (|zero_total_error) | (|weight_error);

  always_comb begin
    first_tag_in = error_tag[0 +: TAG_W];
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (zero_total_error[b] || weight_error[b]) first_tag_in = error_tag[b*TAG_W +: TAG_W];
    end
  end

  rdh_clock_gate u_gate_error_flags (.clk(clk), .enable(any_error_in | zero_total_reg | weight_reg | rst), .test_enable(test_enable), .gated_clk(clk_error_flags));

  always_ff @(posedge clk_error_flags) begin
    if (rst) begin
      zero_total_reg <= 1'b0;
      weight_reg <= 1'b0;
    end else begin
      zero_total_reg <= |zero_total_error;
      weight_reg <= |weight_error;
    end
  end

  rdh_clock_gate u_gate_error_tag (.clk(clk), .enable(any_error_in), .test_enable(test_enable), .gated_clk(clk_error_tag));

  always_ff @(posedge clk_error_tag) begin
    tag_reg <= first_tag_in;
  end

  // flit counter
  logic [31:0] flits;
  logic clk_flits;

  rdh_clock_gate u_gate_flits (.clk(clk), .enable((|accept_count_reg) | rst), .test_enable(test_enable), .gated_clk(clk_flits));

  always_ff @(posedge clk_flits) begin
    if (rst) flits <= '0;
    else flits <= flits + 32'(accept_count_reg);
  end

  // result counter
  logic [31:0] results;
  logic clk_results;

  rdh_clock_gate u_gate_results (.clk(clk), .enable(result_reg | rst), .test_enable(test_enable), .gated_clk(clk_results));

  always_ff @(posedge clk_results) begin
    if (rst) results <= '0;
    else results <= results + 32'd1;
  end

  // open tag counter
  logic [OPEN_W-1:0] open_tags;
  logic [2:0] open_count;
  logic [2:0] close_count;
  logic clk_open;

  always_comb begin
    open_count = '0;
    close_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      open_count = open_count + 3'(open_reg[b]);
      close_count = close_count + 3'(close_reg[b]);
    end
  end

  rdh_clock_gate u_gate_open (.clk(clk), .enable((|open_reg) | (|close_reg) | rst), .test_enable(test_enable), .gated_clk(clk_open));

  always_ff @(posedge clk_open) begin
    if (rst) open_tags <= '0;
    else open_tags <= open_tags + OPEN_W'(open_count) - OPEN_W'(close_count);
  end

  // clear handshake
  logic clear_start;
  logic clear_apply;
  logic [1:0] clear_mask_reg;
  logic clk_clear_mask;

  assign clear_start = clear_req_sync & ~clear_ack & ~clear_apply;

  // the mask is taken from the other domain only here, one cycle before it is used
  rdh_clock_gate u_gate_clear_mask (.clk(clk), .enable(clear_start), .test_enable(test_enable), .gated_clk(clk_clear_mask));

  always_ff @(posedge clk_clear_mask) begin
    clear_mask_reg <= clear_mask;
  end

  // error record
  logic [1:0] error_bits;
  logic [TAG_W-1:0] error_first_tag;
  logic [1:0] error_kept;
  logic [1:0] error_new;
  logic load_first_tag;
  logic clk_error_bits;
  logic clk_first_tag;

  assign error_kept = clear_apply ? (error_bits & ~clear_mask_reg) : error_bits;
  assign error_new = {weight_reg, zero_total_reg};
  assign load_first_tag = (error_kept == 2'b00) & (error_new != 2'b00);

  rdh_clock_gate u_gate_error_bits (.clk(clk), .enable((|error_new) | clear_apply | rst), .test_enable(test_enable), .gated_clk(clk_error_bits));

  always_ff @(posedge clk_error_bits) begin
    if (rst) error_bits <= 2'b00;
    else error_bits <= error_kept | error_new;
  end

  rdh_clock_gate u_gate_first_tag (.clk(clk), .enable(load_first_tag), .test_enable(test_enable), .gated_clk(clk_first_tag));

  always_ff @(posedge clk_first_tag) begin
    error_first_tag <= tag_reg;
  end

  // handshake state
  logic clk_handshake;

  rdh_clock_gate u_gate_handshake (.clk(clk), .enable(snap_req_sync | snap_ack | clear_req_sync | clear_ack | clear_apply | rst), .test_enable(test_enable), .gated_clk(clk_handshake));

  always_ff @(posedge clk_handshake) begin
    if (rst) begin
      snap_ack <= 1'b0;
      clear_apply <= 1'b0;
      clear_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req_sync;
      clear_apply <= clear_start;
      clear_ack <= clear_apply | (clear_ack & clear_req_sync);
    end
  end

  // snapshot
  logic snap_load;
  logic [31:0] snap_flits_reg;
  logic [31:0] snap_results_reg;
  logic [OPEN_W-1:0] snap_open_reg;
  logic [1:0] snap_bits_reg;
  logic [TAG_W-1:0] snap_tag_reg;
  logic clk_snap;

  assign snap_load = snap_req_sync & ~snap_ack & ~rst;

  rdh_clock_gate u_gate_snap (.clk(clk), .enable(snap_load), .test_enable(test_enable), .gated_clk(clk_snap));

  // the tag reads as zero while no error bit is set
  always_ff @(posedge clk_snap) begin
    snap_flits_reg <= flits;
    snap_results_reg <= results;
    snap_open_reg <= open_tags;
    snap_bits_reg <= error_bits;
    snap_tag_reg <= (error_bits != 2'b00) ? error_first_tag : '0;
  end

  assign snap_flits = snap_flits_reg;
  assign snap_results = snap_results_reg;
  assign snap_open_tags = {{(32 - OPEN_W){1'b0}}, snap_open_reg};
  assign snap_error = {7'b0, snap_tag_reg, 14'b0, snap_bits_reg};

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
      assert (open_tags <= OPEN_MAX);
      assert (OPEN_W'(close_count) <= open_tags + OPEN_W'(open_count));
    end
  end

endmodule
