`timescale 1ns/1ps

// Spread traffic in which the lead port of each tree streams long and short
// reductions and the other three ports of the tree join with a short one each
// time a long reduction ends (Amethyst-RDH Interface, Performance, row "Spread
// throughput"). The four trees run in phase and res_ready stays high. The run
// fails below four flits per cycle, or when a result is missing, unexpected or
// wrong.
module rdh_stream_tb;

  localparam int PORTS = 16;
  localparam int TREES = 4;
  localparam int TAGS_PER_TREE = 128;
  localparam int SHORT_TOTAL = 4;
  localparam int WARM_CYCLES = 1000;
  localparam int WINDOW_CYCLES = 6000;
  localparam int WATCHDOG_CYCLES = 10000;

  real period_ns = 1.0;
  int stream = 8;
  int seed = 1;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic [PORTS-1:0] pe_valid = '0;
  logic [PORTS-1:0] pe_ready;
  logic [PORTS*9-1:0] pe_tag = '0;
  logic [PORTS*5-1:0] pe_count = '0;
  logic [PORTS*128-1:0] pe_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [8:0] res_tag;
  logic [127:0] res_data;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [15:0] scan_out;

  rdh dut (
    .clk(clk),
    .rst_n(rst_n),
    .pe_valid(pe_valid),
    .pe_ready(pe_ready),
    .pe_tag(pe_tag),
    .pe_count(pe_count),
    .pe_data(pe_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_tag(res_tag),
    .res_data(res_data),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(6'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // scoreboard by tag: busy from the first flit to the result, due once complete
  logic [127:0] expected [512];
  bit busy [512];
  bit due [512];

  int left [PORTS];
  int current [PORTS];
  int total_of [PORTS];
  bit armed [PORTS];
  bit long_next [PORTS];
  bit long_current [PORTS];
  int queued [PORTS];
  int rotor [TREES];
  bit sending = 1'b0;
  bit measuring = 1'b0;
  int cycle = 0;
  longint accepted = 0;
  longint window_accepted = 0;
  int results = 0;
  int due_count = 0;
  bit failed = 1'b0;

  task automatic fail(input string what);
    if (!failed) $display("BENCH FAIL %s (cycle %0d)", what, cycle);
    failed = 1'b1;
    $finish;
  endtask

  function automatic logic [127:0] random_lanes();
    logic [127:0] lanes;
    for (int l = 0; l < 4; l++) lanes[32*l +: 32] = $urandom();
    return lanes;
  endfunction

  function automatic logic [127:0] lane_sum(input logic [127:0] a, input logic [127:0] b);
    logic [127:0] s;
    for (int l = 0; l < 4; l++) s[32*l +: 32] = a[32*l +: 32] + b[32*l +: 32];
    return s;
  endfunction

  // next free tag of the tree's bank, or -1 when all are busy
  function automatic int free_tag(input int t);
    for (int i = 0; i < TAGS_PER_TREE; i++) begin
      int k;
      k = (rotor[t] + i) % TAGS_PER_TREE;
      if (!busy[4*k + t]) begin
        rotor[t] = (k + 1) % TAGS_PER_TREE;
        return 4*k + t;
      end
    end
    return -1;
  endfunction

  function automatic bit queued_any();
    for (int p = 0; p < PORTS; p++) if (queued[p] > 0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void start(input int p, input int n);
    int tag;
    tag = free_tag(p / 4);
    if (tag < 0) return;
    busy[tag] = 1'b1;
    current[p] = tag;
    total_of[p] = n;
    left[p] = n;
  endfunction

  // decisions at the falling edge, held over the next rising edge
  always @(negedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) fail("watchdog");

    // flits taken at the last rising edge
    for (int p = 0; p < PORTS; p++) begin
      if (armed[p]) begin
        int tag;
        tag = current[p];
        expected[tag] = lane_sum(expected[tag], pe_data[128*p +: 128]);
        accepted++;
        if (measuring) window_accepted++;
        left[p]--;
        if (left[p] == 0) begin
          due[tag] = 1'b1;
          due_count++;
          // A side port still sending when the next long reduction ends queues
          // another short one, so every long reduction gets its three followers.
          if (p % 4 == 0 && long_current[p])
            for (int q = p + 1; q < p + 4; q++) queued[q]++;
        end
        pe_valid[p] = 1'b0;
      end
    end

    // result check
    if (res_valid) begin
      int tag;
      tag = int'(res_tag);
      if (!due[tag]) fail($sformatf("result for tag %0d, which has no complete reduction", tag));
      if (res_data !== expected[tag])
        fail($sformatf("tag %0d sum %h, expected %h", tag, res_data, expected[tag]));
      due[tag] = 1'b0;
      busy[tag] = 1'b0;
      due_count--;
      expected[tag] = '0;
      results++;
    end

    // offers for the next edge
    for (int p = 0; p < PORTS; p++) begin
      if (!pe_valid[p]) begin
        if (left[p] == 0) begin
          if (p % 4 == 0 && sending) begin
            start(p, long_next[p] ? stream : SHORT_TOTAL);
            if (left[p] > 0) begin
              long_current[p] = long_next[p];
              long_next[p] = !long_next[p];
            end
          end else if (p % 4 != 0 && queued[p] > 0) begin
            start(p, SHORT_TOTAL);
            if (left[p] > 0) queued[p]--;
          end
        end
        if (left[p] > 0) begin
          pe_valid[p] = 1'b1;
          pe_tag[9*p +: 9] = 9'(current[p]);
          pe_count[5*p +: 5] = 5'(total_of[p]);
          pe_data[128*p +: 128] = random_lanes();
        end
      end
    end

    for (int p = 0; p < PORTS; p++) armed[p] = pe_valid[p] && pe_ready[p];
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    forever #(period_ns * 2.0) cfg_clk = ~cfg_clk;
  end

  initial begin
    real rate;
    void'($value$plusargs("stream=%d", stream));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (stream < 4 || stream > 31) fail($sformatf("stream total %0d outside 4 to 31", stream));
    for (int t = 0; t < 512; t++) begin
      expected[t] = '0;
      busy[t] = 1'b0;
      due[t] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      left[p] = 0;
      current[p] = 0;
      total_of[p] = 0;
      armed[p] = 1'b0;
      long_next[p] = 1'b1;
      long_current[p] = 1'b0;
      queued[p] = 0;
    end
    for (int t = 0; t < TREES; t++) rotor[t] = 0;

    // both resets for 64 clk cycles
    repeat (64) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (32) @(posedge clk);
    if (pe_ready !== '1) fail($sformatf("pe_ready %h after reset", pe_ready));

    // all trees start in the same cycle
    @(posedge clk);
    sending = 1'b1;
    repeat (WARM_CYCLES) @(posedge clk);
    measuring = 1'b1;
    repeat (WINDOW_CYCLES) @(posedge clk);
    measuring = 1'b0;
    sending = 1'b0;

    // drain
    while (pe_valid != '0 || queued_any() || due_count != 0) @(posedge clk);
    repeat (20) @(posedge clk);
    if (res_valid) fail("a result after the last reduction");

    rate = real'(window_accepted) / real'(WINDOW_CYCLES);
    $display("FIGURE stream_rate_flits_per_cycle %0.3f", rate);
    $display("stream at totals of %0d and %0d: %0d flits, %0d results", stream, SHORT_TOTAL, accepted, results);
    if (window_accepted < longint'(4 * WINDOW_CYCLES))
      fail($sformatf("stream throughput %0.3f below 4 at totals of %0d and %0d", rate, stream, SHORT_TOTAL));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
