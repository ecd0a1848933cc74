--- a/tb/molonglo_tb.sv
+++ b/tb/molonglo_tb.sv
@@ -38,7 +38,7 @@
   localparam logic [1:0] CTRL = 2'd0;
   localparam logic [1:0] STATUS = 2'd1;
   localparam logic [1:0] INFO = 2'd2;
-  localparam logic [1:0] SPARE = 2'd3;
+  localparam logic [1:0] STALLS = 2'd3;
 
   // send states
   localparam int WAITING = 0;
@@ -49,10 +49,12 @@
   // run options
   string test_name = "workload";
   string case_option = "";
+  string stalls_list = "";
   int seed = 1;
   real clk_period = 1.176;
   real reg_period = 10.0;
   real reg_phase = 5.0;
+  real reg_slip = 0.0;
   real watchdog_us = 200.0;
 
   // ports
@@ -1129,6 +1131,7 @@
     edge_enable[slot(cycle)] = mirror_enable;
     edge_out_ready[slot(cycle)] = out_ready === 1'b1;
     edge_pace_hold[slot(cycle)] = pace_may_hold();
+    watch_stalls();
     watch_reset();
     pacing_expect(now_known, now_expected, now_group_end);
     now_position = beat_in_group();
@@ -1161,6 +1164,8 @@
   bit rst_reg_before = 1'b0;
   longint reg_d = 0;
   int reg_low_edges = 0;
+  localparam int REG_HISTORY = 16;
+  realtime reg_edge_time [REG_HISTORY];
 
   // register model
   bit mirror_enable = 1'b0;
@@ -1175,6 +1180,7 @@
   logic [1:0] take_address = '0;
   logic [31:0] take_expect = '0;
   logic [31:0] take_mask = '0;
+  bit take_stalls = 1'b0;
   realtime take_time = 0.0;
   longint take_reg_cycle = -1;
   int take_total = 0;
@@ -1230,8 +1236,9 @@
           take_mask[0] = 1'b0;
       end
       INFO: take_expect[3:0] = 4'(LANES);
-      default: take_expect = '0;
+      default: take_mask = '0;
     endcase
+    take_stalls = address == STALLS;
   endfunction
 
   function automatic string register_name(logic [1:0] address);
@@ -1239,13 +1246,14 @@
       CTRL: return "CTRL";
       STATUS: return "STATUS";
       INFO: return "INFO";
-      default: return "address 3";
+      default: return "STALLS";
     endcase
   endfunction
 
   always @(posedge clk_reg) begin
     bit take;
     reg_cycle = reg_cycle + 1;
+    reg_edge_time[reg_cycle % REG_HISTORY] = $realtime;
     sampled_rst_reg_n = rst_reg_n;
     sampled_reg_ack = reg_ack;
     sampled_reg_rdata = reg_rdata;
@@ -1289,11 +1297,14 @@
           (sampled_reg_rdata & take_mask) !== (take_expect & take_mask))
         fail($sformatf("read of %s gave %h, expected %h (mask %h)",
                        register_name(take_address), sampled_reg_rdata, take_expect, take_mask));
