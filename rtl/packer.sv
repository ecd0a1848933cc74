// Packer. The first stage registers the lanes' result bus. The second appends
// the block's 16 x RATE bits to the tensor's word stream behind the partial
// word, hands on every word it completes (up to three, the last one padded
// at a tensor end) and keeps the rest. Block sizes are multiples of 16 bits,
// so the partial word is held as 0 to 3 half-words.
module packer (
  input  logic         clk,
  input  logic         reset,
  input  logic         freeze,
  input  logic         scan_en,
  input  logic         result_valid,
  input  logic [127:0] result_code,
  input  logic [3:0]   result_rate,
  input  logic         result_group_first,
  input  logic         result_tensor_last,
  output logic [1:0]   word_count,
  output logic [191:0] word_data,
  output logic [2:0]   word_last,
  output logic [2:0]   word_timed,
  output logic         group_mark,
  output logic         busy
);

  // clock gates
  logic select_enable;
  logic pack_enable;
  logic select_clk;
  logic pack_clk;
  logic select_valid;

  assign select_enable = (result_valid & ~freeze) | reset;
  assign pack_enable = (select_valid & ~freeze) | reset;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_enable),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (pack_enable),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  // lane select register
  logic [127:0] select_code;
  logic [3:0]   select_rate;
  logic         select_group_first;
  logic         select_tensor_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else if (!freeze) begin
      select_valid <= result_valid;
    end
  end

  always_ff @(posedge select_clk) begin
    if (reset) begin
      select_code <= '0;
      select_rate <= 4'd0;
      select_group_first <= 1'b0;
      select_tensor_last <= 1'b0;
    end else begin
      select_code <= result_code;
      select_rate <= result_rate;
      select_group_first <= result_group_first;
      select_tensor_last <= result_tensor_last;
    end
  end

  // append behind the partial word
  logic [1:0]   offset;
  logic [47:0]  partial;
  logic         partial_timed;
  logic [191:0] joined;
  logic [3:0]   units;
  logic [1:0]   full_words;
  logic [1:0]   count;
  logic         first_timed;
  logic [47:0]  rest;

  always_comb begin
    joined = ({64'd0, select_code} << {offset, 4'd0}) | {144'd0, partial};
    units = {2'd0, offset} + select_rate;
    full_words = units[3:2];
    count = full_words + {1'b0, select_tensor_last & (units[1:0] != 2'd0)};
    first_timed = select_group_first | partial_timed;

    case (full_words)
      2'd0:    rest = joined[47:0];
      2'd1:    rest = joined[111:64];
      default: rest = joined[175:128];
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offset <= 2'd0;
      partial_timed <= 1'b0;
      word_count <= 2'd0;
      word_last <= 3'd0;
      word_timed <= 3'd0;
      group_mark <= 1'b0;
    end else if (!freeze) begin
      if (select_valid) begin
        offset <= select_tensor_last ? 2'd0 : units[1:0];
        partial_timed <= first_timed & (count == 2'd0);
        word_count <= count;
        word_last <= {3{select_tensor_last}} & {count == 2'd3, count == 2'd2, count == 2'd1};
        word_timed <= {2'd0, first_timed & (count != 2'd0)};
        group_mark <= select_group_first;
      end else begin
        word_count <= 2'd0;
        word_last <= 3'd0;
        word_timed <= 3'd0;
        group_mark <= 1'b0;
      end
    end
  end

  always_ff @(posedge pack_clk) begin
    if (reset) begin
      partial <= '0;
      word_data <= '0;
    end else begin
      partial <= select_tensor_last ? 48'd0 : rest;
      word_data <= joined;
    end
  end

  assign busy = select_valid | (word_count != 2'd0) | (offset != 2'd0);

endmodule
