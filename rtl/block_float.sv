// The block-floating unit turns a 4x4 block of BF16 values into sixteen
// 16-bit integers on a shared exponent. The first stage registers the block
// with its largest exponent, found row by row and then across the rows with
// pairwise compares to keep the path from the staging SRAM short. The second
// stage shifts each significand right by its distance from that exponent,
// truncating, and applies the sign. Zeros and subnormals give 0.
module block_float (
  input  logic         clk,
  input  logic         reset,
  input  logic         freeze,
  input  logic         scan_en,

  input  logic         source_valid,
  input  logic [255:0] source_values,
  input  logic [3:0]   source_rate,
  input  logic         source_group_first,
  input  logic         source_tensor_last,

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

  logic [31:0]  row_exponents [4];
  logic [31:0]  row_largest;
  logic [7:0]   largest;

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

  // largest exponent
  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar column = 0; column < 4; column++) begin : g_column
      assign row_exponents[row][8*column +: 8] = source_values[64*row + 16*column + 7 +: 8];
    end
    assign row_largest[8*row +: 8] = largest_of_four(row_exponents[row]);
  end

  assign largest = largest_of_four(row_largest);

  // stage 1, raw block and exponent
  clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (source_valid | reset),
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
    end else begin
      raw_values <= source_values;
      raw_exponent <= largest;
      raw_rate <= source_rate;
      raw_group_first <= source_group_first;
      raw_tensor_last <= source_tensor_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      raw_valid <= 1'b0;
    end else if (~freeze) begin
      raw_valid <= source_valid;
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

  assign busy = raw_valid | aligned_valid;

endmodule
