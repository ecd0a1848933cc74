// Output FIFO. Words from the packer go into four 128x64 register files
// (word w in bank w mod 4), are read out in order into a queue of two
// registers and leave through the output register. The word that holds a
// group's first bit is held in the SRAM until a fixed time after the packer's
// group mark, so its latency does not depend on the rate or bit offset. The
// stall rises only once the SRAMs hold all 512 words, and two overflow
// registers take what arrives in the cycle before the stall acts.
module out_fifo (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [1:0]   word_count,
  input  logic [191:0] word_data,
  input  logic [2:0]   word_last,
  input  logic [2:0]   word_timed,
  input  logic         group_mark,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [63:0]  out_data,
  output logic         stall,
  output logic         busy
);

  // The read is issued a cycle ahead, so two queue words take the word in
  // flight and the one read in the cycle that out_ready falls.
  localparam int QUEUE_DEPTH = 2;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // SRAM pointers, free slots and overflow
  logic [9:0]       write_pointer;
  logic [9:0]       read_pointer;
  logic [9:0]       free_slots;
  logic             sram_empty;
  logic             free_few;
  logic [1:0]       overflow_count;
  logic [1:0][63:0] overflow_data;
  logic [1:0]       overflow_last;

  assign sram_empty = free_slots[9];
  assign free_few = (free_slots[9:2] == 8'd0);

  // Words waiting for the SRAM, oldest first. The packer is stalled while
  // the overflow holds anything, so the two never mix.
  logic [1:0]       arriving;
  logic [1:0]       pending_count;
  logic [2:0][63:0] pending_data;
  logic [2:0]       pending_last;

  assign arriving = stall ? 2'd0 : word_count;

  always_comb begin
    if (overflow_count != 2'd0) begin
      pending_count = overflow_count;
      pending_data = {word_data[191:128], overflow_data};
      pending_last = {word_last[2], overflow_last};
    end else begin
      pending_count = arriving;
      pending_data = word_data;
      pending_last = word_last;
    end
  end

  // read decision
  logic       read_now;
  logic       read_room;
  logic       mark_pending;
  logic       mark_at_head;
  logic       fetch_valid;
  logic [1:0] fetch_bank;
  logic       fetch_last;
  logic [COUNT_BITS-1:0] queue_count;

  assign read_room = ({1'b0, queue_count} + (COUNT_BITS+1)'(out_valid) + (COUNT_BITS+1)'(fetch_valid)) < (COUNT_BITS+1)'(QUEUE_DEPTH + 1);
  assign read_now = ~sram_empty & ~(mark_pending & mark_at_head) & read_room;

  // Writes. Only with fewer than four free slots does this cycle's read
  // matter, and then the count is a small compare.
  logic [2:0] write_room;
  logic [1:0] write_count;

  assign write_room = {1'b0, free_slots[1:0]} + {2'd0, read_now};

  always_comb begin
    if (free_few && (write_room < {1'b0, pending_count})) begin
      write_count = write_room[1:0];
    end else begin
      write_count = pending_count;
    end
  end

  // banks, slot i of the pending words to bank (write pointer + i) mod 4
  logic [3:0]       bank_write;
  logic [3:0]       bank_write_last;
  logic [255:0]     bank_read_data;
  logic [127:0]     last_flags [4];
  logic [3:0]       flag_read;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0]  slot;
    logic [6:0]  write_address;
    logic [63:0] write_data;

    assign slot = 2'(bank) - write_pointer[1:0];
    assign bank_write[bank] = slot < write_count;
    assign write_address = 7'((write_pointer[8:0] + {7'd0, slot}) >> 2);
    assign write_data = (slot == 2'd1) ? pending_data[1] : (slot == 2'd2) ? pending_data[2] : pending_data[0];
    assign bank_write_last[bank] = (slot == 2'd1) ? pending_last[1] : (slot == 2'd2) ? pending_last[2] : pending_last[0];

    sram_1r1w_128x64 u_sram (
      .clk           (clk),
      .read_enable   (read_now & (read_pointer[1:0] == 2'(bank))),
      .read_address  (read_pointer[8:2]),
      .read_data     (bank_read_data[64*bank +: 64]),
      .write_enable  (bank_write[bank]),
      .write_address (write_address),
      .write_data    (write_data)
    );

    // Last flags beside the SRAM words. They are read on the same edge as
    // the SRAM, so a read of a slot being rewritten returns the old flag.
    always_ff @(posedge clk) begin
      if (reset) begin
        last_flags[bank] <= '0;
      end else if (bank_write[bank]) begin
        last_flags[bank][write_address] <= bank_write_last[bank];
      end
    end

    assign flag_read[bank] = last_flags[bank][read_pointer[8:2]];
  end

  // Pointers, overflow and stall. The stall rises when the SRAM and the
  // overflow will hold 512 words or more after this edge.
  logic [1:0] left_count;
  logic [9:0] next_read_pointer;
  logic       next_stall;

  assign left_count = pending_count - write_count;
  assign next_read_pointer = read_pointer + {9'd0, read_now};
  assign next_stall = free_few & (write_room <= {1'b0, pending_count});

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      free_slots <= 10'd512;
      overflow_count <= 2'd0;
      overflow_data <= '0;
      overflow_last <= 2'd0;
      stall <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_bank <= 2'd0;
      fetch_last <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {8'd0, write_count};
      read_pointer <= next_read_pointer;
      free_slots <= free_slots - {8'd0, write_count} + {9'd0, read_now};
      overflow_count <= left_count;
      if (write_count == 2'd0) begin
        overflow_data <= pending_data[1:0];
        overflow_last <= pending_last[1:0];
      end else if (write_count == 2'd1) begin
        overflow_data <= pending_data[2:1];
        overflow_last <= pending_last[2:1];
      end else begin
        overflow_data <= {pending_data[0], pending_data[2]};
        overflow_last <= {pending_last[0], pending_last[2]};
      end
      stall <= next_stall;
      fetch_valid <= read_now;
      if (read_now) begin
        fetch_bank <= read_pointer[1:0];
        fetch_last <= flag_read[read_pointer[1:0]];
      end
    end
  end

  // Release timing. The word holding a group's first bit may be read no
  // earlier than the fourth edge after the mark was taken, which is edge 37
  // after the group's last beat.
  logic       marked_word;
  logic [1:0] marked_slot;

  always_comb begin
    marked_word = 1'b0;
    marked_slot = 2'd0;
    for (int slot = 2; slot >= 0; slot--) begin
      if (word_timed[slot] && (2'(slot) < arriving)) begin
        marked_word = 1'b1;
        marked_slot = 2'(slot);
      end
    end
  end

  logic       next_mark_pending;
  logic       mark_placed;
  logic       next_mark_placed;
  logic [1:0] mark_age;
  logic [9:0] mark_index;
  logic [9:0] next_mark_index;

  always_comb begin
    next_mark_pending = mark_pending & (mark_age != 2'd2);
    next_mark_placed = mark_placed;
    next_mark_index = mark_index;
    if (!stall && group_mark) begin
      next_mark_pending = 1'b1;
      next_mark_placed = marked_word;
      next_mark_index = write_pointer + {8'd0, marked_slot};
    end else if (mark_pending && !mark_placed && marked_word) begin
      next_mark_placed = 1'b1;
      next_mark_index = write_pointer + {8'd0, marked_slot};
    end
  end

  // the marked word is compared with the next head a cycle early
  always_ff @(posedge clk) begin
    if (reset) begin
      mark_pending <= 1'b0;
      mark_placed <= 1'b0;
      mark_age <= 2'd0;
      mark_index <= '0;
      mark_at_head <= 1'b0;
    end else begin
      mark_pending <= next_mark_pending;
      mark_placed <= next_mark_placed;
      mark_age <= (!stall && group_mark) ? 2'd0 : mark_age + 2'd1;
      mark_index <= next_mark_index;
      mark_at_head <= next_mark_placed & (next_mark_index == next_read_pointer);
    end
  end

  // queue and output register
  logic [64*QUEUE_DEPTH-1:0] queue_data;
  logic [QUEUE_DEPTH-1:0]    queue_last;
  logic [QUEUE_BITS-1:0]     queue_head;
  logic [QUEUE_BITS-1:0]     queue_tail;
  logic [63:0]               fetch_data;
  logic                      output_free;
  logic                      output_load;
  logic                      from_queue;
  logic                      push;

  assign fetch_data = bank_read_data[64*fetch_bank +: 64];
  assign output_free = ~out_valid | out_ready;
  assign from_queue = queue_count != '0;
  assign output_load = output_free & (from_queue | fetch_valid);
  assign push = fetch_valid & ~(output_free & ~from_queue);

  // one clock gate per queue entry, which saves the hold multiplexers
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_data;
    logic        entry_last;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push & (queue_tail == QUEUE_BITS'(entry))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        entry_data <= '0;
        entry_last <= 1'b0;
      end else begin
        entry_data <= fetch_data;
        entry_last <= fetch_last;
      end
    end

    assign queue_data[64*entry +: 64] = entry_data;
    assign queue_last[entry] = entry_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (output_free & from_queue) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + COUNT_BITS'(push) - COUNT_BITS'(output_free & from_queue);
      if (output_free) begin
        out_valid <= from_queue | fetch_valid;
      end
    end
  end

  logic output_enable;
  logic output_clk;

  assign output_enable = output_load | reset;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      out_data <= '0;
      out_last <= 1'b0;
    end else if (from_queue) begin
      out_data <= queue_data[64*queue_head +: 64];
      out_last <= queue_last[queue_head];
    end else begin
      out_data <= fetch_data;
      out_last <= fetch_last;
    end
  end

  assign busy = ~sram_empty | (overflow_count != 2'd0) | fetch_valid | from_queue | out_valid;

endmodule
