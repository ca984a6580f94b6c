module rdh_bank
  import rdh_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [TAG_W-1:0]    in_tag,
  input  logic [TOTAL_W-1:0]  in_total,
  input  logic [WEIGHT_W-1:0] in_weight,
  input  logic [DATA_W-1:0]   in_data,
  output logic                out_valid,
  output logic [TAG_W-1:0]    out_tag,
  output logic [DATA_W-1:0]   out_data,
  input  logic                out_pop,
  output logic                open_event,
  output logic                close_event,
  output logic                zero_total_error,
  output logic                weight_error,
  output logic [TAG_W-1:0]    error_tag
);

  localparam int GROUPS = ENTRIES / 4;

  logic input_valid;
  logic read_valid;
  logic update_valid;

  logic [TAG_W-1:0]    input_tag;
  logic [TOTAL_W-1:0]  input_total;
  logic [WEIGHT_W-1:0] input_weight;
  logic [DATA_W-1:0]   input_data;
  logic [ENTRY_W-1:0]  input_entry;

  logic [TAG_W-1:0]    read_tag;
  logic [WEIGHT_W-1:0] read_weight;
  logic [DATA_W-1:0]   read_data;
  logic [ENTRY_W-1:0]  read_entry;
  logic                read_zero_total;
  logic                read_over_total;
  logic [TOTAL_W-1:0]  read_open_remaining;
  logic                read_forward_update;
  logic                read_forward_any;

  logic [TAG_W-1:0]    update_tag;
  logic [DATA_W-1:0]   update_sum;
  logic [ENTRY_W-1:0]  update_entry;
  logic                update_release;
  logic                update_open;
  logic                update_close;
  logic                update_zero_total;
  logic                update_weight_over;

  logic [DATA_W-1:0]   writeback_sum;
  logic [DATA_W-1:0]   macro_data;

  logic control_clk;
  logic input_clk;
  logic read_clk;
  logic update_clk;
  logic writeback_clk;
  logic queue_control_clk;

  // pipeline valids
  rdh_clock_gate u_gate_control (
    .clk(clk),
    .enable(in_valid | input_valid | read_valid | update_valid | rst),
    .test_enable(test_enable),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      read_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
      read_valid <= input_valid;
      update_valid <= read_valid;
    end
  end

  // input register
  rdh_clock_gate u_gate_input (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_tag <= in_tag;
    input_total <= in_total;
    input_weight <= in_weight;
    input_data <= in_data;
  end

  assign input_entry = input_tag[TAG_W-1:2];
  assign read_entry = read_tag[TAG_W-1:2];
  assign update_entry = update_tag[TAG_W-1:2];

  // read register
  // The forwarding matches are taken one cycle early, against the flits that
  // will sit in the update and write-back registers, to keep the compare out
  // of the update loop.
  rdh_clock_gate u_gate_read (
    .clk(clk),
    .enable(input_valid),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  logic match_update;
  logic match_writeback;

  assign match_update = read_valid && input_entry == read_entry;
  assign match_writeback = update_valid && input_entry == update_entry;

  // a forwarded flit leaves the macros unread
  logic macro_read;

  assign macro_read = input_valid && !match_update && !match_writeback;

  always_ff @(posedge read_clk) begin
    read_tag <= input_tag;
    read_weight <= input_weight;
    read_data <= input_data;
    read_zero_total <= input_total == '0;
    read_over_total <= input_weight > input_total;
    read_open_remaining <= input_total - input_weight;
    read_forward_update <= match_update;
    read_forward_any <= match_update || match_writeback;
  end

  // sum macros, lanes 0-1 and lanes 2-3
  rdh_sram_2p u_sram_low (
    .clk(clk),
    .test_enable(test_enable),
    .read_enable(macro_read),
    .read_addr(input_entry),
    .read_data(macro_data[63:0]),
    .write_enable(update_valid),
    .write_addr(update_entry),
    .write_data(update_sum[63:0])
  );

  rdh_sram_2p u_sram_high (
    .clk(clk),
    .test_enable(test_enable),
    .read_enable(macro_read),
    .read_addr(input_entry),
    .read_data(macro_data[127:64]),
    .write_enable(update_valid),
    .write_addr(update_entry),
    .write_data(update_sum[127:64])
  );

  // operand select and lane adds
  logic [DATA_W-1:0] forward_sum;
  logic [DATA_W-1:0] operand;
  logic [DATA_W-1:0] lane_sum;

  assign forward_sum = read_forward_update ? update_sum : writeback_sum;
  assign operand = read_forward_any ? forward_sum : macro_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_sum[LANE_W*lane +: LANE_W] = read_data[LANE_W*lane +: LANE_W] + operand[LANE_W*lane +: LANE_W];
  end

  // count read and update decision
  logic [TOTAL_W-1:0] remaining [ENTRIES];
  logic [TOTAL_W-1:0] count_current;
  logic [TOTAL_W-1:0] count_after;
  logic [TOTAL_W-1:0] count_next;
  logic [DATA_W-1:0]  sum_next;
  logic               entry_closed;
  logic               weight_over;
  logic               update_error;
  logic               release_next;

  assign count_current = remaining[read_entry];
  assign entry_closed = count_current == '0;

  // The closed state comes late from the 128-to-1 count read. It picks the
  // incoming lanes after the adder instead of steering the operand.
  assign sum_next = entry_closed ? read_data : lane_sum;

  assign weight_over = !read_zero_total && (entry_closed ? read_over_total : read_weight > count_current);
  assign update_error = read_zero_total || weight_over;
  assign count_after = entry_closed ? read_open_remaining : count_current - read_weight;
  assign count_next = update_error ? '0 : count_after;
  assign release_next = update_error || count_after == '0;

  // update register
  rdh_clock_gate u_gate_update (
    .clk(clk),
    .enable(read_valid),
    .test_enable(test_enable),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_tag <= read_tag;
    update_sum <= sum_next;
    update_release <= release_next;
    update_open <= entry_closed && !release_next;
    update_close <= !entry_closed && release_next;
    update_zero_total <= read_zero_total;
    update_weight_over <= weight_over;
  end

  // write-back register
  // Only a flit that will read it two update cycles later loads the
  // write-back register; its match is known one cycle ahead.
  rdh_clock_gate u_gate_writeback (
    .clk(clk),
    .enable(input_valid && match_writeback),
    .test_enable(test_enable),
    .gated_clk(writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_sum <= update_sum;
  end

  // remaining counts, four entries per gate
  for (genvar group = 0; group < GROUPS; group++) begin : g_count_group
    localparam logic [ENTRY_W-3:0] GROUP_INDEX = (ENTRY_W-2)'(group);

    logic group_clk;

    rdh_clock_gate u_gate_group (
      .clk(clk),
      .enable((read_valid && read_entry[ENTRY_W-1:2] == GROUP_INDEX) || rst),
      .test_enable(test_enable),
      .gated_clk(group_clk)
    );

    for (genvar slot = 0; slot < 4; slot++) begin : g_entry
      localparam logic [1:0] SLOT_INDEX = 2'(slot);

      logic [TOTAL_W-1:0] count_value;

      always_ff @(posedge group_clk) begin
        if (rst) begin
          count_value <= '0;
        end else if (read_entry[1:0] == SLOT_INDEX) begin
          count_value <= count_next;
        end
      end

      assign remaining[4*group+slot] = count_value;
    end
  end

  // event and error pulses
  assign open_event = update_valid && update_open;
  assign close_event = update_valid && update_close;
  assign zero_total_error = update_valid && update_zero_total;
  assign weight_error = update_valid && update_weight_over;
  assign error_tag = update_tag;

  // result queue
  logic               release_pending;
  logic [2:0]         queue_count;
  logic [1:0]         queue_read_pointer;
  logic [1:0]         queue_write_pointer;
  logic               queue_empty;
  logic               queue_push;
  logic               queue_pop;
  logic [TAG_W-1:0]   queue_tag [QUEUE_DEPTH];
  logic [DATA_W-1:0]  queue_data [QUEUE_DEPTH];

  assign release_pending = update_valid && update_release;
  assign queue_empty = queue_count == '0;
  assign queue_pop = out_pop && !queue_empty;
  assign queue_push = release_pending && !(out_pop && queue_empty);

  // A release is written at the write pointer even when it bypasses an empty
  // queue. The pointer does not move then, so the slot stays free.
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue_slot
    localparam logic [1:0] SLOT_INDEX = 2'(slot);

    logic slot_clk;
    logic [TAG_W-1:0] slot_tag;
    logic [DATA_W-1:0] slot_data;

    rdh_clock_gate u_gate_slot (
      .clk(clk),
      .enable(release_pending && queue_write_pointer == SLOT_INDEX),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_tag <= update_tag;
      slot_data <= update_sum;
    end

    assign queue_tag[slot] = slot_tag;
    assign queue_data[slot] = slot_data;
  end

  rdh_clock_gate u_gate_queue_control (
    .clk(clk),
    .enable(release_pending | out_pop | rst),
    .test_enable(test_enable),
    .gated_clk(queue_control_clk)
  );

  always_ff @(posedge queue_control_clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_read_pointer <= '0;
      queue_write_pointer <= '0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      queue_read_pointer <= queue_read_pointer + 2'(queue_pop);
      queue_write_pointer <= queue_write_pointer + 2'(queue_push);
    end
  end

  // head, bypassing an empty queue
  assign out_valid = !queue_empty || release_pending;
  assign out_tag = queue_empty ? update_tag : queue_tag[queue_read_pointer];
  assign out_data = queue_empty ? update_sum : queue_data[queue_read_pointer];

  // credit
  // Every flit in the input and read registers and every release in the
  // update register holds a queue slot, so a stalled result port never drops
  // a release.
  logic [2:0] queue_free;
  logic [2:0] pipeline_flits;

  assign queue_free = 3'(QUEUE_DEPTH) - queue_count;
  assign pipeline_flits = 3'(input_valid) + 3'(read_valid) + 3'(release_pending);
  assign in_ready = queue_free > pipeline_flits;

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
  assert property (@(posedge clk) disable iff (rst || !checks_enabled) !in_valid || in_ready);
  assert property (@(posedge clk) disable iff (rst || !checks_enabled) !out_pop || out_valid);
  assert property (@(posedge clk) disable iff (rst || !checks_enabled) !release_pending || queue_count < 3'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (rst || !checks_enabled) 4'(queue_count) + 4'(pipeline_flits) <= 4'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (rst || !checks_enabled) !read_valid || update_error || entry_closed || read_weight <= count_current);
  assert property (@(posedge clk) disable iff (rst || !checks_enabled) !read_valid || update_error || !entry_closed || !read_over_total);

endmodule
