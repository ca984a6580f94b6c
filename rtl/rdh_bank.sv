module rdh_bank
  import rdh_pkg::*;
#(
  parameter int BANK = 0
)
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,
  input  logic                in_valid,
  output logic                credit_any,
  output logic                credit_quiet,
  input  logic [TAG_W-1:0]    in_tag,
  input  logic [TOTAL_W-1:0]  in_total,
  input  logic [WEIGHT_W-1:0] in_weight,
  input  logic [DATA_W-1:0]   in_data,
  input  logic                in_release,
  input  logic                lane_load,
  input  logic [3:0]          combine1_valid,
  input  logic [3:0]          next_lane_valid,
  input  logic [4*TAG_W-1:0]  next_lane_tag,
  input  logic [4*TOTAL_W-1:0] next_lane_total,
  input  logic [4*WEIGHT_W-1:0] next_lane_weight,
  input  logic [4*TAG_W-1:0]  lane_tag,
  input  logic [4*TOTAL_W-1:0] lane_total,
  input  logic [4*WEIGHT_W-1:0] lane_weight,
  input  logic [3:0]          lane_head,
  input  logic [3:0]          lane_second,
  input  logic [1:0]          lane_start,
  output logic [3:0]          lane_release,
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
  logic                input_release;
  logic [TOTAL_W-1:0]  input_after;
  logic                input_exact;
  logic [TOTAL_W-1:0]  head_after;
  logic                head_exact;

  logic [TAG_W-1:0]    read_tag;
  logic [WEIGHT_W-1:0] read_weight;
  logic [DATA_W-1:0]   read_data;
  logic [ENTRY_W-1:0]  read_entry;
  logic                read_release;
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
  logic                update_predicted;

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
    input_release <= in_release;
    input_after <= head_after;
    input_exact <= head_exact;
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
    read_release <= input_release;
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
    update_predicted <= read_release;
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

  // release prediction
  // Every lane flit of this bank carries a predicted release and the count
  // that it leaves behind. The flits ahead of a lane flit are the head lane
  // (the one the crossbar takes next) and the input and read registers, and
  // the newest of them with the same entry gives the count, since the count
  // store holds only the flits that have passed the read register. The read
  // register's count is the one that the update rule writes in this cycle.
  // With no such flit the count is read. A count forwarded from an inexact
  // prediction leaves the new one inexact, and an inexact flit is predicted
  // to release.
  //
  // At an advance of the combine stage the read serves the entering flit
  // that the crossbar will take first. It is chosen as the lowest lane among
  // the combine-1 flits, so the read starts from flip-flops: a merge only
  // folds a higher lane into a lower one of the same tag. Where the
  // round-robin pointer puts another entering flit ahead of it, or for any
  // other entering flit of this bank, a release is predicted for now. While
  // two lane flits or more wait for this bank no advance can occur, and the
  // read serves the second flit in grant order instead, one cycle before it
  // can reach the bank.
  function automatic logic [TOTAL_W:0] predict(input logic [TOTAL_W-1:0] count, input logic [TOTAL_W-1:0] total,
                                               input logic [WEIGHT_W-1:0] weight);
    logic release_flag;
    release_flag = total == '0 || (count == '0 ? weight >= total : weight >= count);
    predict = {release_flag, release_flag ? TOTAL_W'(0) : (count == '0 ? total - weight : count - weight)};
  endfunction

  logic [3:0]          lane_candidate;
  logic [3:0]          combine1_candidate;
  logic [3:0]          lane_first;
  logic [1:0]          first_index;
  logic                first_preceded;
  logic                second_waiting;
  logic [TAG_W-1:0]    first_tag;
  logic [TOTAL_W-1:0]  first_total;
  logic [WEIGHT_W-1:0] first_weight;
  logic [TAG_W-1:0]    second_tag;
  logic [TOTAL_W-1:0]  second_total;
  logic [WEIGHT_W-1:0] second_weight;
  logic [TAG_W-1:0]    head_tag;
  logic [TAG_W-1:0]    target_tag;
  logic [TOTAL_W-1:0]  target_total;
  logic [WEIGHT_W-1:0] target_weight;
  logic [ENTRY_W-1:0]  target_entry;
  logic [TOTAL_W-1:0]  target_count;
  logic [TOTAL_W:0]    target_prediction;
  logic                target_exact;
  logic                target_release;
  logic [TOTAL_W-1:0]  lane_after [4];
  logic [3:0]          lane_exact;
  logic [3:0]          lane_predicted;
  logic                lane_release_clk;

  for (genvar l = 0; l < 4; l++) begin : g_candidate
    assign combine1_candidate[l] = combine1_valid[l] && next_lane_tag[TAG_W*l +: 2] == 2'(BANK);
    assign lane_candidate[l] = next_lane_valid[l] && next_lane_tag[TAG_W*l +: 2] == 2'(BANK);
  end

  assign lane_first = combine1_candidate & ~(combine1_candidate - 4'd1);
  assign second_waiting = |lane_second;

  // lane fields
  always_comb begin
    first_tag = '0;
    first_total = '0;
    first_weight = '0;
    first_index = '0;
    second_tag = '0;
    second_total = '0;
    second_weight = '0;
    head_tag = '0;
    head_after = '0;
    head_exact = 1'b0;
    for (int l = 0; l < 4; l++) begin
      first_tag = first_tag | (next_lane_tag[TAG_W*l +: TAG_W] & {TAG_W{lane_first[l]}});
      first_total = first_total | (next_lane_total[TOTAL_W*l +: TOTAL_W] & {TOTAL_W{lane_first[l]}});
      first_weight = first_weight | (next_lane_weight[WEIGHT_W*l +: WEIGHT_W] & {WEIGHT_W{lane_first[l]}});
      first_index = first_index | (2'(l) & {2{lane_first[l]}});
      second_tag = second_tag | (lane_tag[TAG_W*l +: TAG_W] & {TAG_W{lane_second[l]}});
      second_total = second_total | (lane_total[TOTAL_W*l +: TOTAL_W] & {TOTAL_W{lane_second[l]}});
      second_weight = second_weight | (lane_weight[WEIGHT_W*l +: WEIGHT_W] & {WEIGHT_W{lane_second[l]}});
      head_tag = head_tag | (lane_tag[TAG_W*l +: TAG_W] & {TAG_W{lane_head[l]}});
      head_after = head_after | (lane_after[l] & {TOTAL_W{lane_head[l]}});
      head_exact = head_exact | (lane_exact[l] & lane_head[l]);
    end
  end

  // The pointer after this advance starts past the head. An entering flit
  // in a higher lane comes first when the pointer lies above the lowest one.
  assign first_preceded = lane_start > first_index && |(lane_candidate & (4'b1111 << lane_start));

  assign target_tag = second_waiting ? second_tag : first_tag;
  assign target_total = second_waiting ? second_total : first_total;
  assign target_weight = second_waiting ? second_weight : first_weight;
  assign target_entry = target_tag[TAG_W-1:2];

  // the newest flit ahead with the same entry gives the count
  always_comb begin
    if (|lane_head && head_tag[TAG_W-1:2] == target_entry) begin
      target_count = head_after;
      target_exact = head_exact;
    end else if (input_valid && input_entry == target_entry) begin
      target_count = input_after;
      target_exact = input_exact;
    end else if (read_valid && read_entry == target_entry) begin
      target_count = count_next;
      target_exact = 1'b1;
    end else begin
      target_count = remaining[target_entry];
      target_exact = 1'b1;
    end
  end

  assign target_prediction = predict(target_count, target_total, target_weight);
  assign target_release = target_prediction[TOTAL_W] || !target_exact;
  assign lane_predicted = lane_candidate & (~lane_first | {4{first_preceded || target_release}});

  rdh_clock_gate u_gate_lane_release (
    .clk(clk),
    .enable((lane_load && (|next_lane_valid)) || second_waiting || rst),
    .test_enable(test_enable),
    .gated_clk(lane_release_clk)
  );

  always_ff @(posedge lane_release_clk) begin
    if (rst) begin
      lane_release <= '0;
      lane_exact <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (lane_load) begin
          lane_release[l] <= lane_predicted[l];
          lane_exact[l] <= lane_first[l] && !first_preceded && target_exact;
          lane_after[l] <= target_prediction[TOTAL_W-1:0];
        end else if (lane_second[l]) begin
          lane_release[l] <= target_release;
          lane_exact[l] <= target_exact;
          lane_after[l] <= target_prediction[TOTAL_W-1:0];
        end
      end
    end
  end

  // credit
  // The bank counts the releases that it holds: results in its queue and
  // flits in the input, read and update registers predicted to release (a
  // release in the update register was predicted). The count rises when a
  // flit predicted to release is taken, and falls when a result leaves for
  // the result port and when a flit predicted to release leaves the update
  // register without a release. Two flip-flops give the crossbar the rule:
  // credit_any while fewer than four releases are held, so any flit may be
  // taken, and credit_quiet while four are held, so only a flit predicted
  // not to release may be taken. A stalled result port therefore never
  // drops a release, and a bank holds at most four results.
  logic [2:0] releases_held;
  logic [2:0] releases_next;
  logic       held_rise;
  logic       held_fall;
  logic       held_clk;

  assign held_rise = in_valid && in_release;
  assign held_fall = update_valid && update_predicted && !update_release;
  assign releases_next = releases_held + 3'(held_rise) - 3'(held_fall) - 3'(out_pop);

  rdh_clock_gate u_gate_held (
    .clk(clk),
    .enable(held_rise | held_fall | out_pop | rst),
    .test_enable(test_enable),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (rst) begin
      releases_held <= '0;
      credit_any <= 1'b1;
      credit_quiet <= 1'b0;
    end else begin
      releases_held <= releases_next;
      credit_any <= releases_next < 3'(QUEUE_DEPTH);
      credit_quiet <= releases_next == 3'(QUEUE_DEPTH);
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

  // invariants
  logic read_exact;

  always_ff @(posedge read_clk) begin
    read_exact <= input_exact;
  end

  assert property (@(posedge clk) disable iff (rst || !checks_enabled) !in_valid || credit_any || (credit_quiet && !in_release));
  assert property (@(posedge clk) disable iff (rst || !checks_enabled) !out_pop || out_valid);
  assert property (@(posedge clk) disable iff (rst || !checks_enabled) !release_pending || queue_count < 3'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (rst || !checks_enabled) releases_held <= 3'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (rst || !checks_enabled) releases_held == queue_count + 3'(update_valid && update_predicted) + 3'(read_valid && read_release) + 3'(input_valid && input_release));
  assert property (@(posedge clk) disable iff (rst || !checks_enabled) !(update_valid && update_release) || update_predicted);
  assert property (@(posedge clk) disable iff (rst || !checks_enabled) !(lane_load && second_waiting));
  assert property (@(posedge clk) disable iff (rst || !checks_enabled) !(in_valid && in_release != (|(lane_release & lane_head))));
  assert property (@(posedge clk) disable iff (rst || !checks_enabled) !(read_valid && read_exact) || read_release == release_next);
  assert property (@(posedge clk) disable iff (rst || !checks_enabled) !read_valid || update_error || entry_closed || read_weight <= count_current);
  assert property (@(posedge clk) disable iff (rst || !checks_enabled) !read_valid || update_error || !entry_closed || !read_over_total);

endmodule
