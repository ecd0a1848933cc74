diff -ruN a/tb/molonglo_tb.sv b/tb/molonglo_tb.sv
--- a/tb/molonglo_tb.sv
+++ b/tb/molonglo_tb.sv
@@ -50,6 +50,7 @@
   string test_name = "workload";
   string case_option = "";
   string stalls_list = "";
+  string repairs_list = "";
   int seed = 1;
   real clk_period = 1.176;
   real reg_period = 10.0;
@@ -1325,6 +1326,27 @@
     -> reg_sampled;
   end
 
+  // First-beat window at the fall of rst_reg_n
+  // With ENABLE 1, a first beat may be taken at clk edges 1 to 4 after the fall
+  // at the port and never from edge 5 on, so the data path can stop before any
+  // clk_reg edge has sampled the reset. The window therefore opens at the first
+  // clk edge after the fall (an edge at the same instant does not count), and
+  // the clk_reg block above replaces it with its own, which ends where it did.
+  longint reg_fall_last_edge = -1;
+
+  always @(negedge rst_reg_n) begin
+    longint last;
+    last = cycle;
+    // a clk edge at this instant whose monitor has not run yet
+    if (clk === 1'b1 && $realtime - edge_time[slot(cycle)] > clk_period / 2.0)
+      last = cycle + 1;
+    reg_fall_last_edge = last;
+    if (mirror_enable && rst_reg_before) begin
+      uncertain_from = last + 1;
+      uncertain_to = last + 40;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // STALLS reference (interface, Stall count)
   //
@@ -3321,6 +3343,634 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Reset and register-port cases: +test=reset_repairs runs the cases below in
+  // this order, or one of them with +case=NAME. A released run lists cases in
+  // +repairs=NAME,NAME: power_up then replaces its start-up and is checked
+  // before the test, and the others follow the test and its STALLS cases in
+  // the listed order.
+  //
+  //   power_up     a first beat offered from power-up, rst_n released first and
+  //                rst_reg_n low for six clk_reg edges after it: no beat while
+  //                rst_reg_n is low, none before a CTRL write after it (the
+  //                bench powers up two-state, so reset_xcheck is the check that
+  //                sees an unknown CTRL)
+  //   held_write   a CTRL write setting ENABLE held across rst_reg_n, presented
+  //                after R0, R1 or R2: taken once at d+2, the held beat not
+  //                taken before the write reaches the data path
+  //   lost_sample  minimum-length rst_n and rst_reg_n whose first low sample is
+  //                lost in the reset synchronizer; lost_sample_clk and
+  //                lost_sample_reg run one half
+  //   overlap      rst_n inside rst_reg_n, swept against the configuration
+  //                capture: never RATE 8 / WIDTH 512 unless written
+  //   enable_fall  a first beat offered at clk edge 1 to 8 after rst_reg_n falls
+  //                with ENABLE 1: never taken from edge 5 on
+  //
+  // All cases use the rates case: RATE 3 WIDTH 24 and RATE 5 WIDTH 40,
+  // and RATE 4 WIDTH 136 for the flowing stream of lost_sample. The expected words are the model's for the tensor
+  // whose first beat the source offers, so a tensor coded with other fields fails.
+
+  bit rr_active = 1'b0;
+  int rr_a = 0;       // RATE 3, WIDTH 24
+  int rr_b = 0;       // RATE 5, WIDTH 40
+  int rr_flow = 0;    // RATE 4, WIDTH 136
+  int rr_pu_send = -1;
+  bit rr_pu_watch = 1'b0;
+  int rr_ack_count = 0;
+  longint rr_ack_last = -1;
+  bit rr_out_valid_at [HISTORY];
+  int rr_words = 0;
+  int rr_words_first_tensor = -1;
+
+  function automatic int rr_find(int rate, int width);
+    for (int t = 0; t < tensor_count; t++)
+      if (tensor_rate[t] == rate && tensor_width[t] == width)
+        return t;
+    fail($sformatf("bench: case %s has no tensor at RATE %0d WIDTH %0d", loaded_case, rate, width));
+    stop_run();
+    return 0;
+  endfunction
+
+  task automatic rr_load();
+    if (loaded_case != "rates")
+      load_case("rates");
+    rr_a = rr_find(3, 24);
+    rr_b = rr_find(5, 40);
+    rr_flow = rr_find(4, 136);
+  endtask
+
+  function automatic longint rr_ps(realtime t);
+    return longint'(t * 1000.0 + 0.5);
+  endfunction
+
+  task automatic rr_wait_until(longint t_ps);
+    longint now_ps;
+    now_ps = rr_ps($realtime);
+    if (t_ps > now_ps)
+      #(real'(t_ps - now_ps) / 1000.0);
+  endtask
+
+  // the first clk edge from `from` to `to` at which a beat transferred, or -1
+  function automatic longint rr_first_transfer(longint from, longint to);
+    if (from < cycle - HISTORY + 2)
+      from = cycle - HISTORY + 2;
+    if (to > cycle)
+      to = cycle;
+    for (longint c = from; c <= to; c++)
+      if (c >= 1 && edge_in_ready[slot(c)] && edge_in_valid[slot(c)])
+        return c;
+    return -1;
+  endfunction
+
+  // clk side, after the monitor of each edge: out_valid per edge, words of the
+  // first tensor to end, and in_ready while rst_reg_n is low after power-up
+  always @(sampled) begin
+    rr_out_valid_at[slot(cycle)] = sampled_out_valid === 1'b1;
+    if (sampled_out_valid === 1'b1 && sampled_out_ready === 1'b1 && sampled_rst_n === 1'b1) begin
+      rr_words++;
+      if (sampled_out_last === 1'b1 && rr_words_first_tensor < 0)
+        rr_words_first_tensor = rr_words;
+    end
+    if (rr_pu_watch && sampled_rst_n === 1'b1 && rst_reg_n !== 1'b1 && sampled_in_ready !== 1'b0)
+      fail($sformatf("power_up: in_ready %b at clk edge d+%0d, rst_n released and rst_reg_n still low",
+                     sampled_in_ready, cycle - clk_d));
+  end
+
+  // every reg_ack seen at a clk_reg edge, whatever rst_reg_n is
+  always @(reg_sampled) begin
+    if (rr_active && sampled_reg_ack === 1'b1) begin
+      rr_ack_count++;
+      rr_ack_last = reg_cycle;
+    end
+  end
+
+`ifdef INTERNAL_CHECKS
+  // No transfer on either stream and no reg_ack at an
+  // edge at which the synchronized reset of its domain acts (value before the edge).
+  longint rr_clk_count = 0;
+  longint rr_reg_count = 0;
+  bit rr_clk_reset_at [HISTORY];
+  bit rr_reg_reset_at [REG_HISTORY];
+
+  always @(posedge clk) begin
+    rr_clk_count++;
+    rr_clk_reset_at[slot(rr_clk_count)] = dut.reset === 1'b1;
+    if (rr_active && dut.reset === 1'b1 && (in_ready !== 1'b0 || out_valid !== 1'b0))
+      fail($sformatf("in_ready %b, out_valid %b at a clk edge at which the synchronized clk reset acts",
+                     in_ready, out_valid));
+  end
+
+  always @(posedge clk_reg) begin
+    rr_reg_count++;
+    rr_reg_reset_at[rr_reg_count % REG_HISTORY] = dut.reset_reg === 1'b1;
+    if (rr_active && dut.reset_reg === 1'b1 && reg_ack !== 1'b0)
+      fail($sformatf("reg_ack %b at a clk_reg edge at which the synchronized register reset acts", reg_ack));
+  end
+`endif
+
+  // Power-up of the power_up case, in place of start_up: both resets low from
+  // time 0, a first beat offered from the first cycle, rst_n released after
+  // four clk edges, rst_reg_n low for six more clk_reg edges after that.
+  task automatic rr_start_up();
+    rr_load();
+    rr_active = 1'b1;
+    rr_pu_watch = 1'b1;
+    rst_n = 1'b0;
+    rst_reg_n = 1'b0;
+    rr_pu_send = queue_send(rr_a, 1'b1);
+    release_clk_reset(4);
+    repeat (6) @(reg_sampled);
+    #(reg_period / 4.0);
+    rst_reg_n = 1'b1;
+    @(sampled);
+    rr_pu_watch = 1'b0;
+    while (!(rst_reg_before && reg_cycle >= reg_d + 2))
+      @(reg_sampled);
+    wait_edges(4);
+    started_up = 1'b1;
+  endtask
+
+  task automatic rr_power_up();
+    longint c;
+    string what;
+    what = "power_up";
+    if (rr_pu_send < 0) begin
+      fail("bench: power_up runs only from power-up, as the first case");
+      return;
+    end
+    // CTRL holds its reset value, so the beat offered from power-up still waits
+    read_check(CTRL);
+    wait_edges(20);
+    c = rr_first_transfer(1, cycle);
+    if (c >= 0)
+      fail($sformatf("%s: a beat offered from power-up transferred at clk edge d+%0d, before any CTRL write",
+                     what, c - clk_d));
+    write_register(CTRL, ctrl_word(tensor_rate[rr_a], tensor_width[rr_a], 1'b1));
+    while (cycle < edge_after_take + ENABLE_RISE_LAST + 2)
+      @(sampled);
+    c = rr_first_transfer(1, edge_after_take + ENABLE_RISE_FIRST - 2);
+    if (c >= 0)
+      fail($sformatf("%s: a beat offered from power-up transferred at clk edge %0d after the CTRL write, expected from edge %0d",
+                     what, c - edge_after_take + 1, ENABLE_RISE_FIRST));
+    expect_enable_first_beat(rr_pu_send, what);
+    wait_idle(5000, what);
+    $display("power_up: first beat held until edge %0d after the CTRL write taken at clk_reg edge d+%0d",
+             send_first_edge[rr_pu_send] - edge_after_take + 1, take_reg_cycle - reg_d);
+  endtask
+
+  // A CTRL write that sets ENABLE, presented after R0 (variant 0), R1 or R2 and
+  // held until reg_ack, with rst_reg_n falling 2.5 ns before R1, low across
+  // R1..R4 (R1..R3 with lost, whose first low sample the synchronizer loses)
+  // and rising 2.5 ns after; ENABLE 0 before, a first beat offered throughout.
+  task automatic rr_held_write_one(int variant, bit lost);
+    string what;
+    int s;
+    longint start;
+    longint r0;
+    longint c;
+    logic [31:0] word;
+    if (lost)
+      what = "held write across a minimum rst_reg_n whose first low sample is lost";
+    else
+      what = $sformatf("held write first presented after R%0d", variant);
+    wait_idle(20000, what);
+    disable_at_idle();
+    word = ctrl_word(tensor_rate[rr_b], tensor_width[rr_b], 1'b1);
+    start = cycle + 1;
+    s = queue_send(rr_b, 1'b1);
+    wait_edges(10);
+    @(reg_sampled);
+    #(1.0);
+    if (variant == 0)
+      start_held_request(1'b1, CTRL, word);
+    @(reg_sampled);
+    r0 = reg_cycle;
+    rr_ack_count = 0;
+    rr_ack_last = -1;
+    #(reg_period * 0.75);
+    assert_reg_reset();
+    if (variant == 1)
+      start_held_request(1'b1, CTRL, word);
+    if (variant == 2 || lost) begin
+      @(reg_sampled);
+      if (lost) begin
+`ifdef INTERNAL_CHECKS
+        // the first flop of the register reset synchronizer resolves to 1 at R1
+        #(0.5);
+        dut.u_reset_sync_reg.stage1 = 1'b1;
+`endif
+      end else begin
+        #(1.0);
+        start_held_request(1'b1, CTRL, word);
+      end
+    end
+    release_reg_reset(lost ? 3 : 4);
+    wait_held_request(what);
+    repeat (3) @(reg_sampled);
+    if (rr_ack_count != 1 || rr_ack_last != reg_d + 3)
+      fail($sformatf("%s: reg_ack seen %0d times, last at clk_reg edge d+%0d (R0 is d-%0d), expected once at d+3",
+                     what, rr_ack_count, rr_ack_last - reg_d, reg_d - r0));
+`ifdef INTERNAL_CHECKS
+    if (lost && (rr_reg_reset_at[(r0 + 3) % REG_HISTORY] || !rr_reg_reset_at[reg_d % REG_HISTORY] ||
+                 !rr_reg_reset_at[(reg_d + 1) % REG_HISTORY]))
+      fail($sformatf("bench: %s: the register reset did not act at d and d+1 alone", what));
+`endif
+    while (cycle < edge_after_take + ENABLE_RISE_LAST + 2)
+      @(sampled);
+    c = rr_first_transfer(start, edge_after_take + ENABLE_RISE_FIRST - 2);
+    if (c >= 0)
+      fail($sformatf("%s: the held beat transferred at clk edge %0d after the clk_reg edge d+%0d that took the write, expected from edge %0d",
+                     what, c - edge_after_take + 1, take_reg_cycle - reg_d, ENABLE_RISE_FIRST));
+    expect_enable_first_beat(s, what);
+    wait_idle(5000, what);
+    read_check(CTRL);
+  endtask
+
+  task automatic rr_held_write();
+    for (int v = 0; v < 3; v++)
+      rr_held_write_one(v, 1'b0);
+  endtask
+
+  // rst_n falls 100 ps before clk edge e1 and rises 100 ps after e3 while data
+  // flows, and the first flop of the reset synchronizer resolves to 1 at e1, so
+  // the synchronized reset acts at e4 (d) and e5 alone.
+  task automatic rr_lost_clk_sample();
+    string what;
+    longint e1;
+    longint words;
+    int unused;
+    what = "minimum rst_n whose first low sample is lost";
+    wait_idle(20000, what);
+    program_for(rr_flow);
+    for (int i = 0; i < 8; i++)
+      unused = queue_send(rr_flow, 1'b1);
+    words = words_moved;
+    while (!(tensor_in_progress && send_head >= 1 && words_moved >= words + 20))
+      @(sampled);
+    wait_edges(pick(0, 15));
+    #(clk_period - 0.1);
+    rst_n = 1'b0;
+    @(sampled);
+    e1 = cycle;
+`ifdef INTERNAL_CHECKS
+    #(0.1);
+    dut.u_reset_sync.stage1 = 1'b1;
+`endif
+    @(sampled);
+    @(sampled);
+    #(0.1);
+    rst_n = 1'b1;
+    while (cycle < e1 + 6)
+      @(sampled);
+    if (clk_d != e1 + 3)
+      fail($sformatf("bench: %s: d is e%0d, expected e4", what, clk_d - e1 + 1));
+`ifdef INTERNAL_CHECKS
+    if (rr_clk_reset_at[slot(e1 + 2)] || !rr_clk_reset_at[slot(e1 + 3)] || !rr_clk_reset_at[slot(e1 + 4)])
+      fail($sformatf("bench: %s: the synchronized reset did not act at e4 and e5 alone", what));
+`endif
+    for (longint c = e1 + 3; c <= e1 + 4; c++) begin
+      if (edge_in_ready[slot(c)])
+        fail($sformatf("%s: in_ready 1 at e%0d, at which the synchronized reset acts", what, c - e1 + 1));
+      if (rr_out_valid_at[slot(c)])
+        fail($sformatf("%s: out_valid 1 at e%0d, at which the synchronized reset acts", what, c - e1 + 1));
+    end
+    wait_idle(20000, what);
+    $display("lost_sample: data flowed through a clk reset acting at e4 and e5 alone, %0d words checked since", words_moved - words);
+  endtask
+
+  // lost_sample deposits into the reset synchronizers' first flops (internal
+  // forcing), so it runs only in the INTERNAL_CHECKS build and the sign-off build
+  // skips it; lost_sample_clk and lost_sample_reg run one half alone
+  task automatic rr_lost_sample(string name);
+`ifdef INTERNAL_CHECKS
+    if (name != "lost_sample_reg")
+      rr_lost_clk_sample();
+    if (name != "lost_sample_clk")
+      rr_held_write_one(0, 1'b1);
+`else
+    $display("lost_sample: skipped, it forces the reset synchronizers and runs only with +define+INTERNAL_CHECKS");
+`endif
+  endtask
+
+  // One point of the overlap sweep. CTRL is ENABLE 1, RATE 3, WIDTH 24 at rest.
+  // rst_reg_n falls 2.5 clk_reg cycles before clk_reg edge R (mid-cycle) and
+  // rises 2.5 ns after R+1; rst_n is low across four clk edges and rises half a
+  // cycle before clk edge d, at the release time nearest to off_ps before the
+  // fall of rst_reg_n. The source offers a first beat from the fall of rst_n on.
+  // After rst_reg_n rises the bench writes CTRL with ENABLE 1 again. Edge d+6,
+  // the first that can take a beat after rst_n, counted from the fall of
+  // rst_reg_n (edge k), decides what the rules allow:
+  //   k <= 0  the beat goes at d+6 with RATE 3 WIDTH 24 (tensor A), and a tensor
+  //           at RATE 5 WIDTH 40 (B) offered at the new write goes with it
+  //   1..4    the beat (A) may go early; the new write keeps RATE 3 WIDTH 24
+  //   k >= 5  the beat waits for the new write (RATE 5 WIDTH 40), so it is B's
+  task automatic rr_overlap_point(int i, inout int taken_early, inout int counts [3]);
+    longint period_ps;
+    longint half_ps;
+    longint off_ps;
+    longint now_ps;
+    longint fall_ps;
+    longint target_ps;
+    longint last_ps;
+    longint n;
+    longint d_ps;
+    longint rel_ps;
+    longint clk_fall_ps;
+    longint rise_ps;
+    longint d6_ps;
+    longint c0;
+    longint fall_edge;
+    longint take_edge;
+    int k;
+    int cls;
+    int held_t;
+    int next_t;
+    int s_held;
+    int s_next;
+    int first_send;
+    string what;
+    period_ps = rr_ps(clk_period);
+    half_ps = period_ps / 2;
+    off_ps = -30000 + longint'(i) * period_ps;
+    wait_idle(20000, "overlap");
+    program_for(rr_a);
+    now_ps = rr_ps($realtime);
+    fall_ps = rr_ps(reg_edge_time[reg_cycle % REG_HISTORY]) + longint'(reg_period * 500.0);
+    while (fall_ps < now_ps + 50000)
+      fall_ps += rr_ps(reg_period);
+    target_ps = fall_ps - off_ps;
+    c0 = cycle;
+    last_ps = rr_ps(edge_time[slot(cycle)]);
+    n = (target_ps + half_ps - last_ps + period_ps - 1) / period_ps;
+    d_ps = last_ps + n * period_ps;
+    rel_ps = d_ps - half_ps;
+    clk_fall_ps = rel_ps - 4 * period_ps;
+    rise_ps = fall_ps + rr_ps(reg_period * 3.75);
+    d6_ps = d_ps + 6 * period_ps;
+    if (d6_ps <= fall_ps)
+      k = -int'((fall_ps - d6_ps) / period_ps);
+    else
+      k = int'((d6_ps - fall_ps - 1) / period_ps) + 1;
+    cls = (k <= 0) ? 0 : (k <= 4 ? 1 : 2);
+    if (d6_ps == fall_ps || (fall_ps - last_ps) % period_ps == 0)
+      cls = 1;
+    held_t = (cls == 2) ? rr_b : rr_a;
+    next_t = (cls == 1) ? rr_a : rr_b;
+    what = $sformatf("overlap: rst_reg_n falls %0.3f ns %s the release of rst_n (R at d+%0.2f, d+6 is edge %0d after the fall)",
+                     real'(fall_ps > rel_ps ? fall_ps - rel_ps : rel_ps - fall_ps) / 1000.0,
+                     fall_ps > rel_ps ? "after" : "before", real'(fall_ps + 25000 - d_ps) / real'(period_ps), k);
+    first_send = send_count;
+    s_held = -1;
+    s_next = -1;
+    rr_words = 0;
+    rr_words_first_tensor = -1;
+    fork
+      begin
+        rr_wait_until(clk_fall_ps);
+        assert_clk_reset();
+        s_held = queue_send(held_t, 1'b1);
+        rr_wait_until(rel_ps);
+        rst_n = 1'b1;
+      end
+      begin
+        rr_wait_until(fall_ps);
+        assert_reg_reset();
+        rr_wait_until(rise_ps);
+        rst_reg_n = 1'b1;
+      end
+    join
+    fall_edge = reg_fall_last_edge;
+    if (clk_d != c0 + n)
+      fail($sformatf("bench: %s: d came at edge %0d, planned %0d", what, clk_d, c0 + n));
+
+    // CTRL again, ENABLE 1, after the rise; B offered from the take in the first class
+    fork
+      write_register(CTRL, ctrl_word(tensor_rate[next_t], tensor_width[next_t], 1'b1));
+    join_none
+    @(reg_taken);
+    if (cls == 0)
+      s_next = queue_send(next_t, 1'b1);
+    @(sampled);
+    take_edge = edge_after_take;
+    while (cycle < take_edge + ENABLE_RISE_LAST + 2 || reg_port_busy)
+      @(sampled);
+
+    // no first beat from edge 5 after the fall of rst_reg_n to edge 4 after the take
+    for (int s = first_send; s < send_count; s++)
+      if (send_first_edge[s] >= fall_edge + 5 && send_first_edge[s] <= take_edge + ENABLE_RISE_FIRST - 2)
+        fail($sformatf("%s: a first beat transferred at clk edge %0d after the fall of rst_reg_n (d+%0d), before edge %0d after the write that sets ENABLE again",
+                       what, send_first_edge[s] - fall_edge, send_first_edge[s] - clk_d, ENABLE_RISE_FIRST));
+    case (cls)
+      0: begin
+        expect_first_beat(s_held, clk_d + 6, what);
+        if (send_status[s_held] == DONE && send_last_edge[s_held] < take_edge)
+          expect_enable_first_beat(s_next, what);
+      end
+      1: begin
+        if (send_first_edge[s_held] >= 0 && send_first_edge[s_held] < take_edge)
+          taken_early++;
+        else
+          expect_enable_first_beat(s_held, what);
+      end
+      default: expect_enable_first_beat(s_held, what);
+    endcase
+    counts[cls]++;
+    $display("overlap %2d: fall of rst_reg_n %7.3f ns from the release of rst_n, R at d+%0.2f, d+6 is edge %0d after the fall; held beat (RATE %0d WIDTH %0d) taken at d+%0d",
+             i, real'(fall_ps - rel_ps) / 1000.0, real'(fall_ps + 25000 - d_ps) / real'(period_ps), k,
+             tensor_rate[held_t], tensor_width[held_t], send_first_edge[s_held] - clk_d);
+    wait_idle(20000, what);
+    wait_edges(2);
+    if (rr_words_first_tensor != tensor_words[held_t])
+      fail($sformatf("%s: the first tensor after the resets ended after %0d words, expected %0d (RATE %0d WIDTH %0d); RATE 8 WIDTH 512 gives 256",
+                     what, rr_words_first_tensor, tensor_words[held_t], tensor_rate[held_t], tensor_width[held_t]));
+  endtask
+
+  task automatic rr_overlap();
+    int counts [3] = '{0, 0, 0};
+    int taken_early = 0;
+    int points;
+    points = int'(60.0 / clk_period) + 1;
+    for (int i = 0; i < points; i++)
+      rr_overlap_point(i, taken_early, counts);
+    $display("overlap: %0d offsets from -30 ns to %0.3f ns (fall of rst_reg_n after the release of rst_n): %0d taken at d+6, %0d in the edge 1 to 4 window (%0d of them taken before the new write), %0d held for the new write",
+             points, -30.0 + real'(points - 1) * clk_period, counts[0], counts[1], taken_early, counts[2]);
+  endtask
+
+  // ENABLE 1 at RATE 3 WIDTH 24, stream idle, rst_reg_n falls half a clk cycle
+  // after a clk edge, 3.6 to 4.8 ns after a clk_reg edge; two tensors offered
+  // from clk edge k after the fall on. No first beat from edge 5 on until edge 5
+  // after a new write that sets ENABLE (with the same fields).
+  task automatic rr_enable_fall_one(int k, inout string taken);
+    string what;
+    int s1;
+    int s2;
+    int s;
+    longint e;
+    what = $sformatf("enable_fall: first beat offered from clk edge %0d after the fall of rst_reg_n", k);
+    wait_idle(20000, what);
+    program_for(rr_a);
+    s1 = queue_send(rr_a, 1'b0);
+    s2 = queue_send(rr_a, 1'b0);
+    @(reg_sampled);
+    #(3.0);
+    @(sampled);
+    e = cycle;
+    if (k <= 1) begin
+      send_cleared[s1] = 1'b1;
+      send_cleared[s2] = 1'b1;
+    end
+    #(clk_period / 2.0);
+    assert_reg_reset();
+    if (reg_fall_last_edge != e)
+      fail($sformatf("bench: %s: fall placed after edge %0d, expected %0d", what, reg_fall_last_edge, e));
+    if (k > 1) begin
+      while (cycle < e + k - 1)
+        @(sampled);
+      send_cleared[s1] = 1'b1;
+      send_cleared[s2] = 1'b1;
+    end
+    release_reg_reset(3);
+    write_register(CTRL, ctrl_word(tensor_rate[rr_a], tensor_width[rr_a], 1'b1));
+    while (cycle < edge_after_take + ENABLE_RISE_LAST + 2)
+      @(sampled);
+    for (int j = 0; j < 2; j++) begin
+      s = (j == 0) ? s1 : s2;
+      if (send_first_edge[s] >= e + 5 && send_first_edge[s] <= edge_after_take + ENABLE_RISE_FIRST - 2)
+        fail($sformatf("%s: a first beat transferred at clk edge %0d after the fall, before edge %0d after the write that sets ENABLE again",
+                       what, send_first_edge[s] - e, ENABLE_RISE_FIRST));
+    end
+    if (send_first_edge[s1] >= 0 && send_first_edge[s1] < edge_after_take)
+      taken = {taken, $sformatf(" %0d", send_first_edge[s1] - e)};
+    s = waiting_at(edge_after_take);
+    if (s >= 0)
+      expect_enable_first_beat(s, what);
+    wait_idle(20000, what);
+  endtask
+
+  task automatic rr_enable_fall();
+    string taken;
+    taken = "";
+    for (int k = 1; k <= 8; k++)
+      rr_enable_fall_one(k, taken);
+    $display("enable_fall: first beats offered from edges 1 to 8 after the fall; taken before the new write at edge(s):%s",
+             taken == "" ? " none" : taken);
+  endtask
+
+  function automatic bit repair_known(string name);
+    string names [7] = '{"power_up", "held_write", "lost_sample", "lost_sample_clk", "lost_sample_reg", "overlap", "enable_fall"};
+    foreach (names[i])
+      if (name == names[i])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  task automatic run_reset_repairs();
+    if (case_option != "" && !repair_known(case_option)) begin
+      fail({"unknown reset_repairs case ", case_option});
+      stop_run();
+    end
+    rr_load();
+    rr_active = 1'b1;
+    hold_manager();
+    if (case_option == "" || case_option == "power_up")
+      rr_power_up();
+    if (case_option == "" || case_option == "held_write")
+      rr_held_write();
+    if (case_option == "" || case_option.substr(0, 10) == "lost_sample")
+      rr_lost_sample(case_option == "" ? "lost_sample" : case_option);
+    if (case_option == "" || case_option == "overlap")
+      rr_overlap();
+    if (case_option == "" || case_option == "enable_fall")
+      rr_enable_fall();
+  endtask
+
+  // Cases of a released run
+  bit repairs_power_up = 1'b0;
+  string repairs_after [$];
+
+  function automatic void parse_repairs();
+    string name;
+    if (test_name == "reset_repairs") begin
+      fail("bench: +repairs is for the released tests, +test=reset_repairs takes +case");
+      stop_run();
+    end
+    name = "";
+    for (int i = 0; i <= repairs_list.len(); i++) begin
+      if (i == repairs_list.len() || repairs_list[i] == ",") begin
+        if (!repair_known(name)) begin
+          fail($sformatf("unknown reset_repairs case \"%s\" in +repairs", name));
+          stop_run();
+        end
+        if (name == "power_up")
+          repairs_power_up = 1'b1;
+        else
+          repairs_after.push_back(name);
+        name = "";
+      end else begin
+        name = {name, string'(repairs_list[i])};
+      end
+    end
+  endfunction
+
+  // The power_up case in place of start_up, then the state that start_up
+  // leaves: CTRL at its reset value, the power-up checks off and the counts
+  // that the released tests judge (groups, latencies, words timed) at zero.
+  task automatic power_up_before_test();
+    rr_power_up();
+    rr_active = 1'b0;
+
+    // CTRL back to its reset value. ENABLE is cleared first, since with
+    // ENABLE 1 a write with other fields is refused and sets CFG_ERROR.
+    disable_at_idle();
+    write_register(CTRL, ctrl_word(8, 512, 1'b0));
+    read_check(CTRL);
+    read_check(STATUS);
+    repeat (3) @(reg_sampled);
+
+    // run counts
+    beats_moved = 0;
+    words_moved = 0;
+    beat_log_count = 0;
+    latency_checked = 0;
+    latency_skipped = 0;
+    latency_max = -1;
+    latency_min = 1 << 30;
+    timed_words = 0;
+    pacing_groups = 0;
+    foreach (slot_use[i]) begin
+      slot_use[i] = 0;
+      rate3_slot_use[i] = 0;
+    end
+    log_edge.delete();
+    log_pairs.delete();
+  endtask
+
+  // The other cases, from the state that the released test and its STALLS
+  // cases leave
+  task automatic run_repairs_after();
+    // a released test or a STALLS case may leave the manager, the poller or
+    // the feeder on, input gaps, random out_ready or a held sink
+    stop_poller();
+    feed_on = 1'b0;
+    hold_manager();
+    gap_mode = 0;
+    gap_armed = 1'b0;
+    ready_percent = 100;
+    sink_hold = 1'b0;
+    source_pause = 1'b0;
+    reg_slip = 0.0;
+    wait_idle(100000, "before the reset_repairs cases");
+    rr_load();
+    rr_active = 1'b1;
+    foreach (repairs_after[i])
+      case (repairs_after[i])
+        "held_write": rr_held_write();
+        "overlap": rr_overlap();
+        "enable_fall": rr_enable_fall();
+        default: rr_lost_sample(repairs_after[i]);
+      endcase
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Start
 
   task automatic clock_main();
@@ -3366,6 +4016,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("case=%s", case_option));
     void'($value$plusargs("stalls=%s", stalls_list));
+    void'($value$plusargs("repairs=%s", repairs_list));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", clk_period));
     void'($value$plusargs("watchdog_us=%f", watchdog_us));
@@ -3378,6 +4029,8 @@
     offset_ps = half_ps + 8 * ((longint'(seed) * 7919 + 257) % 1250) + 4;
     reg_phase = real'(offset_ps) / 1000.0;
     $display("run %s, seed %0d, clk %0.3f ns, clk_reg 10 ns from %0.3f ns", test_name, seed, clk_period, reg_phase);
+    if (repairs_list != "")
+      parse_repairs();
 
     fork
       clock_main();
@@ -3385,7 +4038,13 @@
       watchdog();
       manager_loop();
     join_none
-    start_up();
+    // the power_up case of reset_repairs powers up in its own order
+    if (repairs_power_up || (test_name == "reset_repairs" && (case_option == "" || case_option == "power_up")))
+      rr_start_up();
+    else
+      start_up();
+    if (repairs_power_up)
+      power_up_before_test();
     case (test_name)
       "workload": run_workload();
       "pacing": run_pacing();
@@ -3399,6 +4058,7 @@
       "resets": run_resets();
       "random": run_random();
       "stalls": run_stalls();
+      "reset_repairs": run_reset_repairs();
       default: fail({"unknown test ", test_name});
     endcase
     finish_checks(test_name);
@@ -3408,6 +4068,12 @@
       run_stalls_cases(stalls_list);
       finish_checks({test_name, " with STALLS ", stalls_list});
     end
+
+    // reset_repairs cases after the STALLS cases
+    if (repairs_after.size() > 0) begin
+      run_repairs_after();
+      finish_checks({test_name, " with reset_repairs ", repairs_list});
+    end
     stop_run();
   end
 
diff -ruN a/tb/reset_xcheck.sv b/tb/reset_xcheck.sv
--- a/tb/reset_xcheck.sv
+++ b/tb/reset_xcheck.sv
@@ -29,6 +29,51 @@
 
   molonglo dut (.*);
 
+  // The two resets released in either order from power-up. Each
+  // order has its own copy of the design, so that each starts unknown, and a
+  // first beat is offered to both from power-up (in_valid 1 throughout). No
+  // CTRL write is made, so in_ready must stay 0 in both copies.
+  //   dut_clk_first: rst_n released after four clk edges, rst_reg_n low across
+  //     six more clk_reg edges. From the release of rst_n on, no watched output
+  //     may be unknown and in_ready must be 0 while rst_reg_n is low.
+  //   dut_reg_first: rst_reg_n released after four clk_reg edges, rst_n low across
+  //     three more clk_reg cycles. From the release of rst_reg_n on, no watched
+  //     output may be unknown.
+  logic         rst_n_cf = 1'b0;
+  logic         rst_reg_n_cf = 1'b0;
+  logic         rst_n_rf = 1'b0;
+  logic         rst_reg_n_rf = 1'b0;
+  logic         in_valid_pu = 1'b1;
+  logic         in_last_pu = 1'b0;
+  logic [127:0] in_data_pu = {8{16'h3f80}};
+  wire          in_ready_cf, out_valid_cf, out_last_cf, reg_ack_cf;
+  wire  [63:0]  out_data_cf;
+  wire  [31:0]  reg_rdata_cf;
+  wire  [8:0]   scan_out_cf;
+  wire          in_ready_rf, out_valid_rf, out_last_rf, reg_ack_rf;
+  wire  [63:0]  out_data_rf;
+  wire  [31:0]  reg_rdata_rf;
+  wire  [8:0]   scan_out_rf;
+  integer       orders_done = 0;
+
+  molonglo dut_clk_first (
+    .clk (clk), .clk_reg (clk_reg), .rst_n (rst_n_cf), .rst_reg_n (rst_reg_n_cf),
+    .in_valid (in_valid_pu), .in_ready (in_ready_cf), .in_last (in_last_pu), .in_data (in_data_pu),
+    .out_valid (out_valid_cf), .out_ready (out_ready), .out_last (out_last_cf), .out_data (out_data_cf),
+    .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
+    .reg_ack (reg_ack_cf), .reg_rdata (reg_rdata_cf),
+    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out_cf)
+  );
+
+  molonglo dut_reg_first (
+    .clk (clk), .clk_reg (clk_reg), .rst_n (rst_n_rf), .rst_reg_n (rst_reg_n_rf),
+    .in_valid (in_valid_pu), .in_ready (in_ready_rf), .in_last (in_last_pu), .in_data (in_data_pu),
+    .out_valid (out_valid_rf), .out_ready (out_ready), .out_last (out_last_rf), .out_data (out_data_rf),
+    .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
+    .reg_ack (reg_ack_rf), .reg_rdata (reg_rdata_rf),
+    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out_rf)
+  );
+
   always #0.588 clk = ~clk;
   always #5.0 clk_reg = ~clk_reg;
 
@@ -49,6 +94,98 @@
     end
   endtask
 
+  // one copy's watched outputs, and in_ready 0 (no CTRL write is ever made)
+  task automatic check_order(input string label, input logic ready, input logic valid, input logic last,
+                             input logic ack, input logic [8:0] scan);
+    if ($isunknown(ready) || $isunknown(valid) || $isunknown(last) || $isunknown(ack) || $isunknown(scan)) begin
+      $display("XCHECK FAIL %s: in_ready=%b out_valid=%b out_last=%b reg_ack=%b scan_out=%b",
+               label, ready, valid, last, ack, scan);
+      errors = errors + 1;
+    end else if (ready !== 1'b0) begin
+      $display("XCHECK FAIL %s: in_ready=1 with a first beat offered and ENABLE never written", label);
+      errors = errors + 1;
+    end
+  endtask
+
+  initial begin : order_clk_first
+    integer low_cycles;
+    integer high_cycles;
+    if ($test$plusargs("skip_reset")) begin
+      rst_n_cf = 1'b1;
+      rst_reg_n_cf = 1'b1;
+    end
+    repeat (4) @(posedge clk);
+    #0.3;
+    rst_n_cf = 1'b1;
+    fork
+      begin
+        repeat (6) @(posedge clk_reg);
+        #1.0;
+        rst_reg_n_cf = 1'b1;
+      end
+      begin
+        low_cycles = 0;
+        while (rst_reg_n_cf !== 1'b1) begin
+          @(negedge clk);
+          if (rst_reg_n_cf !== 1'b1) begin
+            check_order("rst_n released first, rst_reg_n still low", in_ready_cf, out_valid_cf, out_last_cf,
+                        reg_ack_cf, scan_out_cf);
+            low_cycles = low_cycles + 1;
+          end
+        end
+      end
+    join
+    high_cycles = 0;
+    repeat (40) begin
+      @(negedge clk);
+      check_order("rst_n released first, after rst_reg_n", in_ready_cf, out_valid_cf, out_last_cf,
+                  reg_ack_cf, scan_out_cf);
+      high_cycles = high_cycles + 1;
+    end
+    $display("XCHECK order rst_n first: %0d clk cycles checked with rst_reg_n low, %0d after", low_cycles, high_cycles);
+    orders_done = orders_done + 1;
+  end
+
+  initial begin : order_reg_first
+    integer low_cycles;
+    integer high_cycles;
+    if ($test$plusargs("skip_reset")) begin
+      rst_n_rf = 1'b1;
+      rst_reg_n_rf = 1'b1;
+    end
+    repeat (4) @(posedge clk_reg);
+    #1.0;
+    rst_reg_n_rf = 1'b1;
+    fork
+      begin
+        repeat (3) @(posedge clk_reg);
+        @(posedge clk);
+        #0.3;
+        rst_n_rf = 1'b1;
+      end
+      begin
+        low_cycles = 0;
+        while (rst_n_rf !== 1'b1) begin
+          @(negedge clk);
+          if (rst_n_rf !== 1'b1) begin
+            check_order("rst_reg_n released first, rst_n still low", in_ready_rf, out_valid_rf, out_last_rf,
+                        reg_ack_rf, scan_out_rf);
+            low_cycles = low_cycles + 1;
+          end
+        end
+      end
+    join
+    high_cycles = 0;
+    repeat (40) begin
+      @(negedge clk);
+      check_order("rst_reg_n released first, after rst_n", in_ready_rf, out_valid_rf, out_last_rf,
+                  reg_ack_rf, scan_out_rf);
+      high_cycles = high_cycles + 1;
+    end
+    $display("XCHECK order rst_reg_n first: %0d clk cycles checked with rst_n low, %0d after", low_cycles, high_cycles);
+    orders_done = orders_done + 1;
+  end
+
   initial begin
     if ($test$plusargs("skip_reset"))
       skip_reset = 1;
@@ -82,6 +219,7 @@
     rst_reg_n = 1'b1;
     check_known_cycles("after the clk_reg reset", 60);
 
+    wait (orders_done == 2);
     if (errors == 0)
       $display("XCHECK PASS");
     else
