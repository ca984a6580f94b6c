`timescale 1ns/1ps

// Spread throughput with the banks releasing together (Amethyst-RDH Interface,
// Performance, row "Spread throughput"). Port p sends reductions of its own
// tags, all of bank p/4, one reduction at a time and each as `total`
// consecutive flits, and all sixteen ports start in the same cycle, so that
// the four trees run in phase and the four banks release together.
// res_ready stays high. The run fails when the hub takes fewer than four
// flits per cycle over the measured window, or when a result is missing,
// unexpected or wrong.
module rdh_spread_tb;

  localparam int PORTS = 16;
  localparam int TAGS_PER_PORT = 8;
  localparam int WARM_CYCLES = 200;
  localparam int WINDOW_CYCLES = 400;
  localparam int SEND_CYCLES = 800;
  localparam int WATCHDOG_CYCLES = 20000;

  real period_ns = 1.0;
  int total = 16;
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

  // expected sums of the open reductions, and reductions sent whose result is due
  logic [127:0] expected [512];
  bit due [512];
  int left [PORTS];
  int rotor [PORTS];
  int current [PORTS];
  bit armed [PORTS];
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

  function automatic int port_tag(input int p, input int k);
    return (p * TAGS_PER_PORT + k) * 4 + p / 4;
  endfunction

  // Every decision is taken at the falling edge and holds for the next rising edge.
  always @(negedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) fail("watchdog");

    // transfers at the rising edge just passed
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
        end
        pe_valid[p] = 1'b0;
      end
    end

    // the result port: res_ready is high, so a valid result transfers at the next edge
    if (res_valid) begin
      int tag;
      tag = int'(res_tag);
      if (!due[tag]) fail($sformatf("result for tag %0d, which has no complete reduction", tag));
      if (res_data !== expected[tag])
        fail($sformatf("tag %0d sum %h, expected %h", tag, res_data, expected[tag]));
      due[tag] = 1'b0;
      due_count--;
      expected[tag] = '0;
      results++;
    end

    // next flits
    for (int p = 0; p < PORTS; p++) begin
      if (!pe_valid[p]) begin
        if (left[p] == 0 && sending) begin
          for (int i = 0; i < TAGS_PER_PORT; i++) begin
            int k;
            k = (rotor[p] + i) % TAGS_PER_PORT;
            if (!due[port_tag(p, k)]) begin
              current[p] = port_tag(p, k);
              left[p] = total;
              rotor[p] = (k + 1) % TAGS_PER_PORT;
              break;
            end
          end
        end
        if (left[p] > 0) begin
          pe_valid[p] = 1'b1;
          pe_tag[9*p +: 9] = 9'(current[p]);
          pe_count[5*p +: 5] = 5'(total);
          pe_data[128*p +: 128] = random_lanes();
        end
      end
    end

    for (int p = 0; p < PORTS; p++) armed[p] = pe_valid[p] && pe_ready[p];
  end

  // lane-wise sum modulo 2^32
  function automatic logic [127:0] lane_sum(input logic [127:0] a, input logic [127:0] b);
    logic [127:0] s;
    for (int l = 0; l < 4; l++) s[32*l +: 32] = a[32*l +: 32] + b[32*l +: 32];
    return s;
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    forever #(period_ns * 2.0) cfg_clk = ~cfg_clk;
  end

  initial begin
    real rate;
    void'($value$plusargs("total=%d", total));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (total < 4 || total > 31) fail($sformatf("total %0d outside 4 to 31", total));
    for (int t = 0; t < 512; t++) begin
      expected[t] = '0;
      due[t] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      left[p] = 0;
      rotor[p] = 0;
      current[p] = 0;
      armed[p] = 1'b0;
    end

    // both resets for 64 clk cycles, longer than the minimum of 32 clk and 8 cfg_clk cycles
    repeat (64) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (32) @(posedge clk);
    if (pe_ready !== '1) fail($sformatf("pe_ready %h after reset", pe_ready));

    // all ports start in the same cycle
    @(posedge clk);
    sending = 1'b1;
    repeat (WARM_CYCLES) @(posedge clk);
    measuring = 1'b1;
    repeat (WINDOW_CYCLES) @(posedge clk);
    measuring = 1'b0;
    repeat (SEND_CYCLES - WARM_CYCLES - WINDOW_CYCLES) @(posedge clk);
    sending = 1'b0;

    // the reductions under way finish, and every result arrives
    while (pe_valid != '0 || due_count != 0) @(posedge clk);
    repeat (20) @(posedge clk);
    if (res_valid) fail("a result after the last reduction");

    rate = real'(window_accepted) / real'(WINDOW_CYCLES);
    $display("FIGURE spread_rate_flits_per_cycle %0.3f", rate);
    $display("spread at totals of %0d: %0d flits, %0d results", total, accepted, results);
    if (rate < 4.0) fail($sformatf("spread throughput %0.3f below 4 with the banks releasing together", rate));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
