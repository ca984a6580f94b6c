module rdh_sram_2p (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // macro clocks run only on an access
  rdh_clock_gate u_gate_read (
    .clk(clk),
    .enable(read_enable),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  rdh_clock_gate u_gate_write (
    .clk(clk),
    .enable(write_enable),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out(read_data),
    .wdata_in(write_data),
    .raddr_in(read_addr),
    .waddr_in(write_addr),
    .wmask_in({64{1'b1}}),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .wclk(write_clk),
    .rclk(read_clk)
  );

endmodule
