module rdh_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic stage1;
  logic stage2;

  // synchronous flops only: the scan flops of the kit have no asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    rst <= ~stage2;
  end

endmodule
