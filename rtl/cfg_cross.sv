// Configuration crossing into clk. ENABLE is synchronized, RATE and WIDTH are
// captured on its synchronized rising edge, when they are stable, and each
// tensor takes its working copy from them at its first beat.
module cfg_cross (
  input  logic       clk,
  input  logic       reset,

  // from the register block
  input  logic       ctrl_enable,
  input  logic [3:0] ctrl_rate,
  input  logic [5:0] ctrl_last_column,

  input  logic       tensor_start,
  input  logic       busy_in,

  output logic       accept_enable,
  output logic [5:0] pending_last_column,
  output logic [3:0] working_rate,
  output logic [5:0] working_last_column,
  output logic       busy
);

  logic       enable_sync;
  logic       enable_seen;
  logic [3:0] pending_rate;

  sync_2ff u_enable_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (ctrl_enable),
    .data_out (enable_sync)
  );

  // pending copy, taken on the rising edge
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_seen <= 1'b0;
      pending_rate <= 4'd8;
      pending_last_column <= 6'd63;
    end else begin
      enable_seen <= enable_sync;
      if (enable_sync & ~enable_seen) begin
        pending_rate <= ctrl_rate;
        pending_last_column <= ctrl_last_column;
      end
    end
  end

  // New tensors are accepted from the cycle after the capture. A falling
  // ENABLE stops them one edge after the synchronizer.
  always_ff @(posedge clk) begin
    if (reset) begin
      accept_enable <= 1'b0;
    end else begin
      accept_enable <= enable_sync & enable_seen;
    end
  end

  // working copy
  always_ff @(posedge clk) begin
    if (reset) begin
      working_rate <= 4'd8;
      working_last_column <= 6'd63;
    end else if (tensor_start) begin
      working_rate <= pending_rate;
      working_last_column <= pending_last_column;
    end
  end

  // BUSY leaves from a flop, ahead of its synchronizer in clk_reg
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_in;
    end
  end

endmodule
