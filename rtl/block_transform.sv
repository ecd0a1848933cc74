// The transform unit applies the four-point lifting step to the four rows of
// a block and then to its four columns, in 16-bit arithmetic that wraps. Each
// lift is a chain of six dependent adds, cut after the third, so the unit has
// four stages of three adds. The last stage reorders the coefficients by
// sequency, converts them to negabinary and drives the block bus register.
module block_transform (
  input  logic         clk,
  input  logic         reset,
  input  logic         freeze,
  input  logic         scan_en,

  input  logic         aligned_valid,
  input  logic [255:0] aligned_values,
  input  logic [7:0]   aligned_exponent,
  input  logic         aligned_nonzero,
  input  logic [3:0]   aligned_rate,
  input  logic         aligned_group_first,
  input  logic         aligned_tensor_last,

  // block bus
  output logic         block_valid,
  output logic [255:0] block_data,
  output logic [7:0]   block_exponent,
  output logic         block_nonzero,
  output logic [3:0]   block_rate,
  output logic         block_group_first,
  output logic         block_tensor_last,
  output logic         busy
);

  localparam int STAGES = 5;

  // index (i, j) = i + 4j of coefficient k in sequency order
  localparam logic [63:0] SEQUENCY = {4'd15, 4'd14, 4'd11, 4'd13, 4'd7, 4'd10, 4'd12, 4'd3, 4'd9, 4'd6, 4'd8, 4'd2, 4'd5, 4'd4, 4'd1, 4'd0};

  // First half of the lift, adds 1 to 3. Returns x2, y1, z2, w2 in the
  // places of x, y, z, w.
  function automatic logic [63:0] lift_first(input logic [63:0] vector);
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic signed [15:0] z;
    logic signed [15:0] w;
    logic signed [15:0] sum;
    logic signed [15:0] x1;
    logic signed [15:0] z1;
    logic signed [15:0] w1;
    logic signed [15:0] y1;
    logic signed [15:0] x2;
    logic signed [15:0] z2;
    logic signed [15:0] w2;
    x = vector[15:0];
    y = vector[31:16];
    z = vector[47:32];
    w = vector[63:48];
    sum = x + w;
    x1 = sum >>> 1;
    sum = z + y;
    z1 = sum >>> 1;
    w1 = w - x1;
    y1 = y - z1;
    sum = x1 + z1;
    x2 = sum >>> 1;
    z2 = z1 - x2;
    sum = w1 + y1;
    w2 = sum >>> 1;
    return {w2, z2, y1, x2};
  endfunction

  // Second half, adds 4 to 6. Returns x2, y3, z2, w3.
  function automatic logic [63:0] lift_second(input logic [63:0] vector);
    logic signed [15:0] x2;
    logic signed [15:0] y1;
    logic signed [15:0] z2;
    logic signed [15:0] w2;
    logic signed [15:0] y2;
    logic signed [15:0] w3;
    logic signed [15:0] y3;
    x2 = vector[15:0];
    y1 = vector[31:16];
    z2 = vector[47:32];
    w2 = vector[63:48];
    y2 = y1 - w2;
    w3 = w2 + (y2 >>> 1);
    y3 = y2 - (w3 >>> 1);
    return {w3, z2, y3, x2};
  endfunction

  logic [255:0] stage_in [STAGES];
  logic [255:0] stage_out [STAGES];
  logic [255:0] stage_values [STAGES];
  logic [7:0]   stage_exponent [STAGES];
  logic         stage_nonzero [STAGES];
  logic [3:0]   stage_rate [STAGES];
  logic         stage_group_first [STAGES];
  logic         stage_tensor_last [STAGES];
  logic [7:0]   exponent_in [STAGES];
  logic         nonzero_in [STAGES];
  logic [3:0]   rate_in [STAGES];
  logic         group_first_in [STAGES];
  logic         tensor_last_in [STAGES];
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_load;
  logic [STAGES-1:0] stage_clk;

  // column vectors, (v[i], v[i+4], v[i+8], v[i+12])
  logic [63:0]  column_in [2][4];
  logic [63:0]  column_out [2][4];

  assign stage_in[0] = aligned_values;
  assign stage_in[1] = stage_values[0];
  assign stage_in[2] = stage_values[1];
  assign stage_in[3] = stage_values[2];
  assign stage_in[4] = stage_values[3];

  // rows, first and second half
  for (genvar row = 0; row < 4; row++) begin : g_row
    assign stage_out[0][64*row +: 64] = lift_first(stage_in[0][64*row +: 64]);
    assign stage_out[1][64*row +: 64] = lift_second(stage_in[1][64*row +: 64]);
  end

  // columns, first and second half
  for (genvar column = 0; column < 4; column++) begin : g_column
    for (genvar row = 0; row < 4; row++) begin : g_row
      assign column_in[0][column][16*row +: 16] = stage_in[2][64*row + 16*column +: 16];
      assign column_in[1][column][16*row +: 16] = stage_in[3][64*row + 16*column +: 16];
      assign stage_out[2][64*row + 16*column +: 16] = column_out[0][column][16*row +: 16];
      assign stage_out[3][64*row + 16*column +: 16] = column_out[1][column][16*row +: 16];
    end
    assign column_out[0][column] = lift_first(column_in[0][column]);
    assign column_out[1][column] = lift_second(column_in[1][column]);
  end

  // sequency order and negabinary
  for (genvar k = 0; k < 16; k++) begin : g_coefficient
    assign stage_out[4][16*k +: 16] = (stage_in[4][16*SEQUENCY[4*k +: 4] +: 16] + 16'hAAAA) ^ 16'hAAAA;
  end

  // block details that travel with the values
  assign exponent_in[0] = aligned_exponent;
  assign nonzero_in[0] = aligned_nonzero;
  assign rate_in[0] = aligned_rate;
  assign group_first_in[0] = aligned_group_first;
  assign tensor_last_in[0] = aligned_tensor_last;
  assign stage_load[0] = aligned_valid & ~freeze;

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_link
    assign exponent_in[stage] = stage_exponent[stage-1];
    assign nonzero_in[stage] = stage_nonzero[stage-1];
    assign rate_in[stage] = stage_rate[stage-1];
    assign group_first_in[stage] = stage_group_first[stage-1];
    assign tensor_last_in[stage] = stage_tensor_last[stage-1];
    assign stage_load[stage] = stage_valid[stage-1] & ~freeze;
  end

  // stage registers, one clock gate per stage
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [255:0] values;
    logic [7:0]   exponent;
    logic         nonzero;
    logic [3:0]   rate;
    logic         group_first;
    logic         tensor_last;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage] | reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );

    always_ff @(posedge stage_clk[stage]) begin
      if (reset) begin
        values <= '0;
        exponent <= 8'd0;
        nonzero <= 1'b0;
        rate <= 4'd0;
        group_first <= 1'b0;
        tensor_last <= 1'b0;
      end else begin
        values <= stage_out[stage];
        exponent <= exponent_in[stage];
        nonzero <= nonzero_in[stage];
        rate <= rate_in[stage];
        group_first <= group_first_in[stage];
        tensor_last <= tensor_last_in[stage];
      end
    end

    assign stage_values[stage] = values;
    assign stage_exponent[stage] = exponent;
    assign stage_nonzero[stage] = nonzero;
    assign stage_rate[stage] = rate;
    assign stage_group_first[stage] = group_first;
    assign stage_tensor_last[stage] = tensor_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else if (~freeze) begin
      stage_valid <= {stage_valid[STAGES-2:0], aligned_valid};
    end
  end

  assign block_valid = stage_valid[STAGES-1];
  assign block_data = stage_values[STAGES-1];
  assign block_exponent = stage_exponent[STAGES-1];
  assign block_nonzero = stage_nonzero[STAGES-1];
  assign block_rate = stage_rate[STAGES-1];
  assign block_group_first = stage_group_first[STAGES-1];
  assign block_tensor_last = stage_tensor_last[STAGES-1];

  assign busy = |stage_valid;

endmodule
