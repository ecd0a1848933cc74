// The line stager registers each input beat and writes every four-row group
// into one of two staging SRAMs, alternating between them, while the reader
// takes the other SRAM back in column pairs (rows 0 to 3 of one beat column
// give two 4x4 blocks). The reader starts a group on the edge after its last
// beat is written, and the last beat is accepted only when that start is
// sure, so the delay from the last beat to the first block is fixed.
module line_stager (
  input  logic         clk,
  input  logic         reset,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         freeze,

  // input stream
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_last,
  input  logic [127:0] in_data,

  // configuration
  input  logic         accept_enable,
  input  logic [5:0]   pending_last_column,
  input  logic [5:0]   working_last_column,
  input  logic [3:0]   working_rate,
  output logic         tensor_start,

  // blocks to the block-floating unit
  output logic         source_valid,
  output logic [255:0] source_values,
  output logic [3:0]   source_rate,
  output logic         source_group_first,
  output logic         source_tensor_last,

  output logic         busy
);

  // input register
  logic         input_full;
  logic [127:0] input_data;
  logic [1:0]   input_row;
  logic [5:0]   input_column;
  logic         input_group_last;
  logic         input_tensor_last;

  // position of the next beat
  logic         in_tensor;
  logic [1:0]   next_row;
  logic [5:0]   next_column;
  logic         next_group_end;
  logic [5:0]   column_limit;
  logic         row_done;
  logic [1:0]   row_after;
  logic [5:0]   column_after;
  logic         group_end_after;

  // writer
  logic         write_bank;
  logic         bank_writable;
  logic         reader_free;
  logic         write_go;
  logic         group_start;
  logic         start_possible;
  logic         input_room;
  logic         last_allowed;
  logic         accept;

  // reader
  logic         read_active;
  logic         read_bank;
  logic [1:0]   read_row;
  logic [5:0]   read_column;
  logic         read_column_last;
  logic         read_penultimate;
  logic         read_final;
  logic [5:0]   read_last_column;
  logic [1:0]   read_end_row;
  logic [5:0]   read_end_column;
  logic [3:0]   read_rate;
  logic         read_tensor_last;
  logic         read_written;

  // read sampled by the SRAM at the last step
  logic         issued_valid;
  logic         issued_bank;
  logic [1:0]   issued_row;
  logic [5:0]   issued_column;
  logic         issued_written;
  logic         issued_final;
  logic         issued_first_column;
  logic [3:0]   issued_rate;
  logic         issued_tensor_last;

  // staging SRAMs
  logic [7:0]   read_address;
  logic [1:0]   read_select;
  logic [1:0]   write_select;
  logic [1:0]   chip_enable;
  logic [7:0]   bank_address [2];
  logic [127:0] bank_data [2];
  logic [127:0] read_word;

  // assembly buffer and second block
  logic         capture;
  logic         pair_done;
  logic [2:0]   row_load;
  logic [2:0]   row_clk;
  logic [127:0] assembly [3];
  logic         second_clk;
  logic [255:0] second_values;
  logic [3:0]   second_rate;
  logic         second_tensor_last;
  logic         second_wait;
  logic         second_due;

  // next beat position
  assign column_limit = in_tensor ? working_last_column : pending_last_column;
  assign row_done = next_column == column_limit;
  assign row_after = row_done ? next_row + 2'd1 : next_row;
  assign column_after = row_done ? 6'd0 : next_column + 6'd1;
  assign group_end_after = (row_after == 2'd3) & (column_after == column_limit);

  // write and group start
  assign bank_writable = ~(read_active & (read_bank == write_bank)) & ~(freeze & issued_valid & (issued_bank == write_bank));
  assign reader_free = ~read_active | read_final;
  assign write_go = input_full & bank_writable & (~input_group_last | (~freeze & reader_free));
  assign group_start = write_go & input_group_last;

  // The reader can start a group in the next cycle unless it is still two
  // or more reads from the end of its group. A beat that may end a group
  // (in_last, or row 3 of the last column) waits for that, which makes
  // in_ready depend on in_last within the cycle.
  assign start_possible = ~group_start & (~read_active | read_final | (read_penultimate & ~freeze));
  assign input_room = ~input_full | write_go;
  assign last_allowed = start_possible | (~next_group_end & ~in_last);
  assign in_ready = rst_n & (in_tensor | accept_enable) & input_room & last_allowed;
  assign accept = in_valid & in_ready;
  assign tensor_start = accept & ~in_tensor;

  // tensor position
  always_ff @(posedge clk) begin
    if (reset) begin
      in_tensor <= 1'b0;
      next_row <= 2'd0;
      next_column <= 6'd0;
      next_group_end <= 1'b0;
    end else if (accept) begin
      in_tensor <= ~in_last;
      next_row <= in_last ? 2'd0 : row_after;
      next_column <= in_last ? 6'd0 : column_after;
      next_group_end <= ~in_last & group_end_after;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (reset) begin
      input_full <= 1'b0;
      input_data <= '0;
      input_row <= 2'd0;
      input_column <= 6'd0;
      input_group_last <= 1'b0;
      input_tensor_last <= 1'b0;
    end else if (accept) begin
      input_full <= 1'b1;
      input_data <= in_data;
      input_row <= next_row;
      input_column <= next_column;
      input_group_last <= in_last | next_group_end;
      input_tensor_last <= in_last;
    end else if (write_go) begin
      input_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_bank <= 1'b0;
    end else if (group_start) begin
      write_bank <= ~write_bank;
    end
  end

  // reader sequence, rows 0 to 3 of each beat column
  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      read_bank <= 1'b0;
      read_row <= 2'd0;
      read_column <= 6'd0;
      read_column_last <= 1'b0;
      read_penultimate <= 1'b0;
      read_final <= 1'b0;
      read_last_column <= 6'd0;
      read_end_row <= 2'd0;
      read_end_column <= 6'd0;
      read_rate <= 4'd0;
      read_tensor_last <= 1'b0;
    end else if (group_start) begin
      read_active <= 1'b1;
      read_bank <= write_bank;
      read_row <= 2'd0;
      read_column <= 6'd0;
      read_column_last <= working_last_column == 6'd0;
      read_penultimate <= 1'b0;
      read_final <= 1'b0;
      read_last_column <= working_last_column;
      read_end_row <= input_row;
      read_end_column <= input_column;
      read_rate <= working_rate;
      read_tensor_last <= input_tensor_last;
    end else if (read_active & ~freeze) begin
      read_active <= ~read_final;
      read_row <= read_row + 2'd1;
      if (read_row == 2'd3) begin
        read_column <= read_column + 6'd1;
        read_column_last <= read_column + 6'd1 == read_last_column;
      end
      read_penultimate <= (read_row == 2'd1) & read_column_last;
      read_final <= read_penultimate;
    end
  end

  // words past the tensor's last beat were never written in this group
  assign read_written = (read_row < read_end_row) | ((read_row == read_end_row) & (read_column <= read_end_column));

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_valid <= 1'b0;
      issued_bank <= 1'b0;
      issued_row <= 2'd0;
      issued_column <= 6'd0;
      issued_written <= 1'b0;
      issued_final <= 1'b0;
      issued_first_column <= 1'b0;
      issued_rate <= 4'd0;
      issued_tensor_last <= 1'b0;
    end else if (~freeze) begin
      issued_valid <= read_active;
      issued_bank <= read_bank;
      issued_row <= read_row;
      issued_column <= read_column;
      issued_written <= read_written;
      issued_final <= read_final;
      issued_first_column <= read_column == 6'd0;
      issued_rate <= read_rate;
      issued_tensor_last <= read_tensor_last;
    end
  end

  // While frozen the SRAM repeats the read it sampled last, because the
  // macro's output is lost after an edge without a read. The bank stays
  // with the reader until that word is captured.
  assign read_address = freeze ? {issued_row, issued_column} : {read_row, read_column};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign read_select[bank] = freeze ? issued_valid & (issued_bank == bank[0]) : read_active & (read_bank == bank[0]);
    assign write_select[bank] = write_go & (write_bank == bank[0]);
    assign chip_enable[bank] = read_select[bank] | write_select[bank];
    assign bank_address[bank] = read_select[bank] ? read_address : {input_row, input_column};

    sram_sp_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable[bank]),
      .write_enable (write_select[bank]),
      .address      (bank_address[bank]),
      .write_data   (input_data),
      .read_data    (bank_data[bank])
    );
  end

  assign read_word = (issued_bank ? bank_data[1] : bank_data[0]) & {128{issued_written}};

  // assembly buffer, rows 0 to 2 of the column pair
  assign capture = issued_valid & ~freeze;
  assign pair_done = capture & (issued_row == 2'd3);

  for (genvar row = 0; row < 3; row++) begin : g_row
    logic [127:0] word;

    assign row_load[row] = capture & (issued_row == row[1:0]);

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_load[row] | reset),
      .test_enable (scan_en),
      .gated_clk   (row_clk[row])
    );

    always_ff @(posedge row_clk[row]) begin
      if (reset) begin
        word <= '0;
      end else begin
        word <= read_word;
      end
    end

    assign assembly[row] = word;
  end

  // The second block of the pair is copied out now, because the next pair's
  // reads overwrite the assembly buffer from the following edge.
  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (pair_done | reset),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (reset) begin
      second_values <= '0;
    end else begin
      second_values <= {read_word[127:64], assembly[2][127:64], assembly[1][127:64], assembly[0][127:64]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second_rate <= 4'd0;
      second_tensor_last <= 1'b0;
    end else if (pair_done) begin
      second_rate <= issued_rate;
      second_tensor_last <= issued_final & issued_tensor_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second_wait <= 1'b0;
      second_due <= 1'b0;
    end else if (~freeze) begin
      second_wait <= pair_done;
      second_due <= second_wait;
    end
  end

  // block source, first block of a pair or the copied second block
  assign source_valid = pair_done | (second_due & ~freeze);
  assign source_values = second_due ? second_values : {read_word[63:0], assembly[2][63:0], assembly[1][63:0], assembly[0][63:0]};
  assign source_rate = second_due ? second_rate : issued_rate;
  assign source_group_first = ~second_due & issued_first_column;
  assign source_tensor_last = second_due & second_tensor_last;

  assign busy = in_tensor | input_full | read_active | issued_valid | second_wait | second_due;

endmodule