+      if (sampled_reg_ack === 1'b1 && take_pending && !take_write && take_stalls)
+        check_stalls_read(sampled_reg_rdata, take_reg_cycle);
     end
 
     // take
     take = sampled_rst_reg_n === 1'b1 && reg_req && sampled_reg_ack !== 1'b1 && reg_cycle >= reg_d + 2;
     if (take) begin
+      take_stalls = 1'b0;
       take_write = reg_write;
       take_address = reg_addr;
       if (!reg_write)
@@ -1314,6 +1325,172 @@
     -> reg_sampled;
   end
 
+  // ---------------------------------------------------------------------------
+  // STALLS reference (interface, Stall count)
+  //
+  // Each clk edge records N at the ports in two parts: stall_sure, the stall
+  // edges that the count must hold, and stall_maybe, the edges that the
+  // interface lets the design count or not. Those are the first clk edge after
+  // the rise of rst_reg_n (the count restarts at the first or the second), and
+  // the first clk edge after a fall of rst_n while a stall was in progress. We
+  // take a stall as in progress when the edge before the fall was a stall edge
+  // and out_ready is still 0 at that first edge. A rise of rst_reg_n at the
+  // same instant as a clk edge may be seen at that edge or the next, so that
+  // edge and the next two are then all candidates for the restart.
+
+  localparam int PHASE_BINS = 8;
+
+  longint stall_edges = 0;
+  longint stall_sure = 0;
+  int stall_maybe = 0;
+  int stall_epoch = 0;
+  longint restart_last = 0;
+  longint stall_sure_at [HISTORY];
+  int stall_maybe_at [HISTORY];
+  int stall_epoch_at [HISTORY];
+  bit stall_before = 1'b0;
+  bit clear_before = 1'b0;
+  realtime clear_rise_time = -1.0;
+
+  always @(posedge rst_reg_n)
+    clear_rise_time = $realtime;
+
+  function automatic bit at_rise(longint e);
+    return e >= 0 && edge_time[slot(e)] - clear_rise_time < 0.0005 && clear_rise_time - edge_time[slot(e)] < 0.0005;
+  endfunction
+
+  function automatic void watch_stalls();
+    bit stall;
+    bit clear_now;
+    bit held_over;
+    clear_now = rst_reg_n === 1'b1;
+    stall = sampled_out_valid === 1'b1 && sampled_out_ready === 1'b0;
+
+    // a new count from the first edge that sees rst_reg_n high
+    if (clear_now && !clear_before) begin
+      stall_epoch++;
+      stall_sure = 0;
+      stall_maybe = 0;
+      restart_last = cycle + 1;
+      if (at_rise(cycle)) begin
+        restart_last = cycle + 2;
+      end else if (at_rise(cycle - 1)) begin
+        stall_maybe = stall_before ? 1 : 0;
+        stall_sure_at[slot(cycle - 1)] = 0;
+        stall_maybe_at[slot(cycle - 1)] = stall_maybe;
+        stall_epoch_at[slot(cycle - 1)] = stall_epoch;
+      end
+    end
+
+    held_over = sampled_rst_n !== 1'b1 && rst_n_before && stall_before && sampled_out_ready === 1'b0;
+    if (clear_now && (stall || held_over)) begin
+      if (held_over || cycle < restart_last)
+        stall_maybe++;
+      else
+        stall_sure++;
+    end
+    if (stall)
+      stall_edges++;
+    stall_sure_at[slot(cycle)] = stall_sure;
+    stall_maybe_at[slot(cycle)] = stall_maybe;
+    stall_epoch_at[slot(cycle)] = stall_epoch;
+    stall_before = stall;
+    clear_before = clear_now;
+  endfunction
+
+  // What the reads have shown of the optional edges: up to the end of the
+  // last window, the design counted between known_low and known_high of the
+  // known_maybe optional edges there.
+  int known_epoch = -1;
+  int known_maybe = 0;
+  int known_low = 0;
+  int known_high = 0;
+  int stalls_reads = 0;
+  int stalls_first_reads = 0;
+  longint stalls_window_least = 0;
+  longint stalls_largest = 0;
+  int phase_reads [PHASE_BINS];
+
+  // A read taken at clk_reg edge r returns N(s) for one clk edge s from c-4 to
+  // c-1, c the last clk edge at or before clk_reg edge r-2. A read taken at d+2
+  // or d+3 after rst_reg_n returns 0, and the window holds from d+4.
+  function automatic void check_stalls_read(logic [31:0] value, longint r);
+    realtime sample_time;
+    longint c;
+    int low;
+    int high;
+    int k;
+    bit found;
+    string seen;
+    if ($isunknown(value)) begin
+      fail($sformatf("read of STALLS gave %h", value));
+      return;
+    end
+    if (longint'(value) > stalls_largest)
+      stalls_largest = longint'(value);
+    stalls_reads++;
+    if (r == reg_d + 2 || r == reg_d + 3) begin
+      stalls_first_reads++;
+      if (value !== 32'h0)
+        fail($sformatf("read of STALLS taken at edge d+%0d after rst_reg_n gave %0d, expected 0", r - reg_d, value));
+      return;
+    end
+
+    sample_time = reg_edge_time[(r - 2) % REG_HISTORY];
+    c = cycle;
+    while (c > 0 && c > cycle - 64 && edge_time[slot(c)] > sample_time)
+      c--;
+    if (edge_time[slot(c)] > sample_time || c < 5) begin
+      fail($sformatf("bench: no clk edge found before clk_reg edge %0d for a STALLS read", r - 2));
+      return;
+    end
+    phase_reads[$rtoi((sample_time - edge_time[slot(c)]) / clk_period * PHASE_BINS) % PHASE_BINS]++;
+    for (longint s = c - 4; s <= c - 1; s++)
+      if (stall_epoch_at[slot(s)] != stall_epoch) begin
+        fail($sformatf("bench: the window of a STALLS read (clk edge %0d) reaches before the count restarted", c));
+        return;
+      end
+    stalls_window_least = stall_sure_at[slot(c - 4)];
+    if (known_epoch != stall_epoch) begin
+      known_epoch = stall_epoch;
+      known_maybe = 0;
+      known_low = 0;
+      known_high = 0;
+    end
+
+    // s in the window for which value - stall_sure(s) is a number of optional
+    // edges that agrees with the earlier reads
+    found = 1'b0;
+    low = 1 << 30;
+    high = -1;
+    seen = "";
+    for (longint s = c - 4; s <= c - 1; s++) begin
+      k = int'(value - 32'(stall_sure_at[slot(s)]));
+      if (stall_maybe_at[slot(s)] == 0)
+        seen = {seen, $sformatf(" %0d", 32'(stall_sure_at[slot(s)]))};
+      else
+        seen = {seen, $sformatf(" %0d+%0d", 32'(stall_sure_at[slot(s)]), stall_maybe_at[slot(s)])};
+      if (k >= 0 && k >= known_low && k <= stall_maybe_at[slot(s)] &&
+          k <= known_high + stall_maybe_at[slot(s)] - known_maybe) begin
+        found = 1'b1;
+        if (k < low)
+          low = k;
+        if (k + stall_maybe_at[slot(c - 1)] - stall_maybe_at[slot(s)] > high)
+          high = k + stall_maybe_at[slot(c - 1)] - stall_maybe_at[slot(s)];
+      end
+    end
+    if (!found) begin
+      fail($sformatf("read of STALLS taken at clk_reg edge d+%0d gave %0d, expected N at clk edges %0d to %0d:%s",
+                     r - reg_d, value, c - 4, c - 1, seen));
+      return;
+    end
+    if (high > known_high + stall_maybe_at[slot(c - 1)] - known_maybe)
+      high = known_high + stall_maybe_at[slot(c - 1)] - known_maybe;
+    known_low = low > known_low ? low : known_low;
+    known_high = high;
+    known_maybe = stall_maybe_at[slot(c - 1)];
+  endfunction
+
   bit reg_port_busy = 1'b0;
   realtime reg_free_time = -1.0;
 
@@ -2141,7 +2318,7 @@
              freeze_seen[12], freeze_seen[13], freeze_seen[14], freeze_seen[15]);
   endtask
 
-  // every CTRL rule, STATUS, INFO and address 3, in every state of the data path
+  // every CTRL rule, STATUS, INFO and STALLS, in every state of the data path
   task automatic run_registers();
     int rate;
     int width;
@@ -2159,9 +2336,9 @@
     read_check(CTRL);
     read_check(STATUS);
     read_check(INFO);
-    read_check(SPARE);
-    write_register(SPARE, 32'hffff_ffff);
-    read_check(SPARE);
+    read_check(STALLS);
+    write_register(STALLS, 32'hffff_ffff);
+    read_check(STALLS);
     read_check(CTRL);
     write_register(INFO, 32'hffff_fff0);
     read_check(INFO);
@@ -2256,7 +2433,7 @@
     read_check(CTRL);
     read_check(STATUS);
     write_register(STATUS, 32'h0000_0100);
-    write_register(SPARE, 32'h1234_5678);
+    write_register(STALLS, 32'h1234_5678);
     write_register(CTRL, ctrl_word(rate, width, 1'b0));
     s = queue_send(0, 1'b1);
     source_pause = 1'b0;
@@ -2697,6 +2874,453 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // STALLS cases
+  //
+  // A run lists its cases in +stalls=NAME,NAME, and they follow its released
+  // test. +test=stalls runs the cases of +case (mix without it) on their own.
+  // Traffic is the stallrun8 tensor (RATE 8, WIDTH 8) kept queued by a feeder,
+  // and STALLS is read by a poller as fast as the handshake allows, or with a
+  // random number of idle cycles. check_stalls_read checks every read.
+
+  bit poll_on = 1'b0;
+  bit poll_busy = 1'b0;
+  int poll_gap = 0;
+  bit poll_skip = 1'b0;
+  bit feed_on = 1'b0;
+  int stalls_reads_in_clk_reset = 0;
+
+  // a STALLS read that follows the previous access after this many idle clk_reg cycles
+  task automatic read_stalls_after(int idle);
+    logic [31:0] unused;
+    bit aborted;
+    if (idle > 0) begin
+      repeat (idle) @(reg_sampled);
+      #(reg_period / 4.0);
+      if (!reg_port_busy)
+        reg_free_time = $realtime;
+    end
+    reg_access(1'b0, STALLS, 32'h0, unused, aborted, 1'b0);
+    if (!aborted && rst_n !== 1'b1)
+      stalls_reads_in_clk_reset++;
+  endtask
+
+  task automatic stalls_poller();
+    forever begin
+      @(reg_sampled);
+      if (poll_on && sampled_rst_reg_n === 1'b1 && reg_cycle >= reg_d + 1) begin
+        poll_busy = 1'b1;
+        read_stalls_after(0);
+        while (poll_on && sampled_rst_reg_n === 1'b1) begin
+          // an idle cycle lets the manager program CTRL or clear the next tensor
+          if (poll_skip || (manager_on && next_start() < send_count &&
+                            (!send_cleared[next_start()] || !fields_match(next_start())))) begin
+            poll_skip = 1'b0;
+            read_stalls_after(1);
+          end else begin
+            read_stalls_after(poll_gap > 0 ? pick(0, poll_gap) : 0);
+          end
+        end
+        poll_busy = 1'b0;
+      end
+    end
+  endtask
+
+  task automatic stop_poller();
+    poll_on = 1'b0;
+    while (poll_busy)
+      @(reg_sampled);
+  endtask
+
+  task automatic stalls_feeder();
+    forever begin
+      @(sampled);
+      if (feed_on)
+        keep_fed(0, 300);
+    end
+  endtask
+
+  // out_ready held at 0 from the first edge at which a word is offered
+  task automatic begin_stall(string what);
+    longint start;
+    start = cycle;
+    while (sampled_out_valid !== 1'b1) begin
+      @(sampled);
+      if (cycle - start > 5000) begin
+        fail($sformatf("%s: no word offered in 5000 edges", what));
+        stop_run();
+      end
+    end
+    sink_hold = 1'b1;
+  endtask
+
+  // no traffic, and STALLS read once the window holds no stall edge
+  task automatic read_stalls_at_rest(output logic [31:0] value);
+    stop_poller();
+    feed_on = 1'b0;
+    sink_hold = 1'b0;
+    wait_idle(40000, "STALLS at rest");
+    wait_edges(40);
+    read_register(STALLS, value);
+  endtask
+
+  // rst_n alone, asserted a quarter period after a clk edge
+  task automatic stalls_clk_reset(int edges);
+    @(sampled);
+    #(clk_period / 4.0);
+    assert_clk_reset();
+    release_clk_reset(edges);
+  endtask
+
+  // rst_reg_n alone or with rst_n, with a STALLS read held through it and taken at d+2
+  task automatic stalls_reg_reset(bit with_clk, int reg_edges, int clk_edges, string what);
+    bit was_polling;
+    was_polling = poll_on;
+    stop_poller();
+    hold_manager();
+    wait_edges(pick(0, 8));
+    @(sampled);
+    #(clk_period / 4.0);
+    if (with_clk)
+      assert_clk_reset();
+    assert_reg_reset();
+    start_held_request(1'b0, STALLS, 32'h0);
+    fork
+      release_reg_reset(reg_edges);
+      if (with_clk)
+        release_clk_reset(clk_edges);
+    join
+    wait_held_request(what);
+    start_manager();
+    poll_on = was_polling;
+  endtask
+
+  task automatic stalls_traffic();
+    load_case("stallrun8");
+    start_manager();
+    feed_on = 1'b1;
+  endtask
+
+  // random back-pressure at several out_ready rates, with writes to STALLS
+  task automatic stalls_backpressure(int steps);
+    int rates [5] = '{90, 70, 50, 25, 5};
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    longint edges;
+    string what;
+    stalls_traffic();
+    poll_gap = 2;
+    poll_on = 1'b1;
+    for (int i = 0; i < steps; i++) begin
+      ready_percent = rates[i];
+      wait_edges(600);
+      stop_poller();
+      write_register(STALLS, next_random());
+      write_register(STALLS, 32'hffff_ffff);
+      read_check(CTRL);
+      read_check(INFO);
+      poll_on = 1'b1;
+    end
+    ready_percent = 100;
+    poll_gap = 0;
+    read_stalls_at_rest(count_before);
+    edges = stall_edges;
+    write_register(STALLS, 32'h0);
+    write_register(STALLS, ~count_before);
+    read_register(STALLS, count_after);
+    if (count_after !== count_before)
+      fail($sformatf("STALLS read %0d before two writes to it at rest and %0d after", count_before, count_after));
+    $display("stalls backpressure: STALLS %0d after %0d steps of random out_ready", count_before, steps);
+  endtask
+
+  // the 512-cycle stall at RATE 8, against the same input without it
+  task automatic stalls_512();
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    longint edges;
+    string what;
+    load_case("stallrun8");
+    hold_manager();
+    program_for(0);
+    poll_on = 1'b1;
+    traced_pass(0, 0, 0, "STALLS, stallrun8 without a stall");
+    trace_ref = trace_run;
+    read_stalls_at_rest(count_before);
+    edges = stall_edges;
+    poll_on = 1'b1;
+    what = "STALLS, stallrun8 with a 512-cycle stall from edge d+300";
+    traced_pass(0, 300, STALL_CYCLES, what);
+    compare_traces(what);
+    read_stalls_at_rest(count_after);
+    $display("stalls 512: STALLS rose by %0d over the stall, %0d stall edges at the ports", count_after - count_before, stall_edges - edges);
+    if (count_after - count_before != 32'(stall_edges - edges))
+      fail($sformatf("%s: STALLS rose by %0d, with %0d stall edges at the ports", what, count_after - count_before, stall_edges - edges));
+    if (stall_edges - edges < STALL_CYCLES - 8)
+      fail($sformatf("bench: %s gave only %0d stall edges", what, stall_edges - edges));
+  endtask
+
+  // a stall long enough to freeze the pipeline
+  task automatic stalls_freeze();
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    longint edges;
+    longint start;
+    longint freeze_edge;
+    read_stalls_at_rest(count_before);
+    edges = stall_edges;
+    stalls_traffic();
+    poll_gap = 1;
+    poll_on = 1'b1;
+    begin_stall("stalls freeze");
+    start = cycle;
+    freeze_edge = -1;
+    while (cycle - start < 2500) begin
+      @(sampled);
+      if (freeze_edge < 0 && held_words() >= FREEZE_WORDS + WORDS_OUTSIDE_SRAM)
+        freeze_edge = cycle;
+    end
+    if (freeze_edge < 0)
+      fail("bench: stalls freeze: the FIFO did not fill in 2500 stalled edges");
+    sink_hold = 1'b0;
+    poll_gap = 0;
+    read_stalls_at_rest(count_after);
+    $display("stalls freeze: freeze from stall edge %0d, STALLS rose by %0d, %0d stall edges at the ports",
+             freeze_edge - start, count_after - count_before, stall_edges - edges);
+    if (count_after - count_before != 32'(stall_edges - edges))
+      fail($sformatf("stalls freeze: STALLS rose by %0d, with %0d stall edges at the ports", count_after - count_before, stall_edges - edges));
+  endtask
+
+  // rst_n alone in a stall, with reads before, during and after it on both
+  // clk_reg parities
+  task automatic stalls_clk_resets(int passes);
+    int lengths [4] = '{3, 40, 3, 40};
+    stalls_traffic();
+    poll_on = 1'b1;
+    for (int i = 0; i < passes; i++) begin
+      begin_stall("stalls clk reset");
+      wait_edges(pick(20, 60));
+      if (i % 2 == 1)
+        poll_skip = 1'b1;
+      wait_edges(pick(0, 16));
+      stalls_clk_reset(lengths[i % 4]);
+      begin_stall("stalls after a clk reset");
+      wait_edges(pick(40, 120));
+      sink_hold = 1'b0;
+      wait_edges(pick(20, 200));
+    end
+  endtask
+
+  // rst_reg_n alone, then both resets, in a stall and at rest with a count held
+  task automatic stalls_reg_resets(bit with_clk, int passes);
+    int reg_lengths [2] = '{3, 6};
+    int clk_lengths [2] = '{3, 9};
+    logic [31:0] value;
+    string what;
+    what = with_clk ? "both resets" : "rst_reg_n";
+    stalls_traffic();
+    poll_on = 1'b1;
+    for (int i = 0; i < passes; i++) begin
+      begin_stall({"stalls ", what});
+      wait_edges(pick(30, 120));
+      stalls_reg_reset(with_clk, reg_lengths[i % 2], clk_lengths[i % 2], {what, " in a stall"});
+      feed_on = 1'b1;
+      begin_stall({"stalls after ", what});
+      wait_edges(pick(40, 120));
+      sink_hold = 1'b0;
+      wait_edges(pick(20, 200));
+    end
+
+    // the clear with no stall going on
+    read_stalls_at_rest(value);
+    if (value == 0)
+      fail($sformatf("bench: stalls %s: no count held before the reset at rest", what));
+    poll_on = 1'b1;
+    stalls_reg_reset(with_clk, 3, 3, {what, " at rest"});
+    wait_edges(60);
+    stop_poller();
+    write_register(STALLS, 32'h0000_0001);
+    read_stalls_at_rest(value);
+  endtask
+
+  // rst_reg_n in a stall, with the first STALLS read after it taken at edge
+  // d+2 to d+5
+  task automatic stalls_late_reads();
+    logic [31:0] unused;
+    bit aborted;
+    stalls_traffic();
+    poll_on = 1'b1;
+    for (int first = 2; first <= 5; first++) begin
+      begin_stall("stalls first read");
+      wait_edges(pick(30, 120));
+      if (first == 2) begin
+        stalls_reg_reset(1'b0, 3, 3, "rst_reg_n in a stall");
+      end else begin
+        stop_poller();
+        hold_manager();
+        @(sampled);
+        #(clk_period / 4.0);
+        assert_reg_reset();
+        release_reg_reset(3);
+        while (reg_cycle < reg_d + first - 1)
+          @(reg_sampled);
+        #(reg_period / 4.0);
+        reg_free_time = $realtime;
+        reg_access(1'b0, STALLS, 32'h0, unused, aborted, 1'b0);
+        if (take_reg_cycle != reg_d + first)
+          fail($sformatf("bench: first STALLS read after rst_reg_n taken at d+%0d, planned d+%0d", take_reg_cycle - reg_d, first));
+
+        // a read that must give 0 or the window, against a count that has moved
+        if (first == 3 && stall_sure == 0)
+          fail("bench: stalls first read: no stall edge counted by the read at d+3");
+        if (first >= 4 && stalls_window_least == 0)
+          fail($sformatf("bench: stalls first read: no stall edge counted before the window of the read at d+%0d", first));
+        start_manager();
+        poll_on = 1'b1;
+      end
+      feed_on = 1'b1;
+      wait_edges(pick(40, 120));
+      sink_hold = 1'b0;
+      wait_edges(pick(20, 200));
+    end
+  endtask
+
+  // resets of minimum length from a random state of traffic and back-pressure
+  task automatic stalls_minimum(int passes);
+    int kind;
+    stalls_traffic();
+    gap_mode = 1;
+    gap_percent = 20;
+    gap_longest = 3;
+    poll_gap = 3;
+    poll_on = 1'b1;
+    for (int i = 0; i < passes; i++) begin
+      ready_percent = pick(5, 95);
+      wait_edges(pick(100, 500));
+      if (next_random() < 32'h8000_0000) begin
+        sink_hold = 1'b1;
+        wait_edges(pick(1, 150));
+      end
+      kind = pick(0, 2);
+      $display("stalls minimum: %s at edge %0d, out_ready %0d%%, sink held %0b",
+               kind == 0 ? "rst_n" : kind == 1 ? "rst_reg_n" : "both resets", cycle, ready_percent, sink_hold);
+      if (kind == 0)
+        stalls_clk_reset(3);
+      else
+        stalls_reg_reset(kind == 2, 3, 3, "reset of minimum length");
+      feed_on = 1'b1;
+      wait_edges(pick(0, 100));
+      sink_hold = 1'b0;
+    end
+    ready_percent = 100;
+    gap_mode = 0;
+    poll_gap = 0;
+  endtask
+
+  // reads through a long stall, with clk_reg slipping 8 ps a cycle against clk
+  // so that the sample edge takes every phase of the clk cycle
+  task automatic stalls_crossing(int edges, bit all_phases);
+    string counts;
+    int empty;
+    foreach (phase_reads[i])
+      phase_reads[i] = 0;
+    stalls_traffic();
+    poll_on = 1'b1;
+    begin_stall("stalls crossing");
+    reg_slip = 0.008;
+    for (int i = 0; i < edges / 100; i++) begin
+      wait_edges(100);
+      if (next_random() % 4 == 0)
+        poll_skip = 1'b1;
+    end
+    reg_slip = 0.0;
+    sink_hold = 1'b0;
+    counts = "";
+    empty = 0;
+    foreach (phase_reads[i]) begin
+      counts = {counts, $sformatf(" %0d", phase_reads[i])};
+      if (phase_reads[i] == 0)
+        empty++;
+    end
+    $display("stalls crossing: reads by the phase of clk_reg edge r-2 in the clk cycle, in eighths:%s", counts);
+    if (all_phases && empty > 0)
+      fail($sformatf("stalls crossing: no STALLS read sampled in %0d of the %0d phases of the clk cycle", empty, PHASE_BINS));
+  endtask
+
+  // one STALLS case, from the bench at rest back to rest
+  task automatic stalls_case(string name);
+    logic [31:0] value;
+    int reads;
+    int reads_in_clk_reset;
+    reads = stalls_reads;
+    reads_in_clk_reset = stalls_reads_in_clk_reset;
+    case (name)
+      "mix": begin
+        stalls_backpressure(2);
+        stalls_clk_resets(2);
+        stalls_reg_resets(1'b0, 1);
+        stalls_crossing(600, 1'b0);
+      end
+      "backpressure": stalls_backpressure(5);
+      "stall512": stalls_512();
+      "freeze": stalls_freeze();
+      "clk_reset": stalls_clk_resets(4);
+      "reg_reset": stalls_reg_resets(1'b0, 2);
+      "both_resets": stalls_reg_resets(1'b1, 2);
+      "minimum": stalls_minimum(10);
+      "crossing": stalls_crossing(3000, 1'b1);
+      "first_read": stalls_late_reads();
+      default: begin
+        fail({"unknown STALLS case ", name});
+        stop_run();
+      end
+    endcase
+    read_stalls_at_rest(value);
+    reads = stalls_reads - reads;
+    reads_in_clk_reset = stalls_reads_in_clk_reset - reads_in_clk_reset;
+    $display("stalls %s: %0d STALLS reads checked, largest count read %0d, %0d reads while rst_n was low",
+             name, reads, stalls_largest, reads_in_clk_reset);
+    if (reads < 10)
+      fail($sformatf("bench: stalls %s: only %0d STALLS reads checked", name, reads));
+    if (name == "clk_reset" && reads_in_clk_reset == 0)
+      fail("bench: stalls clk_reset: no STALLS read while rst_n was low");
+  endtask
+
+  bit stalls_helpers = 1'b0;
+
+  // STALLS cases named in a comma-separated list, one after another
+  task automatic run_stalls_cases(string list);
+    string name;
+    if (!stalls_helpers) begin
+      stalls_helpers = 1'b1;
+      fork
+        stalls_poller();
+        stalls_feeder();
+      join_none
+    end
+
+    // a released test may leave the manager on, input gaps or random out_ready
+    hold_manager();
+    gap_mode = 0;
+    ready_percent = 100;
+    sink_hold = 1'b0;
+    source_pause = 1'b0;
+    wait_idle(100000, "before the STALLS cases");
+
+    name = "";
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        stalls_case(name);
+        name = "";
+      end else begin
+        name = {name, string'(list[i])};
+      end
+    end
+  endtask
+
+  task automatic run_stalls();
+    run_stalls_cases(case_option == "" ? "mix" : case_option);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Start
 
   task automatic clock_main();
@@ -2710,7 +3334,7 @@
     #(reg_phase);
     clk_reg = 1'b1;
     forever begin
-      #(reg_period / 2.0);
+      #(reg_period / 2.0 + (clk_reg ? reg_slip : 0.0));
       clk_reg = ~clk_reg;
     end
   endtask
@@ -2721,13 +3345,15 @@
     stop_run();
   endtask
 
-  task automatic finish_checks();
+  task automatic finish_checks(string what);
     wait_idle(100000, "end of run");
     wait_edges(200);
     if (group_edge.num() != 0)
       fail($sformatf("%0d groups never gave their first word", group_edge.num()));
     $display("run %s: %0d beats in, %0d words out, %0d groups timed, %0d behind a stall, %0d clk resets",
-             test_name, beats_moved, words_moved, latency_checked, latency_skipped, clk_resets);
+             what, beats_moved, words_moved, latency_checked, latency_skipped, clk_resets);
+    $display("STALLS: %0d reads checked (%0d at d+2 or d+3), largest count read %0d, %0d stall edges at the ports",
+             stalls_reads, stalls_first_reads, stalls_largest, stall_edges);
 `ifdef INTERNAL_CHECKS
     $display("internal checks: %0d clock gates at %0d edges, open %0d times; pending RATE and WIDTH changed %0d times",
              GATES, gate_edges, gate_openings, pending_changes);
@@ -2739,6 +3365,7 @@
     longint offset_ps;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("case=%s", case_option));
+    void'($value$plusargs("stalls=%s", stalls_list));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", clk_period));
     void'($value$plusargs("watchdog_us=%f", watchdog_us));
@@ -2771,9 +3398,16 @@
       "registers": run_registers();
       "resets": run_resets();
       "random": run_random();
+      "stalls": run_stalls();
       default: fail({"unknown test ", test_name});
     endcase
-    finish_checks();
+    finish_checks(test_name);
+
+    // STALLS cases after the released test and its checks
+    if (stalls_list != "") begin
+      run_stalls_cases(stalls_list);
+      finish_checks({test_name, " with STALLS ", stalls_list});
+    end
     stop_run();
   end
 
