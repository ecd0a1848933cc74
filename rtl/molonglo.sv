// Molonglo-FPC, fixed-rate BF16 block-transform compressor
module molonglo #(
  parameter int LANES = 6
) (
  // clocks and resets
  input  logic         clk,
  input  logic         clk_reg,
  input  logic         rst_n,
  input  logic         rst_reg_n,

  // input stream, west edge
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_last,
  input  logic [127:0] in_data,

  // output stream, east edge
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [63:0]  out_data,

  // register port, north edge
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [1:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan, north edge
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // The frame and the lane pointer are built for 6 to 8 lanes
  if (LANES < 6 || LANES > 8) begin : g_lanes_illegal
    $error("LANES is %0d, and only 6 to 8 are legal", LANES);
  end

  // resets
  logic         reset;
  logic         reset_reg;

  // configuration
  logic         ctrl_enable;
  logic [3:0]   ctrl_rate;
  logic [5:0]   ctrl_last_column;
  logic         accept_enable;
  logic [5:0]   pending_last_column;
  logic [5:0]   working_last_column;
  logic [3:0]   working_rate;
  logic         tensor_start;
  logic         busy_any;
  logic         busy;

  // stager to block-floating unit
  logic         pair_valid;
  logic [511:0] pair_words;
  logic [3:0]   pair_rate;
  logic         pair_group_first;
  logic         pair_tensor_last;
  logic         stager_busy;

  // block-floating unit to transform
  logic         aligned_valid;
  logic [255:0] aligned_values;
  logic [7:0]   aligned_exponent;
  logic         aligned_nonzero;
  logic [3:0]   aligned_rate;
  logic         aligned_group_first;
  logic         aligned_tensor_last;
  logic         float_busy;

  // block bus
  logic         block_valid;
  logic [255:0] block_data;
  logic [7:0]   block_exponent;
  logic         block_nonzero;
  logic [3:0]   block_rate;
  logic         block_group_first;
  logic         block_tensor_last;
  logic         transform_busy;

  // lanes
  logic [2:0]   lane_pointer;
  logic         lane_step;
  logic [LANES-1:0] lane_load;
  logic [LANES-1:0] lane_valid;
  logic [127:0] lane_code [LANES];
  logic [3:0]   lane_rate [LANES];
  logic [LANES-1:0] lane_group_first;
  logic [LANES-1:0] lane_tensor_last;
  logic [LANES-1:0] lane_busy;

  // result bus
  logic         result_valid;
  logic [127:0] result_code;
  logic [3:0]   result_rate;
  logic         result_group_first;
  logic         result_tensor_last;

  // packer to FIFO
  logic [1:0]   word_count;
  logic [191:0] word_data;
  logic [2:0]   word_last;
  logic [2:0]   word_timed;
  logic         group_mark;
  logic         packer_busy;

  // output FIFO
  logic         fifo_valid;
  logic         stall;
  logic         fifo_busy;

  reset_sync u_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset         (reset)
  );

  reset_sync u_reset_sync_reg (
    .clk           (clk_reg),
    .reset_n_async (rst_reg_n),
    .reset         (reset_reg)
  );

  // registers and configuration crossing
  reg_block #(
    .LANES (LANES)
  ) u_reg_block (
    .clk_reg          (clk_reg),
    .reset            (reset_reg),
    .rst_reg_n        (rst_reg_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .busy             (busy),
    .ctrl_enable      (ctrl_enable),
    .ctrl_rate        (ctrl_rate),
    .ctrl_last_column (ctrl_last_column)
  );

  cfg_cross u_cfg_cross (
    .clk                 (clk),
    .reset               (reset),
    .ctrl_enable         (ctrl_enable),
    .ctrl_rate           (ctrl_rate),
    .ctrl_last_column    (ctrl_last_column),
    .tensor_start        (tensor_start),
    .busy_in             (busy_any),
    .accept_enable       (accept_enable),
    .pending_last_column (pending_last_column),
    .working_rate        (working_rate),
    .working_last_column (working_last_column),
    .busy                (busy)
  );

  // front half
  line_stager #(
    .LANES (LANES)
  ) u_line_stager (
    .clk                 (clk),
    .reset               (reset),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .freeze              (stall),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_last             (in_last),
    .in_data             (in_data),
    .accept_enable       (accept_enable),
    .pending_last_column (pending_last_column),
    .working_last_column (working_last_column),
    .working_rate        (working_rate),
    .tensor_start        (tensor_start),
    .pair_valid          (pair_valid),
    .pair_words          (pair_words),
    .pair_rate           (pair_rate),
    .pair_group_first    (pair_group_first),
    .pair_tensor_last    (pair_tensor_last),
    .busy                (stager_busy)
  );

  block_float u_block_float (
    .clk                 (clk),
    .reset               (reset),
    .freeze              (stall),
    .scan_en             (scan_en),
    .pair_valid          (pair_valid),
    .pair_words          (pair_words),
    .pair_rate           (pair_rate),
    .pair_group_first    (pair_group_first),
    .pair_tensor_last    (pair_tensor_last),
    .aligned_valid       (aligned_valid),
    .aligned_values      (aligned_values),
    .aligned_exponent    (aligned_exponent),
    .aligned_nonzero     (aligned_nonzero),
    .aligned_rate        (aligned_rate),
    .aligned_group_first (aligned_group_first),
    .aligned_tensor_last (aligned_tensor_last),
    .busy                (float_busy)
  );

  block_transform u_block_transform (
    .clk                 (clk),
    .reset               (reset),
    .freeze              (stall),
    .scan_en             (scan_en),
    .aligned_valid       (aligned_valid),
    .aligned_values      (aligned_values),
    .aligned_exponent    (aligned_exponent),
    .aligned_nonzero     (aligned_nonzero),
    .aligned_rate        (aligned_rate),
    .aligned_group_first (aligned_group_first),
    .aligned_tensor_last (aligned_tensor_last),
    .block_valid         (block_valid),
    .block_data          (block_data),
    .block_exponent      (block_exponent),
    .block_nonzero       (block_nonzero),
    .block_rate          (block_rate),
    .block_group_first   (block_group_first),
    .block_tensor_last   (block_tensor_last),
    .busy                (transform_busy)
  );

  // round-robin lane pointer
  assign lane_step = block_valid & ~stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_pointer <= 3'd0;
    end else if (lane_step) begin
      lane_pointer <= (lane_pointer == 3'(LANES - 1)) ? 3'd0 : lane_pointer + 3'd1;
    end
  end

  // coder lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_load[lane] = lane_step & (lane_pointer == 3'(lane));

    coder_lane u_coder_lane (
      .clk                (clk),
      .reset              (reset),
      .freeze             (stall),
      .scan_en            (scan_en),
      .load               (lane_load[lane]),
      .block_data         (block_data),
      .block_exponent     (block_exponent),
      .block_nonzero      (block_nonzero),
      .block_rate         (block_rate),
      .block_group_first  (block_group_first),
      .block_tensor_last  (block_tensor_last),
      .result_valid       (lane_valid[lane]),
      .result_code        (lane_code[lane]),
      .result_rate        (lane_rate[lane]),
      .result_group_first (lane_group_first[lane]),
      .result_tensor_last (lane_tensor_last[lane]),
      .busy               (lane_busy[lane])
    );
  end

  // result bus, at most one lane drives it in a cycle
  always_comb begin
    result_code = 128'd0;
    result_rate = 4'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      result_code = result_code | lane_code[lane];
      result_rate = result_rate | lane_rate[lane];
    end
  end

  assign result_valid = |lane_valid;
  assign result_group_first = |lane_group_first;
  assign result_tensor_last = |lane_tensor_last;

  // packing and output
  packer u_packer (
    .clk                (clk),
    .reset              (reset),
    .freeze             (stall),
    .scan_en            (scan_en),
    .result_valid       (result_valid),
    .result_code        (result_code),
    .result_rate        (result_rate),
    .result_group_first (result_group_first),
    .result_tensor_last (result_tensor_last),
    .word_count         (word_count),
    .word_data          (word_data),
    .word_last          (word_last),
    .word_timed         (word_timed),
    .group_mark         (group_mark),
    .busy               (packer_busy)
  );

  out_fifo u_out_fifo (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .word_count (word_count),
    .word_data  (word_data),
    .word_last  (word_last),
    .word_timed (word_timed),
    .group_mark (group_mark),
    .out_valid  (fifo_valid),
    .out_ready  (out_ready),
    .out_last   (out_last),
    .out_data   (out_data),
    .stall      (stall),
    .busy       (fifo_busy)
  );

  // no transfer while the clk reset is asserted
  assign out_valid = fifo_valid & rst_n;

  // BUSY for STATUS
  assign busy_any = stager_busy | float_busy | transform_busy | (|lane_busy) | packer_busy | fifo_busy;

  // chains are stitched after placement
  assign scan_out = 9'd0;

endmodule
