// The block-floating unit turns each 4x4 block of BF16 values into sixteen
// 16-bit integers on a shared exponent. A column pair from the stager holds
// two blocks. The first block enters stage 1 at once and the second is kept
// in its own register and enters two cycles later, each with its largest
// exponent found directly from the pair, so the path from the staging SRAM
// is one compare tree. Stage 2 shifts each significand right by its distance
// from that exponent, truncating, applies the sign and flushes zeros and
// subnormals to 0.
module block_float (
  input  logic         clk,
  input  logic         reset,
  input  logic         freeze,
  input  logic         scan_en,

  input  logic         pair_valid,
  input  logic [511:0] pair_words,
  input  logic [3:0]   pair_rate,
  input  logic         pair_group_first,
  input  logic         pair_tensor_last,

  output logic         aligned_valid,
  output logic [255:0] aligned_values,
  output logic [7:0]   aligned_exponent,
  output logic         aligned_nonzero,
  output logic [3:0]   aligned_rate,
  output logic         aligned_group_first,
  output logic         aligned_tensor_last,
  output logic         busy
);

  // Largest of four, each input compared with every other. Ties go to the
  // lower index, so exactly one select is set.
  function automatic logic [7:0] largest_of_four(input logic [31:0] exponents);
    logic [7:0] a;
    logic [7:0] b;
    logic [7:0] c;
    logic [7:0] d;
    logic [3:0] pick;
    a = exponents[7:0];
    b = exponents[15:8];
    c = exponents[23:16];
    d = exponents[31:24];
    pick[0] = (a >= b) & (a >= c) & (a >= d);
    pick[1] = (b > a) & (b >= c) & (b >= d);
    pick[2] = (c > a) & (c > b) & (c >= d);
    pick[3] = (d > a) & (d > b) & (d > c);
    return ({8{pick[0]}} & a) | ({8{pick[1]}} & b) | ({8{pick[2]}} & c) | ({8{pick[3]}} & d);
  endfunction

  // largest exponent of a block, by rows and then across the rows
  function automatic logic [7:0] largest_exponent(input logic [255:0] values);
    logic [31:0] row_exponents;
    logic [31:0] row_largest;
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        row_exponents[8*column +: 8] = values[64*row + 16*column + 7 +: 8];
      end
      row_largest[8*row +: 8] = largest_of_four(row_exponents);
    end
    return largest_of_four(row_largest);
  endfunction

  logic [255:0] first_values;
  logic [255:0] other_values;
  logic [7:0]   first_exponent;
  logic [7:0]   other_exponent;

  logic         second_clk;
  logic [255:0] second_values;
  logic [7:0]   second_exponent;
  logic [3:0]   second_rate;
  logic         second_tensor_last;
  logic         second_wait;
  logic         second_due;

  logic         raw_load;
  logic         raw_clk;
  logic         raw_valid;
  logic [255:0] raw_values;
  logic [7:0]   raw_exponent;
  logic [3:0]   raw_rate;
  logic         raw_group_first;
  logic         raw_tensor_last;

  logic         align_load;
  logic         align_clk;
  logic [255:0] shifted;

  // split the pair, values 0 to 3 and 4 to 7 of each row
  for (genvar row = 0; row < 4; row++) begin : g_split
    assign first_values[64*row +: 64] = pair_words[128*row +: 64];
    assign other_values[64*row +: 64] = pair_words[128*row + 64 +: 64];
  end

  assign first_exponent = largest_exponent(first_values);
  assign other_exponent = largest_exponent(other_values);

  // The second block is copied out now, because the stager's next pair
  // overwrites the assembly buffer from the following edge.
  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (pair_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (reset) begin
      second_values <= '0;
      second_exponent <= 8'd0;
    end else begin
      second_values <= other_values;
      second_exponent <= other_exponent;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second_rate <= 4'd0;
      second_tensor_last <= 1'b0;
    end else if (pair_valid) begin
      second_rate <= pair_rate;
      second_tensor_last <= pair_tensor_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second_wait <= 1'b0;
      second_due <= 1'b0;
    end else if (~freeze) begin
      second_wait <= pair_valid;
      second_due <= second_wait;
    end
  end

  // stage 1, block and its exponent
  assign raw_load = pair_valid | (second_due & ~freeze);

  clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (raw_load | reset),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    if (reset) begin
      raw_values <= '0;
      raw_exponent <= 8'd0;
      raw_rate <= 4'd0;
      raw_group_first <= 1'b0;
      raw_tensor_last <= 1'b0;
    end else if (second_due) begin
      raw_values <= second_values;
      raw_exponent <= second_exponent;
      raw_rate <= second_rate;
      raw_group_first <= 1'b0;
      raw_tensor_last <= second_tensor_last;
    end else begin
      raw_values <= first_values;
      raw_exponent <= first_exponent;
      raw_rate <= pair_rate;
      raw_group_first <= pair_group_first;
      raw_tensor_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      raw_valid <= 1'b0;
    end else if (~freeze) begin
      raw_valid <= raw_load;
    end
  end

  // alignment, sign and flush to zero
  for (genvar index = 0; index < 16; index++) begin : g_value
    logic        sign;
    logic [7:0]  exponent;
    logic [7:0]  distance;
    logic        flushed;
    logic [13:0] magnitude;

    assign sign = raw_values[16*index + 15];
    assign exponent = raw_values[16*index + 7 +: 8];
    assign distance = raw_exponent - exponent;
    assign flushed = (exponent == 8'd0) | (distance[7:4] != 4'd0) | (distance[3:1] == 3'b111);
    assign magnitude = flushed ? 14'd0 : {1'b1, raw_values[16*index +: 7], 6'd0} >> distance[3:0];
    assign shifted[16*index +: 16] = ({2'b00, magnitude} ^ {16{sign}}) + {15'd0, sign};
  end

  // stage 2, aligned block
  assign align_load = raw_valid & ~freeze;

  clock_gate u_align_gate (
    .clk         (clk),
    .enable      (align_load | reset),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    if (reset) begin
      aligned_values <= '0;
      aligned_exponent <= 8'd0;
      aligned_nonzero <= 1'b0;
      aligned_rate <= 4'd0;
      aligned_group_first <= 1'b0;
      aligned_tensor_last <= 1'b0;
    end else begin
      aligned_values <= shifted;
      aligned_exponent <= raw_exponent;
      aligned_nonzero <= raw_exponent != 8'd0;
      aligned_rate <= raw_rate;
      aligned_group_first <= raw_group_first;
      aligned_tensor_last <= raw_tensor_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned_valid <= 1'b0;
    end else if (~freeze) begin
      aligned_valid <= raw_valid;
    end
  end

  assign busy = second_wait | second_due | raw_valid | aligned_valid;

endmodule
