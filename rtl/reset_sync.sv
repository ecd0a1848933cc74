// Reset synchronizer. The scan flops have no asynchronous reset, so the
// reset is sampled like any other input and leaves as an active-high level.
module reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_n_async;
    stage2 <= stage1;
  end

  assign reset = ~stage2;

endmodule
