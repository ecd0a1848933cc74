// Self-checking top-level testbench of molonglo
`timescale 1ns/1ps

module molonglo_tb;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_TENSORS = 256;
  localparam int MAX_GROUPS = 4096;
  localparam int MAX_SENDS = 1024;
  localparam int HISTORY = 4096;
  localparam int MAX_FAILS = 12;
  localparam int LATENCY = 39;
  localparam int LANES = 6;
  localparam int STALL_CYCLES = 512;

  // Frame of the reader (specification, Frame, Timing of one group, Line stager
  // and Output FIFO): 16 offsets, slots at offsets 0, 4 and 8, the cycle ending
  // at edge d+2 at offset 14 after a clk reset, a group's first word released at
  // edge 37 and written to the FIFO at edge 33 (block 0), the stall register
  // rising once the SRAMs and overflow registers hold 512 words, three words
  // outside them (the two-word queue and the output register)
  localparam int FRAME = 16;
  localparam int SLOTS = 3;
  localparam int SLOT_CYCLES = 4;
  localparam int OFFSET_AT_D2 = 14;
  localparam int FIFO_WRITE_EDGE = 33;
  localparam int RELEASE_EDGE = 37;
  localparam int FREEZE_WORDS = 512;
  localparam int WORDS_OUTSIDE_SRAM = 3;

  // clk edges after the clk_reg edge of an ENABLE write: first that can accept, first from which
  // in_ready must be high, first that refuses
  localparam int ENABLE_RISE_FIRST = 5;
  localparam int ENABLE_RISE_LAST = 6;
  localparam int ENABLE_FALL_EDGE = 5;

  localparam logic [1:0] CTRL = 2'd0;
  localparam logic [1:0] STATUS = 2'd1;
  localparam logic [1:0] INFO = 2'd2;
  localparam logic [1:0] SPARE = 2'd3;

  // send states
  localparam int WAITING = 0;
  localparam int STARTED = 1;
  localparam int DONE = 2;
  localparam int LOST = 3;

  // run options
  string test_name = "workload";
  string case_option = "";
  int seed = 1;
  real clk_period = 1.176;
  real reg_period = 10.0;
  real reg_phase = 5.0;
  real watchdog_us = 200.0;

  // ports
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_last = 1'b0;
  logic [127:0] in_data = '0;
  logic out_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [1:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire in_ready;
  wire out_valid;
  wire out_last;
  wire [63:0] out_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [8:0] scan_out;

  molonglo dut (
    .clk       (clk),
    .clk_reg   (clk_reg),
    .rst_n     (rst_n),
    .rst_reg_n (rst_reg_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_last   (in_last),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_last  (out_last),
    .out_data  (out_data),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Verdict

  int fail_count = 0;
  longint cycle = 0;
  longint reg_cycle = 0;

  function automatic void stop_run();
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d check(s) failed in run %s", fail_count, test_name);
    $finish;
  endfunction

  function automatic void fail(string reason);
    fail_count++;
    $display("BENCH FAIL %s (clk edge %0d, %0.3f ns)", reason, cycle, $realtime);
    if (fail_count >= MAX_FAILS) begin
      $display("stopping after %0d failures", fail_count);
      stop_run();
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Pseudo-random numbers, repeatable for a seed

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Case tables

  logic [131:0] beat_memory [MAX_BEATS];
  logic [67:0] word_memory [MAX_WORDS];
  logic [95:0] tensor_memory [MAX_TENSORS];
  logic [39:0] group_memory [MAX_GROUPS];
  logic [95:0] count_memory [1];
  string loaded_case = "";
  int tensor_count = 0;
  int beat_count = 0;
  int word_count = 0;
  int group_count = 0;
  int tensor_rate [MAX_TENSORS];
  int tensor_width [MAX_TENSORS];
  int tensor_first_beat [MAX_TENSORS];
  int tensor_beats [MAX_TENSORS];
  int tensor_first_word [MAX_TENSORS];
  int tensor_words [MAX_TENSORS];
  int group_of_beat [MAX_BEATS];
  int group_of_word [MAX_WORDS];

  // the block that completes each word (its group, column pair and which block
  // of the pair), and the words that each group completes
  int word_group [MAX_WORDS];
  int word_pair [MAX_WORDS];
  int word_odd [MAX_WORDS];
  int group_tensor [MAX_GROUPS];
  int group_first_done [MAX_GROUPS];
  int group_last_done [MAX_GROUPS];

  task automatic load_case(string name);
    string base;
    int last_beat;
    int first_word;
    base = {"tests/cases/", name};
    loaded_case = name;
    count_memory[0] = '0;
    $readmemh({base, "_count.hex"}, count_memory);
    tensor_count = int'(count_memory[0][95:72]);
    beat_count = int'(count_memory[0][71:48]);
    word_count = int'(count_memory[0][47:24]);
    group_count = int'(count_memory[0][23:0]);
    if (tensor_count < 1 || tensor_count > MAX_TENSORS || beat_count < 1 || beat_count > MAX_BEATS ||
        word_count < 1 || word_count > MAX_WORDS || group_count < 1 || group_count > MAX_GROUPS) begin
      fail($sformatf("case %s: unusable counts (%0d tensors, %0d beats, %0d words, %0d groups)",
                     name, tensor_count, beat_count, word_count, group_count));
      stop_run();
    end

    // all ones marks a line that the file did not supply
    for (int i = 0; i < MAX_BEATS; i++) begin
      beat_memory[i] = '1;
      group_of_beat[i] = -1;
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      word_memory[i] = '1;
      group_of_word[i] = -1;
    end
    for (int i = 0; i < MAX_TENSORS; i++)
      tensor_memory[i] = '1;
    for (int i = 0; i < MAX_GROUPS; i++)
      group_memory[i] = '1;
    $readmemh({base, "_in.hex"}, beat_memory);
    $readmemh({base, "_out.hex"}, word_memory);
    $readmemh({base, "_tensor.hex"}, tensor_memory);
    $readmemh({base, "_group.hex"}, group_memory);
    if (beat_memory[beat_count - 1][131:129] != 0 || word_memory[word_count - 1][67:65] != 0 ||
        tensor_memory[tensor_count - 1] == '1 || group_memory[group_count - 1] == '1)
      fail($sformatf("case %s: a file is shorter than its count line", name));

    // tensors
    for (int t = 0; t < tensor_count; t++) begin
      tensor_rate[t] = int'(tensor_memory[t][95:92]);
      tensor_width[t] = int'(tensor_memory[t][91:80]);
      tensor_first_beat[t] = int'(tensor_memory[t][79:60]);
      tensor_beats[t] = int'(tensor_memory[t][59:40]);
      tensor_first_word[t] = int'(tensor_memory[t][39:20]);
      tensor_words[t] = int'(tensor_memory[t][19:0]);
      if (tensor_beats[t] < 1 || tensor_first_beat[t] + tensor_beats[t] > beat_count ||
          tensor_words[t] < 1 || tensor_first_word[t] + tensor_words[t] > word_count) begin
        fail($sformatf("case %s: tensor %0d lies outside the beat or word file", name, t));
        stop_run();
      end
      for (int b = 0; b < tensor_beats[t]; b++)
        if (beat_memory[tensor_first_beat[t] + b][131:128] != ((b == tensor_beats[t] - 1) ? 4'd1 : 4'd0))
          fail($sformatf("case %s: tensor %0d has in_last wrong at beat %0d", name, t, b));
      if (word_memory[tensor_first_word[t] + tensor_words[t] - 1][67:64] != 4'd1)
        fail($sformatf("case %s: tensor %0d has no out_last on its final word", name, t));
    end

    // groups
    for (int g = 0; g < group_count; g++) begin
      last_beat = int'(group_memory[g][39:20]);
      first_word = int'(group_memory[g][19:0]);
      if (last_beat >= beat_count || first_word >= word_count) begin
        fail($sformatf("case %s: group %0d points outside the files", name, g));
        stop_run();
      end
      group_of_beat[last_beat] = g;
      group_of_word[first_word] = g;
    end
    completing_blocks(name);
    $display("case %s: %0d tensors, %0d beats, %0d words, %0d groups",
             name, tensor_count, beat_count, word_count, group_count);
  endtask

  // Block j of a tensor (B = 16 x RATE bits) holds stream bits jB to jB+B-1,
  // so word k is complete with block min((64k+63)/B, last block): the block
  // that holds its last bit, or the tensor's last block for the padded word.
  function automatic void completing_blocks(string name);
    int g;
    int first_group;
    int groups;
    int per_group;
    int bits;
    int j;
    g = 0;
    for (int t = 0; t < tensor_count; t++) begin
      first_group = g;
      while (g < group_count && int'(group_memory[g][39:20]) < tensor_first_beat[t] + tensor_beats[t]) begin
        group_tensor[g] = t;
        group_first_done[g] = 1 << 30;
        group_last_done[g] = -1;
        g++;
      end
      groups = g - first_group;
      per_group = tensor_width[t] / 4;
      bits = 16 * tensor_rate[t];
      if (groups < 1) begin
        fail($sformatf("case %s: tensor %0d has no group", name, t));
        continue;
      end
      for (int k = 0; k < tensor_words[t]; k++) begin
        int w;
        w = tensor_first_word[t] + k;
        j = (64 * k + 63) / bits;
        if (j > groups * per_group - 1)
          j = groups * per_group - 1;
        word_group[w] = first_group + j / per_group;
        word_pair[w] = (j % per_group) / 2;
        word_odd[w] = j % 2;
        if (w < group_first_done[word_group[w]])
          group_first_done[word_group[w]] = w;
        group_last_done[word_group[w]] = w;
      end
    end
    if (g != group_count)
      fail($sformatf("case %s: %0d groups lie outside the tensors", name, group_count - g));
  endfunction

  function automatic int longest_tensor();
    int best = 0;
    for (int t = 1; t < tensor_count; t++)
      if (tensor_beats[t] > tensor_beats[best])
        best = t;
    return best;
  endfunction

  function automatic int shortest_tensor();
    int best = 0;
    for (int t = 1; t < tensor_count; t++)
      if (tensor_beats[t] < tensor_beats[best])
        best = t;
    return best;
  endfunction

  // ---------------------------------------------------------------------------
  // Frame of the reader, as the bench keeps it
  //
  // The frame is 16 cycles with three slots of four cycles at offsets 0 to 3,
  // 4 to 7 and 8 to 11. With d the first clk edge at which rst_n is sampled high,
  // the synchronized reset acts up to edge d+1, and the cycle after it (the cycle
  // that ends at edge d+2) has offset 14. While the frame has not been frozen,
  // the cycle that ends at edge c therefore has offset (c - d + 12) mod 16, and
  // the slot that starts in that cycle has number 3 x ((c - d + 12) / 16) +
  // offset / 4, counting from the reset on.
  //
  // Slot rule: if the previous group's first pair took slot s and it had P =
  // WIDTH/8 pairs, a group's last beat transfers only at an edge c at offset 14,
  // 2 or 6 whose slot, starting at c+2, is s' >= s + P, and it transfers at the
  // first such edge at which it is offered and nothing else holds it. Its first
  // pair then takes slot s'. The first group after a clk reset may take any slot.
  //
  // No freeze since the clk reset: the bench does not look inside the design.
  // The stall register rises only when the SRAMs and the overflow registers hold
  // 512 words (Freeze), and they hold no more than the words in the FIFO. While
  // the frame runs, the bench knows the edge at which each word is written to
  // the FIFO (edge 33 of block 0, pairs in their slots), and so the words in the
  // FIFO after each edge: those written and not yet transferred. While that
  // count stays below 512, no freeze can start at the next edge, and the frame
  // runs on. So the frame is known (frame_known) from a clk reset until the
  // count first reaches 512, and the bench then checks the slot rule at every
  // edge and the edge at which every word transfers.

  bit frame_known = 1'b1;
  longint next_slot_min = 0;
  longint word_write_edge [$];
  int words_written = 0;
  longint group_slot [longint];
  longint group_last [longint];
  int pacing_groups = 0;
  int timed_words = 0;
  int slot_use [SLOTS] = '{0, 0, 0};
  int rate3_slot_use [SLOTS] = '{0, 0, 0};

  // group ends logged for the throughput figures
  longint log_edge [$];
  int log_pairs [$];

  // the edge of each group's last read (the fourth read of its last pair), in
  // the order of the groups since the clk reset
  longint read_end_edge [$];

  // the pacing of the beat offered at this edge, taken before its transfer
  bit now_known = 1'b0;
  bit now_expected = 1'b0;
  bit now_group_end = 1'b0;
  int now_position = -1;

  // A freeze known to be on: from the edge after which the bench's count of
  // words reached 512 in the SRAMs (see Freezes) to the first edge with
  // out_ready 1, no word can leave, so the pipeline stays frozen, and no
  // group's last beat may transfer (Freeze).
  longint frozen_from = -1;

  function automatic int frame_offset(longint c);
    return int'((c - clk_d + FRAME - 2 + OFFSET_AT_D2) % FRAME);
  endfunction

  function automatic longint slot_number(longint c);
    longint k;
    k = c - clk_d + FRAME - 2 + OFFSET_AT_D2;
    return SLOTS * (k / FRAME) + (k % FRAME) / SLOT_CYCLES;
  endfunction

  function automatic longint slot_start(longint n);
    return clk_d + 2 - OFFSET_AT_D2 - FRAME + FRAME * (n / SLOTS) + SLOT_CYCLES * (n % SLOTS);
  endfunction

  // a group's last beat may transfer at edge c: c leads a free slot by two edges
  function automatic bit slot_edge(longint c);
    int offset;
    offset = frame_offset(c + 2);
    return offset % SLOT_CYCLES == 0 && offset / SLOT_CYCLES < SLOTS && slot_number(c + 2) >= next_slot_min;
  endfunction

  // FIFO write of block 2c+odd of a group whose first pair took slot s, counted
  // from the group's last beat: pair c is read in slot s + c
  function automatic longint write_delay(longint s, int pair, int odd);
    return FIFO_WRITE_EDGE + (slot_start(s + pair) - slot_start(s)) + 2 * odd;
  endfunction

  // ENABLE has been 1 at the data path long enough that a first beat must be taken
  function automatic bit enable_steady();
    if (cycle < clk_d + 6 || (cycle >= uncertain_from && cycle <= uncertain_to))
      return 1'b0;
    for (int k = 0; k <= ENABLE_RISE_LAST - 1; k++)
      if (!edge_enable[slot(cycle - k)])
        return 1'b0;
    return 1'b1;
  endfunction

  // What in_ready must be at this edge for the beat offered (or, with in_valid
  // at 0, for the beat that in_last and the position would make): 1 for a beat
  // that does not end a group, the slot rule for one that does. known is 0
  // where the interface leaves in_ready open: in reset, before d+6, or with
  // no tensor in progress and ENABLE not settled at 1.
  function automatic void pacing_expect(output bit known, output bit expected, output bit group_end);
    int width;
    known = 1'b0;
    expected = 1'b0;
    group_end = sampled_in_last === 1'b1;
    if (sampled_rst_n !== 1'b1 || cycle < clk_d + 6)
      return;
    if (tensor_in_progress) begin
      width = tensor_width[send_tensor[send_head]];
      if ((beat_offset + 1) % (width / 2) == 0)
        group_end = 1'b1;
    end else if (!enable_steady()) begin
      return;
    end
    known = 1'b1;
    expected = group_end ? slot_edge(cycle) : 1'b1;
  endfunction

  // position of the offered beat in its group, -1 between tensors
  function automatic int beat_in_group();
    if (!tensor_in_progress)
      return -1;
    return beat_offset % (tensor_width[send_tensor[send_head]] / 2);
  endfunction

  function automatic void check_pacing();
    bit known;
    bit expected;
    bit group_end;
    int position;
    string what;
    pacing_expect(known, expected, group_end);
    if (!known || sampled_in_ready === expected)
      return;
    what = (sampled_in_valid === 1'b1) ? "offered" : "not offered, in_valid 0";

    // The writer is never frozen (Freeze): a beat that neither ends a group nor
    // is the second of a group (whose first may wait in the input register for
    // an SRAM after a freeze) is taken whenever offered, frozen or not.
    position = beat_in_group();
    if (!group_end && position != 1 && sampled_in_ready !== 1'b1) begin
      fail($sformatf("in_ready 0 at edge d+%0d (frame offset %0d) for beat %0d of a group, which does not end it (%s)",
                     cycle - clk_d, frame_offset(cycle), position < 0 ? 0 : position, what));
      return;
    end
    if (!frame_known)
      return;
    if (!group_end)
      fail($sformatf("in_ready 0 at edge d+%0d (frame offset %0d) for the second beat of a group, with no freeze since the reset (%s)",
                     cycle - clk_d, frame_offset(cycle), what));
    else if (expected)
      fail($sformatf("a group's last beat held at edge d+%0d (frame offset %0d), whose slot %0d is free (earliest %0d) (%s)",
                     cycle - clk_d, frame_offset(cycle), slot_number(cycle + 2), next_slot_min, what));
    else if (sampled_in_valid === 1'b1)
      fail($sformatf("a group's last beat transferred at edge d+%0d (frame offset %0d), not two edges before a free slot (slot %0d, earliest %0d)",
                     cycle - clk_d, frame_offset(cycle), slot_number(cycle + 2), next_slot_min));
    else
      fail($sformatf("in_ready 1 at edge d+%0d (frame offset %0d) with in_last 1, not two edges before a free slot (%s)",
                     cycle - clk_d, frame_offset(cycle), what));
  endfunction

  // at the transfer of a group's last beat: its slot, the next group's earliest
  // slot, and the FIFO write edges of the words that its blocks complete
  function automatic void note_group_end(int send, int g, int t);
    longint key;
    longint first_slot;
    int pairs;
    key = group_key(send, g);
    pairs = tensor_width[t] / 8;
    first_slot = slot_number(cycle + 2);
    log_edge.push_back(cycle);
    log_pairs.push_back(pairs);
    for (int w = group_first_done[g]; w <= group_last_done[g]; w++)
      word_write_edge.push_back(cycle + write_delay(first_slot, word_pair[w], word_odd[w]));
    // the frame as it would run without a freeze; long_stall reads it after one
    next_slot_min = first_slot + pairs;
    read_end_edge.push_back(slot_start(first_slot + pairs - 1) + SLOT_CYCLES - 1);
    if (frame_known) begin
      group_slot[key] = first_slot;
      group_last[key] = cycle;
      pacing_groups++;
      slot_use[int'(first_slot % SLOTS)]++;
      if (tensor_rate[t] == 3 && tensor_width[t] == 16)
        rate3_slot_use[int'(first_slot % SLOTS)]++;
    end
  endfunction

  // Words in the FIFO after this edge: those whose predicted write edge has
  // passed and that have not transferred (the FIFO write edges follow the
  // word order). While no freeze has occurred the prediction holds, so while
  // this count stays below 512 no freeze can occur at the next edge either.
  function automatic void count_written();
    while (words_written < word_write_edge.size() && word_write_edge[words_written] <= cycle)
      words_written++;
    if (frame_known && words_written >= FREEZE_WORDS) begin
      frame_known = 1'b0;
      $display("frame: %0d words in the FIFO after edge d+%0d, so a freeze is possible; slot and word timing unchecked until the next clk reset",
               words_written, cycle - clk_d);
    end
  endfunction

  // the slot rule may hold in_ready at 0 at this edge
  function automatic bit pace_may_hold();
    bit known;
    bit expected;
    bit group_end;
    pacing_expect(known, expected, group_end);
    return group_end && (!frame_known || !slot_edge(cycle));
  endfunction

  // Release of output words (Output FIFO): the word holding a group's first bit
  // is released at edge 37 after the group's last beat, every other word one
  // edge after its FIFO write, and not before the word ahead of it. A released
  // word enters the output register at the next edge and transfers at the first
  // edge after that with out_ready 1, one word per edge at most.
  function automatic void check_word_time(int word, int send);
    int g;
    longint key;
    longint released;
    longint due;
    longint late;
    if (!frame_known)
      return;
    key = group_key(send, word_group[word]);
    if (!group_last.exists(key))
      return;
    released = group_last[key] + write_delay(group_slot[key], word_pair[word], word_odd[word]) + 1;
    g = group_of_word[word];
    if (g >= 0) begin
      key = group_key(send, g);
      if (!group_last.exists(key))
        return;
      if (released > group_last[key] + RELEASE_EDGE)
        fail($sformatf("bench: word %0d of case %s is complete only at edge %0d after its group's last beat",
                       word, loaded_case, released - 1 - group_last[key]));
      released = group_last[key] + RELEASE_EDGE;
    end
    due = released + 2;
    if (words_since_reset > 0 && last_word_edge + 1 > due)
      due = last_word_edge + 1;
    if (cycle - due >= HISTORY)
      return;
    timed_words++;
    late = -1;
    for (longint c = due; c < cycle && late < 0; c++)
      if (edge_out_ready[slot(c)])
        late = c;
    if (cycle < due)
      fail($sformatf("word %0d of case %s (send %0d) transferred at edge d+%0d, before edge d+%0d when it is due",
                     word, loaded_case, send, cycle - clk_d, due - clk_d));
    else if (late >= 0)
      fail($sformatf("word %0d of case %s (send %0d) transferred at edge d+%0d, due at d+%0d with out_ready 1",
                     word, loaded_case, send, cycle - clk_d, late - clk_d));
  endfunction

  // ---------------------------------------------------------------------------
  // Source: tensors queued as sends, streamed beat by beat

  int send_tensor [MAX_SENDS];
  int send_status [MAX_SENDS];
  bit send_cleared [MAX_SENDS];
  longint send_first_edge [MAX_SENDS];
  longint send_last_edge [MAX_SENDS];
  int send_count = 0;
  int send_head = 0;
  int beat_offset = 0;
  bit presenting = 1'b0;
  bit tensor_in_progress = 1'b0;

  // 0 no gaps, 1 random gaps, 2 idle cycles before each group's last beat,
  // 3 one gap of gap_length cycles, from the next cycle at frame offset gap_offset
  int gap_mode = 0;
  int gap_percent = 0;
  int gap_longest = 1;
  int gap_before_last = 1;
  int gap_left = 0;
  bit source_pause = 1'b0;
  bit gap_armed = 1'b0;
  int gap_offset = 0;
  int gap_length = 1;

  // sink
  int ready_percent = 100;
  bit sink_hold = 1'b0;

  function automatic int queue_send(int tensor, bit cleared);
    if (send_count >= MAX_SENDS) begin
      fail("bench: too many sends queued");
      stop_run();
    end
    send_tensor[send_count] = tensor;
    send_status[send_count] = WAITING;
    send_cleared[send_count] = cleared;
    send_first_edge[send_count] = -1;
    send_last_edge[send_count] = -1;
    send_count++;
    return send_count - 1;
  endfunction

  function automatic void queue_all(bit cleared);
    int unused;
    for (int t = 0; t < tensor_count; t++)
      unused = queue_send(t, cleared);
  endfunction

  // the next send whose first beat has not transferred
  function automatic int next_start();
    if (send_head < send_count && send_status[send_head] == STARTED)
      return send_head + 1;
    return send_head;
  endfunction

  function automatic int beats_queued();
    int total = 0;
    for (int s = send_head; s < send_count; s++)
      total += tensor_beats[send_tensor[s]];
    return total - beat_offset;
  endfunction

  function automatic int next_gap();
    int b;
    if (gap_mode == 1)
      return (int'(next_random() % 100) < gap_percent) ? pick(1, gap_longest) : 0;
    if (gap_mode == 2 && send_head < send_count) begin
      b = tensor_first_beat[send_tensor[send_head]] + beat_offset;
      return (group_of_beat[b] >= 0) ? gap_before_last : 0;
    end
    return 0;
  endfunction

  // inputs change a quarter period after the edge at which they were decided
  function automatic void drive_source();
    int b;
    if (presenting)
      return;
    in_valid = 1'b0;
    in_last = next_random() % 2 == 0;
    in_data = {next_random(), next_random(), next_random(), next_random()};
    if (gap_mode == 3 && gap_armed && frame_known && cycle + 1 >= clk_d + 2 && frame_offset(cycle + 1) == gap_offset) begin
      gap_left = gap_length;
      gap_armed = 1'b0;
    end
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    if (source_pause || send_head >= send_count || !send_cleared[send_head])
      return;
    b = tensor_first_beat[send_tensor[send_head]] + beat_offset;
    in_valid = 1'b1;
    in_last = beat_memory[b][128];
    in_data = beat_memory[b][127:0];
    presenting = 1'b1;
  endfunction

  function automatic void drive_sink();
    if (sink_hold)
      out_ready = 1'b0;
    else if (ready_percent >= 100)
      out_ready = 1'b1;
    else
      out_ready = int'(next_random() % 100) < ready_percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Clock-side monitor state

  event sampled;
  logic sampled_rst_n = 1'b0;
  logic sampled_in_valid = 1'b0;
  logic sampled_in_last = 1'b0;
  logic sampled_in_ready = 1'b0;
  logic sampled_out_valid = 1'b0;
  logic sampled_out_ready = 1'b0;
  logic sampled_out_last = 1'b0;
  logic [63:0] sampled_out_data = '0;
  bit started_up = 1'b0;

  realtime edge_time [HISTORY];
  bit edge_in_ready [HISTORY];
  bit edge_in_valid [HISTORY];
  bit edge_enable [HISTORY];
  bit edge_out_ready [HISTORY];

  // the beat offered, or the one that in_last and the position would make with
  // in_valid at 0, ends a group, and the slot rule may hold it at this edge
  bit edge_pace_hold [HISTORY];

  // resets
  bit rst_n_before = 1'b0;
  longint clk_d = 0;
  int clk_low_edges = 0;
  int clk_resets = 0;

  // first beats and ENABLE, seen at the data path
  longint uncertain_from = -1;
  longint uncertain_to = -1;
  longint edge_after_take = -1;
  bit take_for_clk = 1'b0;

  // transfers
  longint beats_moved = 0;
  longint words_moved = 0;
  longint beat_log [MAX_BEATS];
  int beat_log_count = 0;
  longint last_group_end = -1;
  int expect_word [$];
  int expect_send [$];
  longint quiet_output = 0;

  // latency
  longint group_edge [longint];
  longint last_ready_low = -1;
  bit ready_low_since_reset = 1'b0;
  bit ready_low_ever = 1'b0;
  longint last_word_edge = -1;
  longint words_since_reset = 0;
  int latency_max = -1;
  int latency_min = 1 << 30;
  int latency_checked = 0;
  int latency_skipped = 0;

  // output hold
  bit hold_pending = 1'b0;
  logic [63:0] hold_data = '0;
  logic hold_last = 1'b0;

  // busy as the bench sees it
  bit busy_state = 1'b0;
  realtime busy_change = 0.0;

  function automatic int slot(longint edge_number);
    return int'(edge_number % HISTORY);
  endfunction

  function automatic longint group_key(int send, int group);
    return (longint'(send) << 20) | longint'(group);
  endfunction

  function automatic bit enable_allowed();
    return cycle >= clk_d + 6 && edge_enable[slot(cycle - (ENABLE_RISE_FIRST - 1))] &&
           edge_enable[slot(cycle - (ENABLE_FALL_EDGE - 1))];
  endfunction

  function automatic void discard_after_reset();
    expect_word.delete();
    expect_send.delete();
    group_edge.delete();
    if (send_head < send_count && send_status[send_head] == STARTED) begin
      send_status[send_head] = LOST;
      send_head++;
      beat_offset = 0;
      presenting = 1'b0;
    end
    tensor_in_progress = 1'b0;
    hold_pending = 1'b0;
    ready_low_since_reset = 1'b0;
    words_since_reset = 0;
    gap_left = 0;
    clk_resets++;
    frame_known = 1'b1;
    next_slot_min = 0;
    word_write_edge.delete();
    words_written = 0;
    group_slot.delete();
    group_last.delete();
    read_end_edge.delete();
    frozen_from = -1;
  endfunction

  function automatic void watch_reset();
    if (sampled_rst_n !== 1'b1) begin
      clk_low_edges++;
      if (sampled_in_ready !== 1'b0)
        fail("in_ready is not 0 while rst_n is low");
      if (sampled_out_valid !== 1'b0)
        fail("out_valid is not 0 while rst_n is low");
      if (rst_n_before)
        discard_after_reset();
    end else begin
      if (!rst_n_before) begin
        clk_d = cycle;
        clk_low_edges = 0;
      end
      if (cycle <= clk_d + 5 && sampled_in_ready === 1'b1)
        fail($sformatf("in_ready high at edge d+%0d after rst_n rose (expected from d+6)", cycle - clk_d));
      if (cycle <= clk_d + 1 && sampled_out_valid === 1'b1)
        fail($sformatf("out_valid high at edge d+%0d while the synchronized reset acts", cycle - clk_d));
    end
    rst_n_before = sampled_rst_n === 1'b1;
  endfunction

  function automatic void watch_input();
    int s;
    int t;
    int b;
    int g;
    if (sampled_rst_n !== 1'b1)
      return;
    if (started_up && $isunknown(sampled_in_ready))
      fail("in_ready is unknown");
    check_pacing();
    if (!(sampled_in_valid === 1'b1 && sampled_in_ready === 1'b1))
      return;
    if (!presenting || send_head >= send_count) begin
      fail("bench: a beat transferred that the source did not present");
      return;
    end
    s = send_head;
    t = send_tensor[s];
    b = tensor_first_beat[t] + beat_offset;

    // first beat of a tensor
    if (beat_offset == 0) begin
      if (!enable_allowed() && !(cycle >= uncertain_from && cycle <= uncertain_to))
        fail($sformatf("first beat of a tensor accepted while ENABLE is 0 at the data path (send %0d)", s));
      send_status[s] = STARTED;
      send_first_edge[s] = cycle;
      tensor_in_progress = 1'b1;
      for (int w = 0; w < tensor_words[t]; w++) begin
        expect_word.push_back(tensor_first_word[t] + w);
        expect_send.push_back(s);
      end
    end

    beats_moved++;
    if (beat_log_count < MAX_BEATS) begin
      beat_log[beat_log_count] = cycle;
      beat_log_count++;
    end
    g = group_of_beat[b];
    if (g >= 0 && frozen_from >= 0 && cycle > frozen_from)
      fail($sformatf("a group's last beat transferred at edge d+%0d, %0d edges into a freeze with out_ready held at 0",
                     cycle - clk_d, cycle - frozen_from));
    if (g >= 0) begin
      group_edge[group_key(s, g)] = cycle;
      last_group_end = cycle;
      note_group_end(s, g, t);
    end
    beat_offset++;
    presenting = 1'b0;
    if (beat_offset == tensor_beats[t]) begin
      send_status[s] = DONE;
      send_last_edge[s] = cycle;
      send_head++;
      beat_offset = 0;
      tensor_in_progress = 1'b0;
    end
    gap_left = next_gap();
  endfunction

  function automatic void check_latency(int word, int send);
    int g;
    longint key;
    longint latency;
    bit quiet;
    g = group_of_word[word];
    if (g < 0)
      return;
    key = group_key(send, g);
    if (!group_edge.exists(key)) begin
      fail($sformatf("word %0d of group %0d left before the group's last beat transferred", word, g));
      return;
    end
    latency = cycle - group_edge[key];

    // a stall can delay a group only through out_ready low since its last beat or a backlog ahead of it
    quiet = last_ready_low < group_edge[key] &&
            (!ready_low_since_reset || words_since_reset == 0 || last_word_edge < group_edge[key] + LATENCY);
    if (quiet) begin
      latency_checked++;
      if (latency > latency_max)
        latency_max = int'(latency);
      if (latency < latency_min)
        latency_min = int'(latency);
      if (latency != LATENCY)
        fail($sformatf("latency of group %0d (case %s, send %0d) is %0d edges, expected %0d",
                       g, loaded_case, send, latency, LATENCY));
    end else begin
      latency_skipped++;
    end
    group_edge.delete(key);
  endfunction

  function automatic void watch_output();
    int word;
    int send;
    logic [67:0] expected;
    bit moved;
    if (sampled_rst_n !== 1'b1)
      return;
    if (started_up && $isunknown(sampled_out_valid))
      fail("out_valid is unknown");
    if (sampled_out_valid === 1'b1 && $isunknown({sampled_out_last, sampled_out_data}))
      fail("out_data or out_last unknown while out_valid is 1");

    // a word offered and not taken stays
    if (hold_pending) begin
      if (sampled_out_valid !== 1'b1)
        fail("out_valid fell while out_ready was 0");
      else if (sampled_out_data !== hold_data || sampled_out_last !== hold_last)
        fail($sformatf("out_data or out_last changed while out_valid & !out_ready (%h to %h)",
                       hold_data, sampled_out_data));
    end
    if (sampled_out_valid === 1'b1 && expect_word.size() == 0)
      fail($sformatf("out_valid with no word expected (out_data %h, out_last %0b)", sampled_out_data, sampled_out_last));

    moved = sampled_out_valid === 1'b1 && sampled_out_ready === 1'b1;
    if (moved && expect_word.size() > 0) begin
      word = expect_word.pop_front();
      send = expect_send.pop_front();
      expected = word_memory[word];
      if (sampled_out_data !== expected[63:0] || sampled_out_last !== expected[64])
        fail($sformatf("word %0d of case %s (send %0d): got %0b %h, expected %0b %h",
                       word, loaded_case, send, sampled_out_last, sampled_out_data, expected[64], expected[63:0]));
      check_latency(word, send);
      check_word_time(word, send);
      if (word_write_edge.size() > 0) begin
        void'(word_write_edge.pop_front());
        if (words_written > 0)
          words_written--;
      end
      words_moved++;
      words_since_reset++;
      last_word_edge = cycle;
    end

    // words outstanding with nothing leaving
    if (!moved && expect_word.size() > 0 && !tensor_in_progress && sampled_out_ready === 1'b1)
      quiet_output++;
    else
      quiet_output = 0;
    if (quiet_output == 4000)
      fail($sformatf("no output word for 4000 edges with out_ready 1 and %0d words outstanding", expect_word.size()));

    if (sampled_out_ready === 1'b1)
      frozen_from = -1;
    if (sampled_out_ready !== 1'b1) begin
      last_ready_low = cycle;
      ready_low_since_reset = 1'b1;
      ready_low_ever = 1'b1;
    end
    hold_pending = sampled_out_valid === 1'b1 && sampled_out_ready !== 1'b1;
    hold_data = sampled_out_data;
    hold_last = sampled_out_last;
  endfunction

  function automatic void watch_busy();
    bit busy_now;
    busy_now = tensor_in_progress || expect_word.size() > 0;
    if (busy_now != busy_state) begin
      busy_state = busy_now;
      busy_change = $realtime;
    end
  endfunction

`ifdef INTERNAL_CHECKS
  // ---------------------------------------------------------------------------
  // Internal checks
  //
  // These name signals inside the design, so only the bench mutants build them
  // (+define+INTERNAL_CHECKS in tb/bench.mk). Sign-off runs this bench on flat
  // netlists and allows it the ports alone, so its own build leaves them out.

  localparam int GATES = 16 + 3 * LANES;

  wire frozen = dut.stall;
  wire clk_reset = dut.reset;
  wire [GATES-1:0] gate_open;
  wire [GATES-1:0] gate_due;
  string gate_name [GATES];
  bit gate_reported [GATES];
  longint gate_edges = 0;
  longint gate_openings = 0;

  `define GATE_OPEN(gate) (gate.enable | gate.test_enable)

  // A gate is open at an edge when its enable or test enable is 1 before the
  // edge, which is what the ICG latches in the low phase. It may open only
  // where its register takes a value: a reset, or the load that the unit's
  // valid flags call for.
  assign gate_open[0] = `GATE_OPEN(dut.u_block_float.u_second_gate);
  assign gate_due[0] = dut.u_block_float.pair_valid;
  assign gate_open[1] = `GATE_OPEN(dut.u_block_float.u_raw_gate);
  assign gate_due[1] = dut.u_block_float.pair_valid | (dut.u_block_float.second_due & ~frozen);
  assign gate_open[2] = `GATE_OPEN(dut.u_block_float.u_align_gate);
  assign gate_due[2] = dut.u_block_float.raw_valid & ~frozen;

  // transform stages, the last one the block bus
  for (genvar stage = 0; stage < 5; stage++) begin : g_stage_gate
    assign gate_open[3 + stage] = `GATE_OPEN(dut.u_block_transform.g_stage[stage].u_gate);
    if (stage == 0) begin : g_first
      assign gate_due[3] = dut.u_block_transform.aligned_valid & ~frozen;
    end else begin : g_next
      assign gate_due[3 + stage] = dut.u_block_transform.stage_valid[stage - 1] & ~frozen;
    end
  end

  // assembly buffer, rows 0 to 2
  for (genvar row = 0; row < 3; row++) begin : g_row_gate
    assign gate_open[8 + row] = `GATE_OPEN(dut.u_line_stager.g_row[row].u_row_gate);
    assign gate_due[8 + row] = (|dut.u_line_stager.issued) & ~frozen & (dut.u_line_stager.issued_row == 2'(row));
  end

  // packer
  assign gate_open[11] = `GATE_OPEN(dut.u_packer.u_select_gate);
  assign gate_due[11] = dut.result_valid & ~frozen;
  assign gate_open[12] = `GATE_OPEN(dut.u_packer.u_pack_gate);
  assign gate_due[12] = dut.u_packer.select_valid & ~frozen;

  // FIFO queue entries take a fetched word that cannot go straight to the
  // output register, and the output register takes a word when it is free
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry_gate
    assign gate_open[13 + entry] = `GATE_OPEN(dut.u_out_fifo.g_entry[entry].u_entry_gate);
    assign gate_due[13 + entry] = dut.u_out_fifo.fetch_valid &
                                  ((dut.u_out_fifo.out_valid & ~dut.u_out_fifo.out_ready) | (dut.u_out_fifo.queue_count != 0)) &
                                  (dut.u_out_fifo.queue_tail == 1'(entry));
  end
  assign gate_open[15] = `GATE_OPEN(dut.u_out_fifo.u_output_gate);
  assign gate_due[15] = (~dut.u_out_fifo.out_valid | dut.u_out_fifo.out_ready) &
                        ((dut.u_out_fifo.queue_count != 0) | dut.u_out_fifo.fetch_valid);

  // lanes: block register while loaded or coding, code buffer from the
  // header to the last plane, result register for its valid cycle and the
  // clear after it
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    assign gate_open[16 + 3 * lane] = `GATE_OPEN(dut.g_lane[lane].u_coder_lane.u_block_gate);
    assign gate_due[16 + 3 * lane] = (dut.lane_load[lane] | dut.g_lane[lane].u_coder_lane.active) & ~frozen;
    assign gate_open[17 + 3 * lane] = `GATE_OPEN(dut.g_lane[lane].u_coder_lane.u_code_gate);
    assign gate_due[17 + 3 * lane] = (dut.g_lane[lane].u_coder_lane.header_pending |
                                      (dut.g_lane[lane].u_coder_lane.emit_valid & ~dut.g_lane[lane].u_coder_lane.emit_last)) & ~frozen;
    assign gate_open[18 + 3 * lane] = `GATE_OPEN(dut.g_lane[lane].u_coder_lane.u_result_gate);
    assign gate_due[18 + 3 * lane] = ((dut.g_lane[lane].u_coder_lane.emit_valid & dut.g_lane[lane].u_coder_lane.emit_last) |
                                      dut.g_lane[lane].u_coder_lane.result_valid) & ~frozen;
  end

  `undef GATE_OPEN

  initial begin
    gate_name[0] = "u_block_float.u_second_gate";
    gate_name[1] = "u_block_float.u_raw_gate";
    gate_name[2] = "u_block_float.u_align_gate";
    for (int stage = 0; stage < 5; stage++)
      gate_name[3 + stage] = $sformatf("u_block_transform.g_stage[%0d].u_gate", stage);
    for (int row = 0; row < 3; row++)
      gate_name[8 + row] = $sformatf("u_line_stager.g_row[%0d].u_row_gate", row);
    gate_name[11] = "u_packer.u_select_gate";
    gate_name[12] = "u_packer.u_pack_gate";
    gate_name[13] = "u_out_fifo.g_entry[0].u_entry_gate";
    gate_name[14] = "u_out_fifo.g_entry[1].u_entry_gate";
    gate_name[15] = "u_out_fifo.u_output_gate";
    for (int lane = 0; lane < LANES; lane++) begin
      gate_name[16 + 3 * lane] = $sformatf("g_lane[%0d].u_coder_lane.u_block_gate", lane);
      gate_name[17 + 3 * lane] = $sformatf("g_lane[%0d].u_coder_lane.u_code_gate", lane);
      gate_name[18 + 3 * lane] = $sformatf("g_lane[%0d].u_coder_lane.u_result_gate", lane);
    end
  end

  // each gate is reported once, at the first edge it opens out of turn
  function automatic void watch_gates();
    if (!started_up)
      return;
    gate_edges++;
    for (int i = 0; i < GATES; i++) begin
      if (gate_open[i] !== 1'b1)
        continue;
      gate_openings++;
      if (clk_reset !== 1'b1 && gate_due[i] !== 1'b1 && !gate_reported[i]) begin
        gate_reported[i] = 1'b1;
        fail($sformatf("clock gate %s open at edge d+%0d, at which its register takes no value", gate_name[i], cycle - clk_d));
      end
    end
  endfunction

  // Pending copy of RATE and WIDTH: it may change only at an edge at which
  // the synchronized reset acts or the synchronized ENABLE rises.
  logic [3:0] pending_rate_before = '0;
  logic [5:0] pending_column_before = '0;
  bit pending_load_before = 1'b1;
  int pending_changes = 0;

  function automatic void watch_pending();
    logic [3:0] rate;
    logic [5:0] column;
    rate = dut.u_cfg_cross.pending_rate;
    column = dut.u_cfg_cross.pending_last_column;
    if (started_up && {rate, column} !== {pending_rate_before, pending_column_before}) begin
      if (pending_load_before)
        pending_changes++;
      else
        fail($sformatf("pending RATE and WIDTH changed from %0d and %0d to %0d and %0d at edge d+%0d, with no reset and no rising synchronized ENABLE",
                       pending_rate_before, 8 * (pending_column_before + 1), rate, 8 * (column + 1), cycle - 1 - clk_d));
    end
    pending_rate_before = rate;
    pending_column_before = column;
    pending_load_before = dut.u_cfg_cross.reset | (dut.u_cfg_cross.enable_sync & ~dut.u_cfg_cross.enable_seen);
  endfunction
`endif

  always @(posedge clk) begin
    cycle = cycle + 1;
    sampled_rst_n = rst_n;
    sampled_in_valid = in_valid;
    sampled_in_last = in_last;
    sampled_in_ready = in_ready;
    sampled_out_valid = out_valid;
    sampled_out_ready = out_ready;
    sampled_out_last = out_last;
    sampled_out_data = out_data;
    if (take_for_clk) begin
      edge_after_take = cycle;
      take_for_clk = 1'b0;
    end
    edge_time[slot(cycle)] = $realtime;
    edge_in_ready[slot(cycle)] = sampled_in_ready === 1'b1;
    edge_in_valid[slot(cycle)] = sampled_in_valid === 1'b1;
    edge_enable[slot(cycle)] = mirror_enable;
    edge_out_ready[slot(cycle)] = out_ready === 1'b1;
    edge_pace_hold[slot(cycle)] = pace_may_hold();
    watch_reset();
    pacing_expect(now_known, now_expected, now_group_end);
    now_position = beat_in_group();
    watch_input();
    watch_output();
    count_written();
    watch_busy();
`ifdef INTERNAL_CHECKS
    watch_gates();
    watch_pending();
`endif
    -> sampled;
  end

  always begin
    @(sampled);
    #(clk_period / 4.0);
    drive_source();
    drive_sink();
  end

  // ---------------------------------------------------------------------------
  // Register port

  event reg_sampled;
  event reg_taken;
  logic sampled_rst_reg_n = 1'b0;
  logic sampled_reg_ack = 1'b0;
  logic [31:0] sampled_reg_rdata = '0;
  bit rst_reg_before = 1'b0;
  longint reg_d = 0;
  int reg_low_edges = 0;

  // register model
  bit mirror_enable = 1'b0;
  int mirror_rate = 8;
  int mirror_width = 512;
  bit mirror_error = 1'b0;
  int enable_changes = 0;

  // request taken at the last edge
  bit take_pending = 1'b0;
  bit take_write = 1'b0;
  logic [1:0] take_address = '0;
  logic [31:0] take_expect = '0;
  logic [31:0] take_mask = '0;
  realtime take_time = 0.0;
  longint take_reg_cycle = -1;
  int take_total = 0;

  function automatic logic [31:0] ctrl_word(int rate, int width, bit enable);
    logic [31:0] value;
    value = '0;
    value[25:16] = width[9:0];
    value[11:8] = rate[3:0];
    value[0] = enable;
    return value;
  endfunction

  function automatic void apply_ctrl_write(logic [31:0] data);
    int rate;
    int width;
    bit in_range;
    bit accepted;
    bit enable_before;
    rate = int'(data[11:8]);
    width = int'(data[25:16]);
    enable_before = mirror_enable;
    in_range = rate >= 2 && rate <= 8 && width >= 8 && width <= 512 && width % 8 == 0;
    accepted = in_range && (!mirror_enable || (rate == mirror_rate && width == mirror_width));
    if (accepted) begin
      mirror_rate = rate;
      mirror_width = width;
    end else begin
      mirror_error = 1'b1;
    end
    if (!data[0])
      mirror_enable = 1'b0;
    else if (accepted)
      mirror_enable = 1'b1;
    if (mirror_enable != enable_before)
      enable_changes++;
  endfunction

  // BUSY crosses through two flops, so it is judged only after the bench state has held
  function automatic bit busy_settled();
    return ($realtime - busy_change) > 4.0 * reg_period && reg_cycle >= reg_d + 5;
  endfunction

  function automatic void predict_read(logic [1:0] address);
    take_mask = '1;
    take_expect = '0;
    case (address)
      CTRL: take_expect = ctrl_word(mirror_rate, mirror_width, mirror_enable);
      STATUS: begin
        take_expect[8] = mirror_error;
        take_expect[0] = busy_state;
        if (!busy_settled())
          take_mask[0] = 1'b0;
      end
      INFO: take_expect[3:0] = 4'(LANES);
      default: take_expect = '0;
    endcase
  endfunction

  function automatic string register_name(logic [1:0] address);
    case (address)
      CTRL: return "CTRL";
      STATUS: return "STATUS";
      INFO: return "INFO";
      default: return "address 3";
    endcase
  endfunction

  always @(posedge clk_reg) begin
    bit take;
    reg_cycle = reg_cycle + 1;
    sampled_rst_reg_n = rst_reg_n;
    sampled_reg_ack = reg_ack;
    sampled_reg_rdata = reg_rdata;

    // reset
    if (sampled_rst_reg_n !== 1'b1) begin
      reg_low_edges++;
      if (sampled_reg_ack !== 1'b0)
        fail("reg_ack is not 0 while rst_reg_n is low");
      if (rst_reg_before) begin
        // the data path sees ENABLE fall a few edges after the synchronized reset acts
        if (mirror_enable) begin
          uncertain_from = cycle + 1;
          uncertain_to = cycle + 30;
          enable_changes++;
        end
        mirror_enable = 1'b0;
        mirror_rate = 8;
        mirror_width = 512;
        mirror_error = 1'b0;
      end
      take_pending = 1'b0;
    end else if (!rst_reg_before) begin
      reg_d = reg_cycle;
      reg_low_edges = 0;
    end

    // acknowledge
    if (sampled_rst_reg_n === 1'b1) begin
      if (started_up && $isunknown(sampled_reg_ack))
        fail("reg_ack is unknown");
      if (sampled_reg_ack === 1'b1 && !take_pending)
        fail($sformatf("reg_ack without a request taken at the edge before (edge d+%0d of the register reset)",
                       reg_cycle - reg_d));
      if (sampled_reg_ack !== 1'b1 && take_pending)
        fail($sformatf("no reg_ack in the cycle after a request (write %0b) to %s was taken",
                       take_write, register_name(take_address)));
      if ((sampled_reg_ack !== 1'b1 || take_write) && sampled_reg_rdata !== '0)
        fail($sformatf("reg_rdata is %h outside the acknowledge of a read", sampled_reg_rdata));
      if (sampled_reg_ack === 1'b1 && take_pending && !take_write &&
          (sampled_reg_rdata & take_mask) !== (take_expect & take_mask))
        fail($sformatf("read of %s gave %h, expected %h (mask %h)",
                       register_name(take_address), sampled_reg_rdata, take_expect, take_mask));
    end

    // take
    take = sampled_rst_reg_n === 1'b1 && reg_req && sampled_reg_ack !== 1'b1 && reg_cycle >= reg_d + 2;
    if (take) begin
      take_write = reg_write;
      take_address = reg_addr;
      if (!reg_write)
        predict_read(reg_addr);
      else if (reg_addr == CTRL)
        apply_ctrl_write(reg_wdata);
      else if (reg_addr == STATUS && reg_wdata[8])
        mirror_error = 1'b0;
      take_time = $realtime;
      take_reg_cycle = reg_cycle;
      take_total++;
      take_for_clk = 1'b1;
    end
    take_pending = take;
    rst_reg_before = sampled_rst_reg_n === 1'b1;
    if (take)
      -> reg_taken;
    -> reg_sampled;
  end

  bit reg_port_busy = 1'b0;
  realtime reg_free_time = -1.0;

  task automatic reg_access(input bit write, input logic [1:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit aborted, input bit through_reset);
    int waited;
    while (reg_port_busy)
      @(reg_sampled);
    reg_port_busy = 1'b1;

    // a request follows the previous one without a gap when it comes in the same instant
    if ($realtime != reg_free_time) begin
      @(reg_sampled);
      #(reg_period / 4.0);
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    aborted = 1'b0;
    read_data = '0;
    waited = 0;
    forever begin
      @(reg_sampled);
      waited++;
      if (sampled_reg_ack === 1'b1)
        break;
      if (sampled_rst_reg_n !== 1'b1 && !through_reset) begin
        aborted = 1'b1;
        break;
      end
      if (waited > 40 && sampled_rst_reg_n === 1'b1) begin
        fail($sformatf("register request to %s not acknowledged in 40 cycles", register_name(address)));
        aborted = 1'b1;
        break;
      end
    end
    read_data = sampled_reg_rdata;
    #(reg_period / 4.0);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    reg_free_time = $realtime;
    reg_port_busy = 1'b0;
  endtask

  task automatic write_register(logic [1:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit aborted;
    reg_access(1'b1, address, data, unused, aborted, 1'b0);
  endtask

  task automatic read_register(logic [1:0] address, output logic [31:0] data);
    bit aborted;
    reg_access(1'b0, address, 32'h0, data, aborted, 1'b0);
  endtask

  task automatic read_check(logic [1:0] address);
    logic [31:0] unused;
    read_register(address, unused);
  endtask

  // ---------------------------------------------------------------------------
  // Configuration manager: programs CTRL for the next tensor and clears it to start

  bit manager_on = 1'b0;
  bit manager_busy = 1'b0;
  int reconfigurations = 0;
  int overlapped_reconfigurations = 0;

  function automatic bit fields_match(int send);
    return mirror_enable && mirror_rate == tensor_rate[send_tensor[send]] && mirror_width == tensor_width[send_tensor[send]];
  endfunction

  task automatic manage_once();
    int s;
    int t;
    bit aborted;
    bit overlapped;
    logic [31:0] unused;
    s = next_start();
    if (s >= send_count)
      return;
    t = send_tensor[s];
    if (!fields_match(s)) begin
      overlapped = s > 0 && send_status[s - 1] == STARTED;

      // ENABLE 0 with the old fields, then ENABLE 1 with the new ones
      if (mirror_enable) begin
        reg_access(1'b1, CTRL, ctrl_word(mirror_rate, mirror_width, 1'b0), unused, aborted, 1'b0);
        if (aborted)
          return;
      end
      reg_access(1'b1, CTRL, ctrl_word(tensor_rate[t], tensor_width[t], 1'b1), unused, aborted, 1'b0);
      if (aborted || next_start() != s || !fields_match(s))
        return;
      reconfigurations++;
      if (overlapped && s > 0 && send_status[s - 1] == STARTED)
        overlapped_reconfigurations++;
    end
    send_cleared[s] = 1'b1;
    for (int k = s + 1; k < send_count && send_cleared[k - 1]; k++)
      if (tensor_rate[send_tensor[k]] == tensor_rate[t] && tensor_width[send_tensor[k]] == tensor_width[t])
        send_cleared[k] = 1'b1;
      else
        break;
  endtask

  task automatic manager_loop();
    forever begin
      @(reg_sampled);
      if (manager_on && sampled_rst_reg_n === 1'b1 && reg_cycle >= reg_d + 1 && !reg_port_busy) begin
        manager_busy = 1'b1;
        manage_once();
        manager_busy = 1'b0;
      end
    end
  endtask

  task automatic start_manager();
    manager_on = 1'b1;
  endtask

  task automatic hold_manager();
    manager_on = 1'b0;
    while (manager_busy)
      @(reg_sampled);
  endtask

  // ---------------------------------------------------------------------------
  // Waiting

  task automatic wait_edges(int count);
    repeat (count) @(sampled);
  endtask

  task automatic wait_idle(longint limit, string what);
    longint start;
    start = cycle;
    while (!(send_head >= send_count && expect_word.size() == 0)) begin
      @(sampled);
      if (cycle - start > limit) begin
        fail($sformatf("%s: not finished after %0d edges (send %0d of %0d, beat %0d, %0d words outstanding)",
                       what, limit, send_head, send_count, beat_offset, expect_word.size()));
        stop_run();
      end
    end
  endtask

  task automatic wait_beats(int count);
    longint target;
    longint start;
    target = beats_moved + count;
    start = cycle;
    while (beats_moved < target) begin
      @(sampled);
      if (cycle - start > 40 * count + 4000) begin
        fail($sformatf("input stopped: %0d of %0d beats in %0d edges", beats_moved - (target - count), count, cycle - start));
        stop_run();
      end
    end
  endtask

  // nothing offered at the output for a number of edges
  task automatic wait_output_quiet(int count);
    int quiet;
    longint start;
    quiet = 0;
    start = cycle;
    while (quiet < count) begin
      @(sampled);
      quiet = (sampled_out_valid === 1'b1) ? 0 : quiet + 1;
      if (cycle - start > 20000) begin
        fail("output did not drain");
        stop_run();
      end
    end
  endtask

  // the queue holds at least this many beats of a tensor
  function automatic void keep_fed(int tensor, int beats);
    int unused;
    while (beats_queued() < beats)
      unused = queue_send(tensor, 1'b0);
  endfunction

  // in_ready at edge first..rise-1 low and at rise high
  function automatic void expect_ready_rise(longint first, longint rise, string what);
    for (longint c = first; c < rise; c++)
      if (edge_in_ready[slot(c)])
        fail($sformatf("%s: in_ready high at edge %0d, expected first at edge %0d", what, c - first + 1, rise - first + 1));
    if (!edge_in_ready[slot(rise)] && !edge_pace_hold[slot(rise)])
      fail($sformatf("%s: in_ready low at edge %0d, expected high from there", what, rise - first + 1));
  endfunction

  // in_ready low from edge low_from to the last before the window, high at its end
  function automatic void expect_enable_rise(longint low_from, string what);
    longint first;
    first = edge_after_take;
    for (longint c = low_from; c < first + ENABLE_RISE_FIRST - 1; c++)
      if (edge_in_ready[slot(c)])
        fail($sformatf("%s: in_ready high at edge %0d after the ENABLE write, expected first at edge %0d or %0d",
                       what, c - first + 1, ENABLE_RISE_FIRST, ENABLE_RISE_LAST));
    if (!edge_in_ready[slot(first + ENABLE_RISE_LAST - 1)] && !edge_pace_hold[slot(first + ENABLE_RISE_LAST - 1)])
      fail($sformatf("%s: in_ready low at edge %0d after the ENABLE write, expected high from there",
                     what, ENABLE_RISE_LAST));
  endfunction

  // the first edge after an ENABLE write is edge 1
  task automatic check_enable_rise(string what);
    longint first;
    first = edge_after_take;
    while (cycle < first + ENABLE_RISE_LAST + 2)
      @(sampled);
    expect_enable_rise(first, what);
  endtask

  task automatic check_enable_fall(string what);
    longint first;
    first = edge_after_take;
    while (cycle < first + ENABLE_FALL_EDGE + 6)
      @(sampled);
    for (longint c = first + ENABLE_FALL_EDGE - 1; c <= first + ENABLE_FALL_EDGE + 5; c++)
      if (edge_in_ready[slot(c)])
        fail($sformatf("%s: in_ready high at edge %0d after ENABLE was cleared", what, c - first + 1));
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic assert_clk_reset();
    rst_n = 1'b0;
    #(0.001);
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fail("in_ready or out_valid not 0 just after rst_n fell");
  endtask

  task automatic assert_reg_reset();
    rst_reg_n = 1'b0;
    #(0.001);
    if (reg_ack !== 1'b0)
      fail("reg_ack not 0 just after rst_reg_n fell");
  endtask

  // release after the reset was sampled low at this many edges of its own clock
  task automatic release_clk_reset(int edges);
    while (clk_low_edges < edges)
      @(sampled);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    @(sampled);
  endtask

  task automatic release_reg_reset(int edges);
    while (reg_low_edges < edges)
      @(reg_sampled);
    #(reg_period / 4.0);
    rst_reg_n = 1'b1;
    @(reg_sampled);
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (4) @(reg_sampled);
    #(reg_period / 4.0);
    rst_reg_n = 1'b1;
    @(sampled);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    while (!(rst_reg_before && reg_cycle >= reg_d + 2))
      @(reg_sampled);
    wait_edges(4);
    started_up = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // tasks for the runs that start from a clk reset

  // CTRL set for tensor t, with the manager held
  task automatic program_for(int t);
    if (mirror_enable && mirror_rate == tensor_rate[t] && mirror_width == tensor_width[t])
      return;
    if (mirror_enable)
      write_register(CTRL, ctrl_word(mirror_rate, mirror_width, 1'b0));
    write_register(CTRL, ctrl_word(tensor_rate[t], tensor_width[t], 1'b1));
    wait_edges(10);
  endtask

  // a clk reset at idle, with tensor t offered from the start; returns at edge d
  task automatic restart_with(int t, output int s);
    wait_idle(100000, "before a clk reset");
    @(sampled);
    #(clk_period / 4.0);
    assert_clk_reset();
    s = queue_send(t, 1'b1);
    release_clk_reset(3);
  endtask

  // Words held in the FIFO after the current edge (count_written)
  function automatic int held_words();
    return words_written;
  endfunction

  // Cycles per block times LANES over the steady stretch of the group log, from
  // group `first` to the latest group for which the pairs in between fill whole
  // frames (a multiple of three slots). In a steady stream every slot carries a
  // pair, so the stretch is a whole number of 16-cycle lane periods, and 16/LANES
  // is not rounded.
  function automatic real lane_cycles(int first, string what);
    int last;
    longint pairs;
    longint total;
    longint cycles;
    last = -1;
    pairs = 0;
    total = 0;
    for (int g = first + 1; g < log_edge.size(); g++) begin
      pairs += log_pairs[g - 1];
      if (pairs % SLOTS == 0) begin
        last = g;
        total = pairs;
      end
    end
    if (last < 0) begin
      fail($sformatf("%s: no steady stretch of whole frames among %0d groups", what, log_edge.size()));
      return 0.0;
    end
    cycles = log_edge[last] - log_edge[first];
    if (cycles % FRAME != 0)
      fail($sformatf("%s: %0d pairs took %0d cycles, not a whole number of 16-cycle lane periods", what, total, cycles));
    $display("%s: groups %0d to %0d, %0d blocks in %0d cycles (%0d lane periods)",
             what, first, last, 2 * total, cycles, cycles / FRAME);
    return real'(cycles) * real'(LANES) / real'(2 * total);
  endfunction

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    logic [31:0] info;
    real lane_cycles_per_block;
    load_case("workload");
    read_register(INFO, info);
    start_manager();
    log_edge.delete();
    log_pairs.delete();
    queue_all(1'b0);
    wait_idle(200000, "workload");

    // steady stretch from the second group on
    lane_cycles_per_block = lane_cycles(1, "workload");
    if (latency_checked == 0)
      fail("workload: no group latency measured");
    if (ready_low_ever)
      fail("bench: out_ready fell during the workload");
    if (pacing_groups != group_count)
      fail($sformatf("workload: %0d of %0d groups checked against the slot rule", pacing_groups, group_count));
    $display("workload: %0d beats, %0d words, %0d groups timed, %0d words timed",
             beats_moved, words_moved, latency_checked, timed_words);
    $display("FIGURE lanes %0d", info[3:0]);
    $display("FIGURE lane_cycles_per_block %0.3f", lane_cycles_per_block);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread %0d", latency_max - latency_min);
  endtask

  // a one-beat tensor offered in the first cycle after a clk reset goes at d+6
  // a one-beat tensor after a clk reset, offered from the reset on (at_once)
  // or first in the cycle that ends at edge d+6, the first that can take it:
  // either way it transfers at d+6 (Line stager, reset phase)
  task automatic one_beat_after_reset(int t, bit at_once);
    int s;
    longint start;
    string offered;
    hold_manager();
    program_for(t);
    if (at_once) begin
      restart_with(t, s);
    end else begin
      wait_idle(100000, "before a clk reset");
      @(sampled);
      #(clk_period / 4.0);
      assert_clk_reset();
      s = queue_send(t, 1'b0);
      release_clk_reset(3);
      while (cycle < clk_d + 5)
        @(sampled);
      send_cleared[s] = 1'b1;
    end
    start = cycle;
    while (send_status[s] != DONE) begin
      @(sampled);
      if (cycle - start > 200) begin
        fail("one-beat tensor after a clk reset: not taken in 200 edges");
        stop_run();
      end
    end
    offered = at_once ? "from the reset on" : "first in the cycle that ends at edge d+6";
    expect_first_beat(s, clk_d + 6, $sformatf("one-beat tensor at WIDTH %0d after a clk reset, offered %s",
                                              tensor_width[t], offered));
    wait_idle(5000, "one-beat tensor after a clk reset");
  endtask

  // The frame: tensors of the pacing case by index (model/make_cases.py)
  task automatic run_pacing();
    int unused;
    int order [30] = '{1, 1, 2, 2, 3, 3, 4, 4, 1, 2, 3, 4, 5, 6, 7, 6, 5, 8, 9, 9, 10, 10, 8, 12, 12, 12, 11, 11, 9, 12};
    int rate3 [7] = '{13, 13, 14, 13, 14, 14, 13};
    longint start;
    real width8;
    load_case("pacing");
    one_beat_after_reset(11, 1'b1);
    one_beat_after_reset(12, 1'b1);
    one_beat_after_reset(12, 1'b0);

    // steady stream at WIDTH 8, where a group is one pair
    start_manager();
    log_edge.delete();
    log_pairs.delete();
    unused = queue_send(0, 1'b0);
    wait_idle(20000, "pacing WIDTH 8");
    width8 = lane_cycles(1, "pacing WIDTH 8");
    $display("FIGURE lane_cycles_per_block_width8 %0.3f", width8);

    // widths whose pairs do not fill whole frames, WIDTH 512 to 8 and back,
    // tensors that end inside a row or a group, one-beat tensors
    foreach (order[i])
      unused = queue_send(order[i], 1'b0);
    wait_idle(100000, "pacing widths");

    // RATE 3 at WIDTH 16: groups of two pairs start in every slot in turn
    foreach (rate3[i])
      unused = queue_send(rate3[i], 1'b0);
    wait_idle(20000, "pacing RATE 3");
    $display("pacing: RATE 3 WIDTH 16 groups in slots 0, 1, 2 of the frame: %0d, %0d, %0d",
             rate3_slot_use[0], rate3_slot_use[1], rate3_slot_use[2]);
    foreach (rate3_slot_use[i])
      if (rate3_slot_use[i] == 0)
        fail($sformatf("pacing: no RATE 3 WIDTH 16 group started in slot %0d of the frame", i));

    // an input gap starting at every frame offset, of lengths 1 to 24
    gap_mode = 3;
    for (int offset = 0; offset < FRAME; offset++)
      for (int k = 0; k < 4; k++) begin
        if (beats_queued() < 60) begin
          unused = queue_send(13, 1'b0);
          unused = queue_send(13, 1'b0);
          unused = queue_send((offset % 2 == 0) ? 0 : 3, 1'b0);
        end
        gap_offset = offset;
        gap_length = (k == 0) ? 1 : (k == 1) ? pick(2, 5) : (k == 2) ? pick(6, 12) : pick(13, 24);
        gap_armed = 1'b1;
        start = cycle;
        while (gap_armed || gap_left > 0) begin
          @(sampled);
          if (cycle - start > 2000) begin
            fail($sformatf("pacing: no gap could start at frame offset %0d", offset));
            stop_run();
          end
        end
        wait_edges(pick(0, 11));
      end
    gap_mode = 0;
    wait_idle(100000, "pacing gaps");
    if (!frame_known || ready_low_ever)
      fail("bench: the pacing run lost the frame or stalled the output");
    $display("pacing: %0d groups checked against the slot rule, in slots 0, 1, 2: %0d, %0d, %0d; %0d words timed",
             pacing_groups, slot_use[0], slot_use[1], slot_use[2], timed_words);
  endtask

  task automatic run_rates();
    load_case("rates");
    start_manager();
    queue_all(1'b0);
    wait_idle(100000, "rates");
    gap_mode = 1;
    gap_percent = 20;
    gap_longest = 3;
    queue_all(1'b0);
    wait_idle(100000, "rates with input gaps");
  endtask

  task automatic run_narrow();
    int unused;
    load_case("narrow");
    start_manager();

    // RATE 3 at WIDTH 8 with gaps, then the RATE 7 tensors back to back
    gap_mode = 1;
    gap_percent = 35;
    gap_longest = 4;
    unused = queue_send(0, 1'b0);
    wait_idle(20000, "narrow RATE 3 with gaps");
    gap_mode = 0;
    for (int t = 1; t < tensor_count; t++)
      unused = queue_send(t, 1'b0);
    wait_idle(20000, "narrow short tensors");

    // the other way round
    gap_mode = 1;
    for (int t = 1; t < tensor_count; t++)
      unused = queue_send(t, 1'b0);
    wait_idle(20000, "narrow short tensors with gaps");
    gap_mode = 0;
    unused = queue_send(0, 1'b0);
    unused = queue_send(0, 1'b0);
    wait_idle(20000, "narrow RATE 3");
    if (latency_skipped != 0)
      fail($sformatf("narrow: %0d groups left untimed", latency_skipped));
  endtask

  task automatic run_config();
    int order [7] = '{5, 0, 3, 3, 4, 1, 2};
    int unused;
    load_case("config");
    start_manager();
    queue_all(1'b0);
    wait_idle(100000, "config in order");
    if (tensor_count >= 6) begin
      foreach (order[i])
        unused = queue_send(order[i], 1'b0);
      wait_idle(100000, "config reordered");
    end
    $display("config: %0d reconfigurations, %0d written while the previous tensor streamed",
             reconfigurations, overlapped_reconfigurations);
    if (overlapped_reconfigurations < 3)
      fail("bench: fewer than three configuration changes were written while a tensor streamed");
  endtask

  task automatic run_special();
    load_case("special");
    start_manager();
    queue_all(1'b0);
    wait_idle(20000, "special");
    gap_mode = 1;
    gap_percent = 30;
    gap_longest = 2;
    for (int t = tensor_count - 1; t >= 0; t--) begin
      int unused;
      unused = queue_send(t, 1'b0);
    end
    wait_idle(20000, "special reversed with gaps");
  endtask


  // ---------------------------------------------------------------------------
  // Fabric stalls

  bit trace_ref [$];
  bit trace_run [$];

  // One pass from a clk reset: tensor t offered from the start, out_ready 0 at
  // the `length` edges from edge d+start on (no stall for length 0), and in_ready
  // recorded at every edge from d+6 to the tensor's last beat. The source is
  // always valid, so two passes see the same input.
  task automatic traced_pass(int t, int start, int length, string what);
    int s;
    int stalled;
    longint d;
    restart_with(t, s);
    d = clk_d;
    trace_run.delete();
    stalled = 0;
    while (send_status[s] != DONE) begin
      if (length > 0 && cycle == d + start - 1)
        sink_hold = 1'b1;
      if (length > 0 && cycle == d + start + length - 1)
        sink_hold = 1'b0;
      @(sampled);
      if (sampled_out_ready !== 1'b1)
        stalled++;
      if (cycle >= d + 6)
        trace_run.push_back(sampled_in_ready === 1'b1);
      if (cycle - d > 100000) begin
        fail($sformatf("%s: tensor not taken in 100000 edges", what));
        stop_run();
      end
    end
    sink_hold = 1'b0;
    if (stalled != length)
      fail($sformatf("bench: %s: the stall covered %0d of the tensor's edges, %0d planned", what, stalled, length));
    if (!frame_known)
      fail($sformatf("%s: the design could hold 512 words in a stall of %0d cycles", what, length));
    wait_idle(20000, what);
  endtask

  function automatic void compare_traces(string what);
    if (trace_run.size() != trace_ref.size())
      fail($sformatf("%s: the tensor's last beat transferred at edge d+%0d, at d+%0d without the stall",
                     what, trace_run.size() + 5, trace_ref.size() + 5));
    for (int i = 0; i < trace_run.size() && i < trace_ref.size(); i++)
      if (trace_run[i] != trace_ref[i]) begin
        fail($sformatf("%s: in_ready %0b at edge d+%0d (frame offset %0d), %0b without the stall",
                       what, trace_run[i], i + 6, (i + 6 + FRAME - 2 + OFFSET_AT_D2) % FRAME, trace_ref[i]));
        break;
      end
  endfunction

  // 512-cycle stalls from five starting edges 37 apart (five frame offsets and
  // five phases of a group), each against the same input without a stall
  task automatic stall_patterns(string name, int first_start);
    int start;
    string what;
    load_case(name);
    hold_manager();
    program_for(0);
    traced_pass(0, 0, 0, {name, " without a stall"});
    trace_ref = trace_run;
    for (int p = 0; p < 5; p++) begin
      start = first_start + 37 * p;
      what = $sformatf("%s, 512-cycle stall from edge d+%0d (frame offset %0d)", name, start,
                       (start + FRAME - 2 + OFFSET_AT_D2) % FRAME);
      traced_pass(0, start, STALL_CYCLES, what);
      compare_traces(what);
    end
  endtask

  // The frozen reader still holds the SRAM that the offered beat's group needs:
  // the group two before it used that SRAM, and its last read came at or after
  // the edge after which the freeze began (Line stager: the SRAM stays with the
  // reader until that read's data is captured).
  function automatic bit sram_held(longint freeze_start);
    return read_end_edge.size() >= 2 && read_end_edge[read_end_edge.size() - 2] >= freeze_start;
  endfunction

  // One edge of a freeze that began after edge freeze_start, with out_ready
  // held at 0 since: the first edge at which in_ready is 0 while the source
  // offers a beat that the pacing would take (fall), and the first at which the
  // freeze must hold the offered beat (expected), as long_stall explains.
  function automatic void freeze_hold_step(longint freeze_start, int edge_number, inout int expected, inout int fall,
                                           inout string why);
    if (expected < 0 && sampled_in_valid === 1'b1 && now_known && now_expected) begin
      if (now_group_end) begin
        expected = edge_number;
        why = "a group's last beat that the pacing would take";
      end else if (now_position == 1 && sram_held(freeze_start)) begin
        expected = edge_number;
        why = "the second beat of a group, whose first waits for an SRAM";
      end else if (now_position <= 0 && last_group_end == freeze_start) begin
        expected = edge_number;
        why = "the first beat of a group, behind a group's last beat";
      end
    end
    if (fall < 0 && sampled_in_valid === 1'b1 && sampled_in_ready !== 1'b1 && now_known && now_expected)
      fall = edge_number;
  endfunction

  // A stall that freezes the pipeline, from the edge after the 150th beat of a
  // steady stream from a clk reset. Stall edge 1 is the first edge with
  // out_ready 0. The figure is the first stall edge at which in_ready is 0 while
  // the source offers a beat that the pacing would take: a beat that does not
  // end a group, or a group's last beat at an edge that leads a free slot by two
  // in the frame as it would run without a freeze (pacing_expect).
  //
  // The specification gives that edge. The freeze begins at the edge after
  // which the SRAMs hold 512 words (the bench's count of 515 less the two-word
  // queue and the output register), and from the next edge on the reader is
  // frozen while the writer goes on (Freeze). So in_ready first falls beyond
  // the pacing at the first edge after that at which the source offers either
  // a group's last beat that the pacing would take (not accepted while the
  // reader is frozen), or the second beat of a group whose first beat waits in
  // the input register for the SRAM that the frozen reader still holds, or the
  // first beat of a group when a group's last beat waits there (a freeze that
  // begins at the edge after that beat).
  task automatic long_stall(string name, string figure);
    int s;
    int stall_edges;
    int fall;
    int freeze_edge;
    int expected_fall;
    longint freeze_start;
    string why;
    load_case(name);
    hold_manager();
    program_for(0);
    restart_with(0, s);
    wait_beats(150);
    sink_hold = 1'b1;
    stall_edges = 0;
    fall = -1;
    freeze_edge = -1;
    freeze_start = -1;
    expected_fall = -1;
    why = "";
    while (fall < 0 && stall_edges < 6000) begin
      @(sampled);
      stall_edges++;
      if (freeze_start >= 0)
        freeze_hold_step(freeze_start, stall_edges, expected_fall, fall, why);
      else if (sampled_in_valid === 1'b1 && sampled_in_ready !== 1'b1 && now_known && now_expected)
        fall = stall_edges;
      if (freeze_edge < 0 && held_words() >= FREEZE_WORDS + WORDS_OUTSIDE_SRAM) begin
        freeze_edge = stall_edges;
        freeze_start = cycle;
        frozen_from = cycle;
      end
    end
    wait_edges(20);
    sink_hold = 1'b0;
    $display("%s: the FIFO holds 515 words (512 beside the queue and output register) after stall edge %0d, in_ready held beyond the pacing from stall edge %0d, expected %0d (%s)",
             name, freeze_edge, fall, expected_fall, why);
    $display("FIGURE %s %0d", figure, fall);
    if (fall < 0)
      fail($sformatf("%s: in_ready never fell beyond the pacing in a stall of 6000 edges", name));
    else if (fall <= STALL_CYCLES)
      fail($sformatf("%s: in_ready held beyond the pacing at stall edge %0d, within 512", name, fall));
    else if (freeze_edge < 0 || fall <= freeze_edge)
      fail($sformatf("%s: in_ready held beyond the pacing at stall edge %0d, before the freeze (the SRAMs full after edge %0d)",
                     name, fall, freeze_edge));
    else if (fall != expected_fall)
      fail($sformatf("%s: in_ready held beyond the pacing at stall edge %0d, expected at %0d (%s), the SRAMs full after edge %0d",
                     name, fall, expected_fall, expected_fall < 0 ? string'("no beat held by the freeze yet") : why, freeze_edge));
    wait_idle(100000, name);
  endtask

  task automatic run_stall();
    stall_patterns("stallrun8", 200);
    stall_patterns("stall512", 150);
    long_stall("stall8", "stall_in_ready_fall_width8");
    long_stall("stall512", "stall_in_ready_fall_width512");
  endtask

  // ---------------------------------------------------------------------------
  // Freezes
  //
  // The bench finds the start of a freeze from its own count of words, not from
  // inside the design: during a stall that began at a known edge, the words held
  // after edge e are those whose predicted FIFO write edge (block timing from the
  // frame) has passed, and the stall register rises at the edge after which 512
  // of them are in the SRAMs, that is 515 with the two-word queue and the output
  // register full. The frame then holds at the offset of the cycle after that
  // edge. Words reach the FIFO only two edges apart in a slot (blocks 2c and
  // 2c+1), so a freeze can start at six frame offsets only; the run starts its
  // stalls at all 16 offsets and prints where each freeze is predicted to start.

  int freeze_seen [FRAME];

  task automatic freeze_pass(int t, int start, bit toggle, string what);
    int s;
    int offset;
    int frozen_edges;
    int expected;
    int fall;
    string why;
    longint d;
    longint freeze_edge;
    restart_with(t, s);
    d = clk_d;
    while (cycle < d + start - 1)
      @(sampled);
    sink_hold = 1'b1;
    freeze_edge = -1;
    while (freeze_edge < 0) begin
      @(sampled);
      if (held_words() >= FREEZE_WORDS + WORDS_OUTSIDE_SRAM)
        freeze_edge = cycle;
      if (cycle - d > 40000) begin
        fail($sformatf("%s: the FIFO never filled", what));
        stop_run();
      end
    end
    frozen_from = freeze_edge;
    offset = frame_offset(freeze_edge + 1);
    freeze_seen[offset]++;
    $display("%s: stall from edge d+%0d (frame offset %0d), freeze from edge d+%0d at frame offset %0d",
             what, start, frame_offset(d + start), freeze_edge - d, offset);

    // frozen for 1 to 40 edges, in which in_ready must first fall beyond the
    // pacing where the freeze holds a beat; then out_ready at random, freezing
    // again and again
    frozen_edges = pick(1, 40);
    expected = -1;
    fall = -1;
    why = "";
    for (int k = 1; k <= frozen_edges; k++) begin
      @(sampled);
      freeze_hold_step(freeze_edge, k, expected, fall, why);
    end
    if (fall >= 0)
      $display("%s: in_ready held beyond the pacing from frozen edge %0d, %s", what, fall, why);
    if (fall != expected)
      fail($sformatf("%s: in_ready first held beyond the pacing at frozen edge %0d, expected %0d (%s) in %0d frozen edges",
                     what, fall, expected, expected < 0 ? string'("no beat held by the freeze") : why, frozen_edges));
    if (toggle) begin
      repeat (pick(100, 300)) begin
        @(sampled);
        sink_hold = next_random() % 3 != 0;
      end
    end
    sink_hold = 1'b0;
    while (send_status[s] != DONE)
      @(sampled);
    wait_idle(40000, what);
  endtask

  task automatic run_freeze();
    int distinct;
    foreach (freeze_seen[i])
      freeze_seen[i] = 0;
    load_case("stallrun8");
    hold_manager();
    program_for(0);
    for (int i = 0; i < FRAME; i++)
      freeze_pass(0, 60 + i, 1'b0, "freeze RATE 8 WIDTH 8");
    for (int i = 0; i < 6; i++)
      freeze_pass(0, pick(20, 300), 1'b1, "freeze RATE 8 WIDTH 8 with random out_ready");
    load_case("freeze3");
    hold_manager();
    program_for(0);
    for (int i = 0; i < 4; i++)
      freeze_pass(0, 40 + 5 * i, i % 2, "freeze RATE 3 WIDTH 16");
    load_case("stall512");
    hold_manager();
    program_for(0);
    for (int i = 0; i < 4; i++)
      freeze_pass(0, 100 + 67 * i, i % 2, "freeze RATE 8 WIDTH 512");
    distinct = 0;
    foreach (freeze_seen[i])
      if (freeze_seen[i] > 0)
        distinct++;
    $display("freeze: predicted freezes start at %0d frame offsets: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             distinct, freeze_seen[0], freeze_seen[1], freeze_seen[2], freeze_seen[3], freeze_seen[4], freeze_seen[5],
             freeze_seen[6], freeze_seen[7], freeze_seen[8], freeze_seen[9], freeze_seen[10], freeze_seen[11],
             freeze_seen[12], freeze_seen[13], freeze_seen[14], freeze_seen[15]);
  endtask

  // every CTRL rule, STATUS, INFO and address 3, in every state of the data path
  task automatic run_registers();
    int rate;
    int width;
    int long_tensor;
    int s;
    int bad_rates [5] = '{0, 1, 9, 12, 15};
    int bad_widths [7] = '{0, 4, 12, 508, 520, 1016, 1023};
    int good [4][2] = '{'{2, 8}, '{8, 512}, '{3, 504}, '{7, 16}};
    load_case("short");
    rate = tensor_rate[0];
    width = tensor_width[0];
    long_tensor = longest_tensor();

    // reset values and the registers that ignore writes
    read_check(CTRL);
    read_check(STATUS);
    read_check(INFO);
    read_check(SPARE);
    write_register(SPARE, 32'hffff_ffff);
    read_check(SPARE);
    read_check(CTRL);
    write_register(INFO, 32'hffff_fff0);
    read_check(INFO);
    write_register(STATUS, 32'hffff_feff);
    read_check(STATUS);

    // out-of-range fields with ENABLE 0 and 1, CFG_ERROR sticky until written with 1
    foreach (bad_rates[i]) begin
      write_register(CTRL, ctrl_word(bad_rates[i], 64, i % 2));
      read_check(CTRL);
      read_check(STATUS);
      write_register(STATUS, 32'hffff_feff);
      read_check(STATUS);
      write_register(STATUS, 32'h0000_0100);
      read_check(STATUS);
    end
    foreach (bad_widths[i]) begin
      write_register(CTRL, ctrl_word(4, bad_widths[i], i % 2));
      read_check(CTRL);
      read_check(STATUS);
      write_register(STATUS, 32'h0000_0100);
    end
    if (mirror_enable)
      fail("bench: an out-of-range write was taken as accepted");

    // accepted fields with ENABLE 0, and bits outside the fields
    foreach (good[i]) begin
      write_register(CTRL, ctrl_word(good[i][0], good[i][1], 1'b0));
      read_check(CTRL);
      read_check(STATUS);
    end
    write_register(CTRL, 32'hfc00_f0fe | ctrl_word(rate, width, 1'b0));
    read_check(CTRL);

    // enable, then changes while enabled
    write_register(CTRL, 32'hfc00_f0fe | ctrl_word(rate, width, 1'b1));
    check_enable_rise("ENABLE set at idle");
    read_check(CTRL);
    write_register(CTRL, ctrl_word(rate, width, 1'b1));
    read_check(STATUS);
    write_register(CTRL, ctrl_word(rate + 1, width, 1'b1));
    read_check(CTRL);
    read_check(STATUS);
    write_register(STATUS, 32'h0000_0100);
    write_register(CTRL, ctrl_word(rate, width + 8, 1'b1));
    read_check(CTRL);
    read_check(STATUS);
    write_register(STATUS, 32'h0000_0100);
    write_register(CTRL, ctrl_word(9, width, 1'b1));
    read_check(CTRL);
    read_check(STATUS);
    write_register(STATUS, 32'h0000_0100);
    write_register(CTRL, ctrl_word(rate, width, 1'b0));
    check_enable_fall("ENABLE cleared at idle");
    read_check(STATUS);
    write_register(CTRL, ctrl_word(rate, width, 1'b1));
    check_enable_rise("ENABLE set again");
    write_register(CTRL, ctrl_word(rate + 1, width + 8, 1'b0));
    read_check(CTRL);
    read_check(STATUS);
    write_register(STATUS, 32'h0000_0100);
    write_register(CTRL, 32'h0000_0000);
    read_check(CTRL);
    read_check(STATUS);
    write_register(CTRL, ctrl_word(rate, width, 1'b1));
    write_register(CTRL, 32'h0000_0000);
    read_check(CTRL);
    read_check(STATUS);
    write_register(STATUS, 32'h0000_0100);
    write_register(CTRL, ctrl_word(rate, width, 1'b0));
    write_register(CTRL, ctrl_word(15, width, 1'b1));
    read_check(CTRL);
    write_register(STATUS, 32'h0000_0100);
    write_register(CTRL, ctrl_word(rate, width, 1'b1));
    wait_edges(10);

    // idle traffic
    s = queue_send(0, 1'b1);
    wait_idle(5000, "registers idle tensor");
    wait_edges(60);
    read_check(STATUS);

    // mid-tensor, with the source paused inside it
    s = queue_send(long_tensor, 1'b1);
    while (!(send_status[s] == STARTED && beat_offset >= tensor_beats[long_tensor] / 2))
      @(sampled);
    source_pause = 1'b1;
    repeat (5) @(reg_sampled);
    read_check(STATUS);
    write_register(CTRL, ctrl_word(rate + 1, width, 1'b1));
    write_register(CTRL, ctrl_word(rate, width + 8, 1'b1));
    read_check(CTRL);
    read_check(STATUS);
    write_register(STATUS, 32'h0000_0100);
    write_register(SPARE, 32'h1234_5678);
    write_register(CTRL, ctrl_word(rate, width, 1'b0));
    s = queue_send(0, 1'b1);
    source_pause = 1'b0;
    while (send_status[s - 1] != DONE)
      @(sampled);
    wait_edges(80);
    if (send_status[s] != WAITING)
      fail("registers: a tensor started after ENABLE was cleared mid-tensor");
    read_check(STATUS);
    write_register(CTRL, ctrl_word(rate, width, 1'b1));
    wait_idle(5000, "registers after ENABLE cleared mid-tensor");

    // draining: every beat in, words still on their way
    s = queue_send(long_tensor, 1'b1);
    while (send_status[s] != DONE)
      @(sampled);
    write_register(CTRL, ctrl_word(rate + 2, width, 1'b1));
    read_check(STATUS);
    write_register(CTRL, ctrl_word(rate, width, 1'b0));
    write_register(CTRL, ctrl_word(rate, width, 1'b1));
    write_register(STATUS, 32'h0000_0100);
    wait_idle(5000, "registers draining");

    // stalled output, with new fields programmed and taken back
    sink_hold = 1'b1;
    s = queue_send(long_tensor, 1'b1);
    s = queue_send(0, 1'b1);
    while (send_status[s] != DONE)
      @(sampled);
    repeat (6) @(reg_sampled);
    read_check(STATUS);
    write_register(CTRL, ctrl_word(rate + 1, width, 1'b1));
    write_register(CTRL, 32'h0000_0000);
    write_register(CTRL, ctrl_word(7, 16, 1'b1));
    read_check(CTRL);
    write_register(CTRL, ctrl_word(7, 16, 1'b0));
    write_register(CTRL, ctrl_word(rate, width, 1'b1));
    write_register(STATUS, 32'h0000_0100);
    read_check(STATUS);
    sink_hold = 1'b0;
    wait_idle(5000, "registers stalled");
    s = queue_send(long_tensor, 1'b1);
    wait_idle(5000, "registers after the stall");
    repeat (6) @(reg_sampled);
    read_check(STATUS);
    read_check(CTRL);
    read_check(INFO);
  endtask

  // ---------------------------------------------------------------------------
  // Reset runs

  int reset_tensor = 0;
  logic [31:0] held_data = '0;
  bit held_write = 1'b0;
  logic [1:0] held_address = '0;
  bit held_done = 1'b0;
  longint held_take = -1;

  // a request presented while rst_reg_n is low and held until taken
  task automatic held_request();
    logic [31:0] unused;
    bit aborted;
    held_done = 1'b0;
    reg_access(held_write, held_address, held_data, unused, aborted, 1'b1);
    held_take = take_reg_cycle;
    held_done = 1'b1;
  endtask

  task automatic start_held_request(bit write, logic [1:0] address, logic [31:0] data);
    held_write = write;
    held_address = address;
    held_data = data;
    held_done = 1'b0;
    fork
      held_request();
    join_none
  endtask

  task automatic wait_held_request(string what);
    while (!held_done)
      @(reg_sampled);
    if (held_take != reg_d + 2)
      fail($sformatf("%s: request held through the register reset taken at edge d+%0d, expected d+2",
                     what, held_take - reg_d));
  endtask

  // the first beat waiting at the input transfers at this edge
  function automatic void expect_first_beat(int send, longint edge_number, string what);
    if (send_first_edge[send] != edge_number)
      fail($sformatf("%s: first beat transferred at edge %0d, expected %0d", what, send_first_edge[send], edge_number));
  endfunction

  // the first beat waiting at the input transfers inside the window after an ENABLE write
  function automatic void expect_enable_first_beat(int send, string what);
    longint earliest;
    longint latest;
    earliest = edge_after_take + ENABLE_RISE_FIRST - 1;
    latest = edge_after_take + ENABLE_RISE_LAST - 1;
    if (send_first_edge[send] < earliest || send_first_edge[send] > latest)
      fail($sformatf("%s: first beat transferred at edge %0d, expected %0d to %0d",
                     what, send_first_edge[send], earliest, latest));
  endfunction

  // the first send that had not started by this edge
  function automatic int waiting_at(longint edge_number);
    for (int s = 0; s < send_count; s++)
      if (send_status[s] == WAITING || send_first_edge[s] >= edge_number)
        return s;
    return -1;
  endfunction

  function automatic int first_waiting();
    for (int s = send_head; s < send_count; s++)
      if (send_status[s] == WAITING)
        return s;
    return -1;
  endfunction

  task automatic disable_at_idle();
    if (mirror_enable) begin
      write_register(CTRL, ctrl_word(mirror_rate, mirror_width, 1'b0));
      repeat (3) @(reg_sampled);
    end
  endtask

  task automatic clk_reset_idle(int edges);
    int s;
    @(sampled);
    #(clk_period / 4.0);
    assert_clk_reset();
    s = queue_send(reset_tensor, 1'b1);
    release_clk_reset(edges);
    while (cycle < clk_d + 7)
      @(sampled);
    expect_ready_rise(clk_d, clk_d + 6, "clk reset at idle");
    expect_first_beat(s, clk_d + 6, "clk reset at idle");
    wait_idle(5000, "clk reset at idle");
    repeat (6) @(reg_sampled);
    read_check(STATUS);
  endtask

  task automatic reg_reset_idle(int edges);
    int s;
    @(reg_sampled);
    #(reg_period / 4.0);
    assert_reg_reset();
    start_held_request(1'b0, CTRL, 32'h0);
    release_reg_reset(edges);
    wait_held_request("register reset at idle");
    read_check(STATUS);

    // ENABLE is 0 now, so a waiting tensor is refused until it is set again
    s = queue_send(reset_tensor, 1'b1);
    wait_edges(40);
    if (send_status[s] != WAITING)
      fail("register reset at idle: a tensor started with ENABLE at its reset value");
    write_register(CTRL, ctrl_word(tensor_rate[reset_tensor], tensor_width[reset_tensor], 1'b1));
    check_enable_rise("ENABLE after a register reset");
    expect_enable_first_beat(s, "ENABLE after a register reset");
    wait_idle(5000, "register reset at idle");
  endtask

  task automatic both_resets(int clk_edges, int reg_edges, string what);
    int s;
    longint first;
    @(sampled);
    #(clk_period / 4.0);
    assert_clk_reset();
    assert_reg_reset();
    s = first_waiting();
    if (s < 0)
      s = queue_send(reset_tensor, 1'b1);
    start_held_request(1'b1, CTRL, ctrl_word(tensor_rate[reset_tensor], tensor_width[reset_tensor], 1'b1));
    fork
      release_clk_reset(clk_edges);
      release_reg_reset(reg_edges);
    join
    wait_held_request(what);
    while (cycle < edge_after_take + ENABLE_RISE_LAST + 2)
      @(sampled);

    // the data path leaves its reset before CTRL clears, so the waiting tensor may go in between
    first = clk_d + 1;
    if (uncertain_to + 1 > first)
      first = uncertain_to + 1;
    if (send_first_edge[s] >= 0 && send_first_edge[s] < edge_after_take && send_last_edge[s] + 1 > first)
      first = send_last_edge[s] + 1;
    expect_enable_rise(first, what);
    s = waiting_at(edge_after_take);
    if (s < 0)
      s = queue_send(reset_tensor, 1'b1);
    else
      expect_enable_first_beat(s, what);
    wait_idle(10000, what);
  endtask

  // reset kinds: 0 clk alone, 1 clk_reg alone, 2 both
  task automatic reset_in_traffic(int kind, int clk_edges, int reg_edges, string what);
    int changes;
    int s;
    longint d;
    changes = enable_changes;
    if (kind == 1) begin
      @(reg_sampled);
      #(reg_period / 4.0);
      assert_reg_reset();
      release_reg_reset(reg_edges);
      return;
    end
    @(sampled);
    #(clk_period / 4.0);
    assert_clk_reset();
    if (kind == 2)
      rst_reg_n = 1'b0;
    fork
      release_clk_reset(clk_edges);
      if (kind == 2)
        release_reg_reset(reg_edges);
    join
    d = clk_d;
    s = first_waiting();
    while (cycle < d + 7)
      @(sampled);

    // with ENABLE steady at 1, in_ready rises for d+6 and a waiting tensor goes then
    if (kind == 0 && mirror_enable && changes == enable_changes) begin
      expect_ready_rise(d, d + 6, what);
      if (s >= 0 && send_cleared[s] && edge_in_valid[slot(d + 6)])
        expect_first_beat(s, d + 6, what);
    end
  endtask

  task automatic mid_traffic(int kind, int clk_edges, int reg_edges, string what);
    keep_fed(longest_tensor(), 60);
    start_manager();
    while (!(tensor_in_progress && beat_offset >= 4 && expect_word.size() > 0))
      @(sampled);
    wait_edges(pick(0, 3));
    reset_in_traffic(kind, clk_edges, reg_edges, what);
    wait_idle(20000, what);
    hold_manager();
  endtask

  bit enable_done = 1'b0;

  // gives up when clk_reg is reset before the acknowledge
  task automatic enable_access();
    logic [31:0] unused;
    bit aborted;
    enable_done = 1'b0;
    reg_access(1'b1, CTRL, held_data, unused, aborted, 1'b0);
    enable_done = 1'b1;
  endtask

  // reset asserted in cycle k after the write that sets ENABLE
  task automatic crossing_reset(int kind, int k);
    int s;
    longint take_ps;
    longint period_ps;
    longint half_ps;
    longint next_ps;
    string what;
    case (kind)
      0: what = "clk reset";
      1: what = "clk_reg reset";
      default: what = "both resets";
    endcase
    what = $sformatf("%s %0d cycles into the ENABLE crossing", what, k);
    hold_manager();
    disable_at_idle();
    s = queue_send(reset_tensor, 1'b1);
    s = queue_send(reset_tensor, 1'b1);
    held_data = ctrl_word(tensor_rate[reset_tensor], tensor_width[reset_tensor], 1'b1);
    fork
      enable_access();
    join_none
    @(reg_taken);

    // cycle 0 lies between the clk_reg edge and the next clk edge
    if (k == 0) begin
      take_ps = longint'($realtime * 1000.0 + 0.5);
      period_ps = longint'(clk_period * 1000.0 + 0.5);
      half_ps = period_ps / 2;
      next_ps = half_ps + ((take_ps - half_ps) / period_ps + 1) * period_ps;
      #(real'(next_ps - take_ps) / 2000.0);
    end else begin
      @(sampled);
      while (cycle < edge_after_take + k - 1)
        @(sampled);
      #(clk_period / 4.0);
    end
    if (kind != 1)
      assert_clk_reset();
    if (kind != 0)
      assert_reg_reset();
    if (kind != 0)
      start_held_request(1'b1, CTRL, held_data);
    fork
      if (kind != 1)
        release_clk_reset(3);
      if (kind != 0)
        release_reg_reset(3);
    join
    if (kind == 0) begin
      s = first_waiting();
      while (cycle < clk_d + 7)
        @(sampled);
      expect_ready_rise(clk_d, clk_d + 6, what);
      if (s >= 0)
        expect_first_beat(s, clk_d + 6, what);
      while (!enable_done)
        @(reg_sampled);
    end else begin
      wait_held_request(what);
      if (kind == 2) begin
        s = waiting_at(edge_after_take);
        check_enable_rise(what);
        if (s >= 0)
          expect_enable_first_beat(s, what);
      end
    end
    wait_idle(10000, what);
  endtask

  task automatic run_resets();
    int unused;
    load_case("short");
    reset_tensor = shortest_tensor();
    start_manager();
    unused = queue_send(reset_tensor, 1'b0);
    wait_idle(5000, "resets first tensor");
    hold_manager();

    // at idle, then the earliest transfer after each
    clk_reset_idle(3);
    clk_reset_idle(7);
    reg_reset_idle(3);
    reg_reset_idle(6);
    both_resets(3, 3, "both resets at idle, minimum length");
    both_resets(9, 5, "both resets at idle, longer");

    // in mid-traffic, minimum length and longer
    mid_traffic(0, 3, 3, "clk reset in traffic");
    mid_traffic(0, 8, 3, "long clk reset in traffic");
    mid_traffic(1, 3, 3, "clk_reg reset in traffic");
    mid_traffic(1, 3, 7, "long clk_reg reset in traffic");
    mid_traffic(2, 3, 3, "both resets in traffic");
    mid_traffic(2, 12, 6, "long resets in traffic");

    // in every cycle of the ENABLE crossing
    for (int kind = 0; kind < 3; kind++)
      for (int k = 0; k <= 8; k++)
        crossing_reset(kind, k);

    // random points in random traffic
    gap_mode = 1;
    gap_percent = 25;
    gap_longest = 4;
    ready_percent = 80;
    start_manager();
    for (int i = 0; i < 16; i++) begin
      keep_fed(longest_tensor(), 100);
      wait_edges(pick(100, 700));
      reset_in_traffic(pick(0, 2), pick(3, 6), pick(3, 6), "reset at a random point");
    end
    ready_percent = 100;
    gap_mode = 0;
    wait_idle(20000, "resets");
    repeat (6) @(reg_sampled);
    read_check(STATUS);
  endtask

  // random input gaps and back-pressure with long stalls among them
  bit stalls_on = 1'b0;

  bit stalls_running = 1'b0;

  task automatic random_stalls();
    int percent;
    stalls_running = 1'b1;
    percent = ready_percent;
    while (stalls_on) begin
      ready_percent = (next_random() % 2 == 0) ? 100 : percent;
      wait_edges(pick(300, 2500));
      if (!stalls_on)
        break;
      sink_hold = 1'b1;
      wait_edges(pick(20, 800));
      sink_hold = 1'b0;
    end
    ready_percent = percent;
    stalls_running = 1'b0;
  endtask

  task automatic random_case(string name, int case_seed);
    int percent;
    random_state = 32'h9e37_79b9 ^ (32'(case_seed) * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
    load_case(name);
    start_manager();
    gap_mode = 1;
    gap_percent = pick(10, 40);
    gap_longest = pick(2, 8);
    ready_percent = pick(55, 90);
    percent = ready_percent;
    stalls_on = 1'b1;
    fork
      random_stalls();
    join_none
    queue_all(1'b0);
    for (int i = 0; i < tensor_count; i++) begin
      int unused;
      unused = queue_send(pick(0, tensor_count - 1), 1'b0);
    end
    wait_idle(400000, {"random ", name});
    stalls_on = 1'b0;
    while (stalls_running)
      @(sampled);
    sink_hold = 1'b0;
    gap_mode = 0;
    wait_idle(100000, {"random ", name});
    ready_percent = 100;
    $display("random %s, seed %0d: gaps %0d%% up to %0d, out_ready %0d%%, %0d groups timed, %0d behind a stall",
             name, case_seed, gap_percent, gap_longest, percent, latency_checked, latency_skipped);
  endtask

  // +case=NAME runs one case with +seed; without it, the rates case with seed 1
  // and the config case with seed 3 (the plusargs list holds one run of each test)
  task automatic run_random();
    if (case_option != "") begin
      random_case(case_option, seed);
    end else begin
      random_case("rates", 1);
      random_case("config", 3);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Start

  task automatic clock_main();
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic clock_register();
    #(reg_phase);
    clk_reg = 1'b1;
    forever begin
      #(reg_period / 2.0);
      clk_reg = ~clk_reg;
    end
  endtask

  task automatic watchdog();
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    stop_run();
  endtask

  task automatic finish_checks();
    wait_idle(100000, "end of run");
    wait_edges(200);
    if (group_edge.num() != 0)
      fail($sformatf("%0d groups never gave their first word", group_edge.num()));
    $display("run %s: %0d beats in, %0d words out, %0d groups timed, %0d behind a stall, %0d clk resets",
             test_name, beats_moved, words_moved, latency_checked, latency_skipped, clk_resets);
`ifdef INTERNAL_CHECKS
    $display("internal checks: %0d clock gates at %0d edges, open %0d times; pending RATE and WIDTH changed %0d times",
             GATES, gate_edges, gate_openings, pending_changes);
`endif
  endtask

  initial begin
    longint half_ps;
    longint offset_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_option));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;

    // clk_reg edges stay 4 ps off every clk edge, at a phase set by the seed
    half_ps = longint'(clk_period * 500.0 + 0.5);
    offset_ps = half_ps + 8 * ((longint'(seed) * 7919 + 257) % 1250) + 4;
    reg_phase = real'(offset_ps) / 1000.0;
    $display("run %s, seed %0d, clk %0.3f ns, clk_reg 10 ns from %0.3f ns", test_name, seed, clk_period, reg_phase);

    fork
      clock_main();
      clock_register();
      watchdog();
      manager_loop();
    join_none
    start_up();
    case (test_name)
      "workload": run_workload();
      "pacing": run_pacing();
      "rates": run_rates();
      "narrow": run_narrow();
      "config": run_config();
      "special": run_special();
      "stall": run_stall();
      "freeze": run_freeze();
      "registers": run_registers();
      "resets": run_resets();
      "random": run_random();
      default: fail({"unknown test ", test_name});
    endcase
    finish_checks();
    stop_run();
  end

endmodule
