// Bit-plane coder lane. A lane takes one block, writes its header and codes
// its sixteen bit planes, most significant first, until the budget of
// 16 x RATE bits runs out. The significance count n (held as a thermometer)
// and the remaining budget are updated once per plane. Everything that depends
// only on the plane bits is prepared a cycle ahead for every n, so the loop
// itself only selects a length, subtracts and clips. The plane's bits are
// scattered in the loop cycle, written into the code buffer one cycle later,
// and the finished code moves to a result register.
module coder_lane (
  input  logic         clk,
  input  logic         reset,
  input  logic         freeze,
  input  logic         scan_en,
  input  logic         load,
  input  logic [255:0] block_data,
  input  logic [7:0]   block_exponent,
  input  logic         block_nonzero,
  input  logic [3:0]   block_rate,
  input  logic         block_group_first,
  input  logic         block_tensor_last,
  output logic         result_valid,
  output logic [127:0] result_code,
  output logic [3:0]   result_rate,
  output logic         result_group_first,
  output logic         result_tensor_last,
  output logic         busy
);

  // Element j of the tail is its own bit followed, when a higher bit is set,
  // by a one for the next group test, so it lands at j plus the number of
  // group bits below it. Halves merge pairwise, the upper half shifted by
  // the one-hot count of group bits in the lower half, which keeps adders
  // out of this path. Element j sits in field[32j +: 32] and its count in
  // extra[9j +: 9].
  function automatic logic [29:0] spread(input logic [15:0] value, input logic [15:0] group);
    logic [511:0] field;
    logic [143:0] extra;
    logic [31:0]  moved;
    logic [8:0]   total;
    int           second;
    field = '0;
    extra = '0;
    for (int j = 0; j < 16; j++) begin
      field[32*j]   = value[j];
      field[32*j+1] = group[j];
      extra[9*j]    = ~group[j];
      extra[9*j+1]  = group[j];
    end
    for (int level = 0; level < 4; level++) begin
      for (int first = 0; first < 16; first += 2) begin
        if ((first & ((2 << level) - 1)) == 0) begin
          second = first + (1 << level);
          moved = '0;
          total = '0;
          for (int low = 0; low <= (1 << level); low++) begin
            moved = moved | ({32{extra[9*first+low]}} & (field[32*second +: 32] << ((1 << level) + low)));
            for (int high = 0; high <= (1 << level); high++) begin
              if (low + high <= 8) begin
                total[low+high] = total[low+high] | (extra[9*first+low] & extra[9*second+high]);
              end
            end
          end
          field[32*first +: 32] = field[32*first +: 32] | moved;
          extra[9*first +: 9] = total;
        end
      end
    end
    return field[29:0];
  endfunction

  // Control. An idle or finishing lane prepares its next plane from the bus,
  // and that select has a flop of its own to keep load off the preparation.
  logic       active;
  logic [3:0] plane_index;
  logic       emit_valid;
  logic       emit_last;
  logic       header_pending;
  logic       last_plane;
  logic       finish;
  logic       from_bus;

  assign last_plane = (plane_index == 4'd15);
  assign finish = emit_valid & emit_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      plane_index <= 4'd0;
      emit_valid <= 1'b0;
      emit_last <= 1'b0;
      header_pending <= 1'b0;
      result_valid <= 1'b0;
      from_bus <= 1'b1;
    end else if (!freeze) begin
      active <= load | (active & ~last_plane);
      plane_index <= load ? 4'd0 : plane_index + 4'd1;
      emit_valid <= active;
      emit_last <= active & last_plane;
      header_pending <= load;
      result_valid <= finish;
      from_bus <= ~load & (~active | last_plane | (plane_index == 4'd14));
    end
  end

  assign busy = active | emit_valid | header_pending | result_valid;

  // clock gates
  logic block_enable;
  logic code_enable;
  logic result_enable;
  logic block_clk;
  logic code_clk;
  logic result_clk;

  assign block_enable = ((load | active) & ~freeze) | reset;
  assign code_enable = ((header_pending | (emit_valid & ~emit_last)) & ~freeze) | reset;
  assign result_enable = ((finish | result_valid) & ~freeze) | reset;

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_enable),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  clock_gate u_code_gate (
    .clk         (clk),
    .enable      (code_enable),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // block register, shifted one plane per update
  logic [255:0]      planes;
  logic [15:0]       plane;
  logic [15:0]       next_plane;
  logic [3:0]        rate;
  logic [7:0]        exponent;
  logic              nonzero;
  logic              group_first;
  logic              tensor_last;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      plane[k] = planes[16*k+15];
      next_plane[k] = from_bus ? block_data[16*k+15] : planes[16*k+14];
    end
  end

  always_ff @(posedge block_clk) begin
    if (reset) begin
      planes <= '0;
      rate <= 4'd0;
      exponent <= 8'd0;
      nonzero <= 1'b0;
      group_first <= 1'b0;
      tensor_last <= 1'b0;
    end else if (load) begin
      planes <= block_data;
      rate <= block_rate;
      exponent <= block_exponent;
      nonzero <= block_nonzero;
      group_first <= block_group_first;
      tensor_last <= block_tensor_last;
    end else begin
      planes <= {planes[254:0], 1'b0} & {16{16'hfffe}};
    end
  end

  // plane preparation for every count
  logic [15:0] grow_mask;
  logic [79:0] weight_sum;
  logic [79:0] next_length;

  // A plane of count n has length 16 plus one for every set bit from n to
  // 14, minus one for every position from n to 14 above the top set bit.
  // The signed suffix sums use a Kogge-Stone tree to keep fanout low, and
  // adding 16 only flips the top bit of a sum between -15 and 15.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      grow_mask[i] = |(next_plane >> i);
    end

    weight_sum = '0;
    for (int i = 0; i < 15; i++) begin
      weight_sum[5*i +: 5] = next_plane[i] ? 5'd1 : grow_mask[i] ? 5'd0 : 5'h1f;
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 15; i++) begin
        if (i + (1 << level) < 16) begin
          weight_sum[5*i +: 5] = weight_sum[5*i +: 5] + weight_sum[5*(i + (1 << level)) +: 5];
        end
      end
    end

    next_length = weight_sum ^ {16{5'h10}};
  end

  logic [79:0] plane_length;
  logic [15:0] plane_grow;

  always_ff @(posedge block_clk) begin
    if (reset) begin
      plane_length <= '0;
      plane_grow <= '0;
    end else begin
      plane_length <= next_length;
      plane_grow <= grow_mask;
    end
  end

  // significance count and budget, one plane per cycle
  logic [15:0] significant;
  logic [6:0]  budget;
  logic [16:0] count_select;
  logic [4:0]  length;
  logic [7:0]  budget_left;
  logic [6:0]  initial_budget;

  always_comb begin
    count_select[0] = ~significant[0];
    for (int i = 1; i < 16; i++) begin
      count_select[i] = significant[i-1] & ~significant[i];
    end
    count_select[16] = significant[15];

    length = {count_select[16], 4'd0};
    for (int i = 0; i < 16; i++) begin
      length = length | ({5{count_select[i]}} & plane_length[5*i +: 5]);
    end
  end

  assign budget_left = {1'b0, budget} - {3'd0, length};
  // 16 x RATE - 9 modulo 128, which is 119 at RATE 8
  assign initial_budget = {block_rate[2:0], 4'd0} - 7'd9;

  always_ff @(posedge block_clk) begin
    if (reset) begin
      significant <= '0;
      budget <= '0;
    end else if (load) begin
      significant <= '0;
      budget <= initial_budget;
    end else begin
      significant <= significant | plane_grow;
      budget <= budget_left[7] ? 7'd0 : budget_left[6:0];
    end
  end

  // plane bits for the current count, cut at the budget
  logic [15:0] tail;
  logic [15:0] tail_above;
  logic [29:0] spread_tail;
  logic [30:0] bits;
  logic [30:0] bits_kept;
  logic [6:0]  position;

  always_comb begin
    tail = plane & ~significant;
    for (int j = 0; j < 16; j++) begin
      tail_above[j] = |(tail >> (j + 1));
    end

    // bit 15 of the plane is implied when the group test reaches it
    spread_tail = spread({1'b0, tail[14:0]}, tail & tail_above);

    bits = {15'd0, plane & significant} | {spread_tail, 1'b0};
    for (int i = 0; i < 16; i++) begin
      bits[i] = bits[i] | (count_select[i] & |tail);
    end

    for (int o = 0; o < 31; o++) begin
      bits_kept[o] = bits[o] & (budget > 7'(o));
    end
  end

  assign position = {rate[2:0], 4'd0} - budget;

  logic [30:0] emit_bits;
  logic [6:0]  emit_position;
  logic [3:0]  finish_rate;
  logic        finish_group_first;
  logic        finish_tensor_last;

  always_ff @(posedge block_clk) begin
    if (reset) begin
      emit_bits <= '0;
      emit_position <= '0;
      finish_rate <= 4'd0;
      finish_group_first <= 1'b0;
      finish_tensor_last <= 1'b0;
    end else begin
      emit_bits <= bits_kept;
      emit_position <= position;
      if (active & last_plane) begin
        finish_rate <= rate;
        finish_group_first <= group_first;
        finish_tensor_last <= tensor_last;
      end
    end
  end

  // code buffer, one plane behind the loop
  logic [127:0] code;
  logic [127:0] emitted;
  logic [127:0] finished_code;

  assign emitted = {97'd0, emit_bits} << emit_position;
  assign finished_code = code | emitted;

  always_ff @(posedge code_clk) begin
    if (reset) begin
      code <= '0;
    end else if (header_pending) begin
      code <= {119'd0, exponent, nonzero};
    end else begin
      code <= finished_code;
    end
  end

  // result register, cleared after its one valid cycle
  always_ff @(posedge result_clk) begin
    if (reset | ~finish) begin
      result_code <= '0;
      result_rate <= 4'd0;
      result_group_first <= 1'b0;
      result_tensor_last <= 1'b0;
    end else begin
      result_code <= finished_code;
      result_rate <= finish_rate;
      result_group_first <= finish_group_first;
      result_tensor_last <= finish_tensor_last;
    end
  end

endmodule
