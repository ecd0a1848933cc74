// The line stager registers each input beat and writes every four-row group
// into one of two staging SRAMs, alternating between them, while the reader
// takes the other SRAM back one column pair at a time (rows 0 to 3 of one beat
// column, which hold two 4x4 blocks). Pairs are read in the slots of a 16-cycle
// frame, LANES/2 slots of four cycles, so that every lane gets a block at most
// once in 16 cycles. The reader takes a group over at the edge that writes its
// last beat and reads from the next edge on, in the first cycle of a slot, and
// that beat is accepted only when this is sure, so the delay from the last beat
// to the first block is fixed.
module line_stager #(
  parameter int LANES = 6
) (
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

  // column pair to the block-floating unit, rows 0 to 3
  output logic         pair_valid,
  output logic [511:0] pair_words,
  output logic [3:0]   pair_rate,
  output logic         pair_group_first,
  output logic         pair_tensor_last,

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
  logic         bank_free;
  logic         bank_free_frozen;
  logic         reader_free;
  logic         start_running;
  logic         write_running;
  logic         write_frozen;
  logic         write_go;
  logic         group_start;
  logic         input_room;
  logic         stream_open;
  logic         any_running;
  logic         any_frozen;
  logic         plain_running;
  logic         plain_frozen;
  logic         ready_any;
  logic         ready_plain;
  logic         beat_ready;
  logic         accept;

  // frame
  logic [3:0]   frame;
  logic [1:0]   slot_after;
  logic         read_slot;
  logic         slot_ahead;
  logic         slot_ahead_two;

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
  logic [1:0]   issued;
  logic [1:0]   issued_keep;
  logic [1:0]   issued_row;
  logic [5:0]   issued_column;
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

  // assembly buffer
  logic         capture;
  logic [2:0]   row_load;
  logic [2:0]   row_clk;
  logic [127:0] assembly [3];

  // next beat position
  assign column_limit = in_tensor ? working_last_column : pending_last_column;
  assign row_done = next_column == column_limit;
  assign row_after = row_done ? next_row + 2'd1 : next_row;
  assign column_after = row_done ? 6'd0 : next_column + 6'd1;
  assign group_end_after = (row_after == 2'd3) & (column_after == column_limit);

  // Frame of 16 cycles with LANES/2 read slots. The reset phase puts offset 2
  // in the first cycle that can take a beat, so a one-beat tensor offered then
  // is not held.
  localparam int SLOTS = LANES / 2;
  localparam logic [3:0] FRAME_RESET = 4'd14;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame <= FRAME_RESET;
    end else if (~freeze) begin
      frame <= frame + 4'd1;
    end
  end

  assign slot_after = frame[3:2] + 2'd1;
  assign read_slot = 32'(frame[3:2]) < SLOTS;
  assign slot_ahead = (frame[1:0] == 2'd3) & (32'(slot_after) < SLOTS);
  assign slot_ahead_two = (frame[1:0] == 2'd2) & (32'(slot_after) < SLOTS);

  // write of the held beat
  assign bank_free = ~(read_active & (read_bank == write_bank));
  assign bank_free_frozen = bank_free & ~issued[write_bank];
  assign reader_free = ~read_active | read_final;
  assign start_running = input_full & input_group_last & bank_free & reader_free & slot_ahead;
  assign write_running = input_full & bank_free & (~input_group_last | reader_free);
  assign write_frozen = input_full & bank_free_frozen & ~input_group_last;
  assign write_go = freeze ? write_frozen : write_running;
  assign group_start = start_running & ~freeze;

  // A beat that may end a group (in_last, or row 3 of the last column) is
  // taken only if the reader can start that group in the next cycle, that
  // is when a slot starts one cycle after it and the reader is idle or one
  // read from the end of its group. in_ready therefore depends on in_last
  // within the cycle. Both cases, frozen and running, come from flops so
  // that freeze and in_last enter last. Two cycles ahead of a slot the reader
  // is never at its final read, and no held group-ending beat can start.
  assign stream_open = in_tensor | accept_enable;
  assign any_running = stream_open & (~input_full | write_running) & (~read_active | read_penultimate) & slot_ahead_two;
  assign any_frozen = stream_open & (~input_full | write_frozen) & reader_free & slot_ahead;
  assign plain_running = stream_open & (~input_full | write_running) & ~next_group_end;
  assign plain_frozen = stream_open & (~input_full | write_frozen) & ~next_group_end;
  assign ready_any = freeze ? any_frozen : any_running;
  assign ready_plain = freeze ? plain_frozen : plain_running;

  stream_ready u_stream_ready (
    .rst_n       (rst_n),
    .ready_any   (ready_any),
    .ready_plain (ready_plain),
    .in_last     (in_last),
    .in_ready    (in_ready)
  );

  // The raw rst_n gates only the port. Inside, a beat is taken without it,
  // so that the asynchronous reset reaches no flop but its synchronizer.
  assign beat_ready = ready_any | (ready_plain & ~in_last);
  assign accept = in_valid & beat_ready;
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

  // Input register. Its fields load whenever it has room, so that only the
  // full flag waits for in_valid and in_last. A beat that was not taken
  // leaves the register empty.
  assign input_room = freeze ? ~input_full | write_frozen : ~input_full | write_running;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_full <= 1'b0;
    end else if (accept) begin
      input_full <= 1'b1;
    end else if (write_go) begin
      input_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_data <= '0;
      input_row <= 2'd0;
      input_column <= 6'd0;
      input_group_last <= 1'b0;
      input_tensor_last <= 1'b0;
    end else if (input_room) begin
      input_data <= in_data;
      input_row <= next_row;
      input_column <= next_column;
      input_group_last <= in_last | next_group_end;
      input_tensor_last <= in_last;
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
    end else if (read_active & ~freeze & read_slot) begin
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
      issued <= 2'd0;
      issued_keep <= 2'd0;
      issued_row <= 2'd0;
      issued_column <= 6'd0;
      issued_final <= 1'b0;
      issued_first_column <= 1'b0;
      issued_rate <= 4'd0;
      issued_tensor_last <= 1'b0;
    end else if (~freeze) begin
      issued[0] <= read_active & read_slot & ~read_bank;
      issued[1] <= read_active & read_slot & read_bank;
      issued_keep[0] <= read_active & read_slot & ~read_bank & read_written;
      issued_keep[1] <= read_active & read_slot & read_bank & read_written;
      issued_row <= read_row;
      issued_column <= read_column;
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
    assign read_select[bank] = freeze ? issued[bank] : read_active & read_slot & (read_bank == bank[0]);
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

  // bank select and mask of words never written
  assign read_word = (bank_data[0] & {128{issued_keep[0]}}) | (bank_data[1] & {128{issued_keep[1]}});

  // assembly buffer, rows 0 to 2 of the column pair
  assign capture = (|issued) & ~freeze;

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

  // column pair complete with the fourth read
  assign pair_valid = capture & (issued_row == 2'd3);
  assign pair_words = {read_word, assembly[2], assembly[1], assembly[0]};
  assign pair_rate = issued_rate;
  assign pair_group_first = issued_first_column;
  assign pair_tensor_last = issued_final & issued_tensor_last;

  assign busy = in_tensor | input_full | read_active | (|issued);

endmodule
