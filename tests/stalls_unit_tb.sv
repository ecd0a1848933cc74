// STALLS count at unit level: the wrap at 2^32 and the stall stage that is counted
`timescale 1ps/1ps
module stalls_unit_tb;

  localparam logic [1:0] STALLS = 2'd3;
  localparam int HISTORY = 1 << 16;

  int clk_period = 1176;
  int clk_reg_period = 9973;

  logic        clk = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        fifo_valid = 1'b0;
  logic        out_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [1:0]  reg_addr = 2'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reset;
  logic        reset_reg;
  logic        reg_clear;
  logic [31:0] stalls_gray;
  logic        ctrl_enable;
  logic [3:0]  ctrl_rate;
  logic [5:0]  ctrl_last_column;
  logic        out_valid;

  reset_sync u_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset         (reset)
  );

  reset_sync u_reset_sync_reg (
    .clk           (clk_reg),
    .reset_n_async (rst_reg_n),
    .reset         (reset_reg)
  );

  stall_counter u_stall_counter (
    .clk        (clk),
    .reset      (reset),
    .rst_reg_n  (rst_reg_n),
    .scan_en    (1'b0),
    .fifo_valid (fifo_valid),
    .out_ready  (out_ready),
    .count_gray (stalls_gray),
    .clear      (reg_clear)
  );

  reg_block #(
    .LANES (6)
  ) u_reg_block (
    .clk_reg          (clk_reg),
    .reset            (reset_reg),
    .rst_reg_n        (rst_reg_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .busy             (1'b0),
    .stalls_gray      (stalls_gray),
    .ctrl_enable      (ctrl_enable),
    .ctrl_rate        (ctrl_rate),
    .ctrl_last_column (ctrl_last_column)
  );

  // out_valid at the port, 0 while rst_n is low or the clk reset acts
  assign out_valid = fifo_valid & rst_n & ~reset;

  int errors = 0;
  int reads = 0;
  string phase = "power-up";

  function automatic void fail(string reason);
    $display("UNIT FAIL %s: %s", phase, reason);
    errors++;
  endfunction

  // Reference count N at every clk edge
  // A stall edge is a clk edge with out_valid 1 and out_ready 0 at the port.
  // The inputs change at falling edges, and the reset synchronizer's output is
  // read before the edge's own update.
  longint      clk_edges = 0;
  longint      clk_edge_time [HISTORY];
  logic [31:0] stalls_at [HISTORY];
  logic [31:0] stalls_expected = 32'd0;
  longint      valid_from = 0;
  longint      rst_n_fall_edge = -1;
  logic        rst_n_before = 1'b0;
  int          first_stage_drops = 0;
  int          rst_n_falls = 0;

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b0)
      stalls_expected = stalls_expected + 32'd1;
    stalls_at[clk_edges % HISTORY] = stalls_expected;
    clk_edge_time[clk_edges % HISTORY] = $time;

    // The fall of rst_n is half a period ahead of the edge, so its first
    // sample cannot be lost and the clk reset must act at the third edge.
    if (rst_n === 1'b0 && rst_n_before === 1'b1) begin
      rst_n_fall_edge = clk_edges;
      rst_n_falls++;
      if (fifo_valid === 1'b1 && out_ready === 1'b0)
        first_stage_drops++;
    end
    if (rst_n_fall_edge >= 0 && clk_edges - rst_n_fall_edge <= 2) begin
      if (clk_edges - rst_n_fall_edge < 2 && reset !== 1'b0)
        fail("bench: the clk reset acted before the third edge after the fall of rst_n");
      if (clk_edges - rst_n_fall_edge == 2 && reset !== 1'b1)
        fail("bench: the clk reset did not act at the third edge after the fall of rst_n");
    end
    rst_n_before = rst_n;
    clk_edges++;
  end

  // clk_reg edges and d
  longint reg_edges = 0;
  longint reg_edge_time [HISTORY];
  longint reg_d = -1;
  logic   rst_reg_n_before = 1'b0;

  always @(posedge clk_reg) begin
    reg_edge_time[reg_edges % HISTORY] = $time;
    if (rst_reg_n === 1'b1 && rst_reg_n_before !== 1'b1)
      reg_d = reg_edges;
    rst_reg_n_before = rst_reg_n;
    reg_edges++;
  end

  // Register reads
  // A read taken at clk_reg edge r returns N(s) for one clk edge s with
  // c-4 <= s <= c-1, c the last clk edge at or before clk_reg edge r-2. The
  // check returns N(c-1).
  function automatic logic [31:0] check_read(logic [31:0] value, longint r);
    longint sample_time;
    longint c;
    bit found;
    string window;
    reads++;
    if ($isunknown(value)) begin
      fail($sformatf("read taken at clk_reg edge d+%0d gave %h", r - reg_d, value));
      return 32'bx;
    end
    if (r < reg_d + 4) begin
      fail($sformatf("bench: read taken at d+%0d, before the window holds", r - reg_d));
      return 32'bx;
    end
    sample_time = reg_edge_time[(r - 2) % HISTORY];
    c = clk_edges - 1;
    while (c >= 0 && clk_edge_time[c % HISTORY] > sample_time)
      c--;
    if (c - 4 < valid_from) begin
      fail($sformatf("bench: the window of a read (clk edges %0d to %0d) starts before the reference (%0d)",
                     c - 4, c - 1, valid_from));
      return 32'bx;
    end
    found = 1'b0;
    window = "";
    for (longint s = c - 4; s <= c - 1; s++) begin
      window = {window, $sformatf(" %h", stalls_at[s % HISTORY])};
      if (stalls_at[s % HISTORY] === value)
        found = 1'b1;
    end
    if (!found)
      fail($sformatf("read taken at clk_reg edge d+%0d gave %h, the count at clk edges %0d to %0d was%s",
                     r - reg_d, value, c - 4, c - 1, window));
    return stalls_at[(c - 1) % HISTORY];
  endfunction

  // one STALLS read through the handshake, requested after a falling clk_reg edge
  task automatic read_stalls(output logic [31:0] value, output longint taken);
    int cycles;
    @(negedge clk_reg);
    if (reg_ack !== 1'b0 || reg_rdata !== 32'd0)
      fail($sformatf("reg_ack %b and reg_rdata %h between accesses", reg_ack, reg_rdata));
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = STALLS;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 8);
    value = reg_rdata;
    taken = reg_edges - 1;
    reg_req = 1'b0;
    if (reg_ack !== 1'b1)
      fail("no reg_ack to a STALLS read within 8 clk_reg cycles");
    else if (cycles != 1)
      fail($sformatf("a STALLS read was taken %0d clk_reg edges after the request", cycles));
  endtask

  task automatic read_checked(output logic [31:0] value, output logic [31:0] latest);
    longint taken;
    read_stalls(value, taken);
    latest = check_read(value, taken);
  endtask

  // A read once the window holds no stall edge, which must give N exactly.
  // The message also gives the steps since the last such read, since a
  // difference carries into every later one.
  logic [31:0] rest_expected = 32'd0;
  logic [31:0] rest_read = 32'd0;

  task automatic read_exact(string what);
    logic [31:0] value;
    logic [31:0] latest;
    repeat (8) @(posedge clk);
    repeat (3) @(posedge clk_reg);
    read_checked(value, latest);
    if (value !== stalls_expected)
      fail($sformatf("%s: read %h (%0d), expected %h (%0d), %0d steps since the last read at rest, expected %0d",
                     what, value, value, stalls_expected, stalls_expected, value - rest_read,
                     stalls_expected - rest_expected));
    rest_expected = stalls_expected;
    rest_read = value;
  endtask

  // reads as fast as the handshake allows until polling stops, with the
  // reference count at the end of each read's window
  bit polling = 1'b0;
  logic [31:0] poll_counts [$];

  task automatic poll();
    logic [31:0] value;
    logic [31:0] latest;
    while (polling) begin
      read_checked(value, latest);
      poll_counts.push_back(latest);
    end
  endtask

  // Register-port reset, with a STALLS request held through it that must be
  // taken at d+2 and read 0
  task automatic register_reset();
    int cycles;
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = STALLS;
    stalls_expected = 32'd0;
    rest_expected = 32'd0;
    rest_read = 32'd0;
    repeat (3) @(negedge clk_reg);
    if (reg_ack !== 1'b0)
      fail("reg_ack while rst_reg_n is low");
    rst_reg_n = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 8);
    reg_req = 1'b0;
    if (reg_ack !== 1'b1)
      fail("no reg_ack to the request held through rst_reg_n");
    else if (reg_edges - 1 != reg_d + 2)
      fail($sformatf("the request held through rst_reg_n was taken at d+%0d, not d+2", reg_edges - 1 - reg_d));
    else if (reg_rdata !== 32'd0)
      fail($sformatf("the read taken at d+2 gave %h, not 0", reg_rdata));
    @(posedge clk);
    @(posedge clk);
    valid_from = clk_edges;
  endtask

  // Stalls, one pattern step at each falling clk edge
  // The mixed pattern also gives edges with out_ready 0 and nothing offered,
  // and edges that transfer.
  task automatic drive_stalls(int edges, bit mixed);
    for (int step = 0; step < edges; step++) begin
      @(negedge clk);
      fifo_valid = !(mixed && step % 5 == 4);
      out_ready = mixed && step % 7 == 2;
    end
    @(negedge clk);
    fifo_valid = 1'b0;
    out_ready = 1'b1;
  endtask

  task automatic stalls_polled(int edges, bit mixed);
    polling = 1'b1;
    fork
      begin
        drive_stalls(edges, mixed);
        polling = 1'b0;
      end
      poll();
    join
  endtask

  // Wrap: the count is preloaded below a boundary and stepped across it
  task automatic wrap_case(string name, logic [31:0] start, logic [31:0] boundary, int edges);
    logic [31:0] gray;
    logic [31:0] count;
    bit seen_below;
    bit seen_above;
    phase = name;
    register_reset();
    repeat (4) @(posedge clk_reg);

    // No stall has been offered since before the reset, so the count's gates
    // are closed and both flags are 0 while the flops are loaded.
    @(negedge clk);
    gray = start ^ (start >> 1);
    u_stall_counter.g_gate[0].count_part = start[7:0];
    u_stall_counter.g_gate[1].count_part = start[15:8];
    u_stall_counter.g_gate[2].count_part = start[23:16];
    u_stall_counter.g_gate[3].count_part = start[31:24];
    u_stall_counter.g_gate[0].gray_part = gray[7:0];
    u_stall_counter.g_gate[1].gray_part = gray[15:8];
    u_stall_counter.g_gate[2].gray_part = gray[23:16];
    u_stall_counter.g_gate[3].gray_part = gray[31:24];
    stalls_expected = start;
    rest_expected = start;
    rest_read = start;
    valid_from = clk_edges;
    read_exact("preloaded count");

    poll_counts.delete();
    stalls_polled(edges, 1'b1);
    read_exact("count after the stalls");

    // the polled reads must have met the count on both sides of the boundary
    seen_below = 1'b0;
    seen_above = 1'b0;
    foreach (poll_counts[index]) begin
      count = poll_counts[index];
      if (count - start < boundary - start && count != start)
        seen_below = 1'b1;
      if (count - start >= boundary - start && count - start <= stalls_expected - start)
        seen_above = 1'b1;
    end
    if (!seen_below || !seen_above)
      fail($sformatf("bench: no read of a count between %h and %h on each side of %h", start, stalls_expected,
                     boundary));
    if (stalls_expected - start <= boundary - start)
      fail($sformatf("bench: the stalls did not carry the count past %h", boundary));
  endtask

  // Stage: exact counts of bursts, and stalls around falls of rst_n
  task automatic rst_n_pulse(int low_edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_edges) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic burst_exact(int length, int gap);
    drive_stalls(length, 1'b0);
    repeat (gap) @(negedge clk);
    read_exact($sformatf("after a burst of %0d", length));
  endtask

  task automatic stage_case();
    phase = "stage";
    register_reset();
    repeat (2) @(posedge clk_reg);

    // bursts of known length, each read at rest
    burst_exact(1, 1);
    burst_exact(2, 2);
    burst_exact(3, 3);
    burst_exact(4, 4);
    burst_exact(5, 5);
    burst_exact(7, 6);
    burst_exact(16, 7);
    burst_exact(61, 8);

    // one-edge stalls with one-edge gaps, and edges that are no stalls
    for (int step = 0; step < 24; step++) begin
      @(negedge clk);
      fifo_valid = step % 3 != 2;
      out_ready = step % 2 == 1;
    end
    @(negedge clk);
    fifo_valid = 1'b0;
    out_ready = 1'b1;
    read_exact("after alternate stall edges");

    // A stall in progress across the fall of rst_n. The edges from the fall
    // to the clk reset's action see out_valid 0 and must not be counted, and
    // out_valid is 1 again from d+2.
    polling = 1'b1;
    fork
      begin
        @(negedge clk);
        fifo_valid = 1'b1;
        out_ready = 1'b0;
        repeat (9) @(negedge clk);
        rst_n_pulse(5);
        repeat (12) @(negedge clk);
        fifo_valid = 1'b0;
        out_ready = 1'b1;
        polling = 1'b0;
      end
      poll();
    join
    read_exact("stall in progress across rst_n");

    // The fabric stops after the fall, ahead of the first edge, while the
    // FIFO's valid is still 1. No stall was in progress, so that edge must
    // not be counted.
    @(negedge clk);
    fifo_valid = 1'b1;
    out_ready = 1'b1;
    repeat (6) @(negedge clk);
    rst_n = 1'b0;
    #(clk_period / 4);
    out_ready = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (7) @(negedge clk);
    fifo_valid = 1'b0;
    out_ready = 1'b1;
    read_exact("stall starting after the fall of rst_n");

    // minimum rst_n, three edges low, in the middle of a stall
    @(negedge clk);
    fifo_valid = 1'b1;
    out_ready = 1'b0;
    repeat (3) @(negedge clk);
    rst_n_pulse(3);
    repeat (3) @(negedge clk);
    fifo_valid = 1'b0;
    out_ready = 1'b1;
    read_exact("stall across a minimum rst_n");

    if (first_stage_drops != 3)
      fail($sformatf("bench: %0d of the %0d falls of rst_n saw a stall at their first edge, not 3",
                     first_stage_drops, rst_n_falls));
  endtask

  initial begin
    void'($value$plusargs("clk_ps=%d", clk_period));
    void'($value$plusargs("clk_reg_ps=%d", clk_reg_period));
    if (clk_reg_period <= 3 * clk_period) begin
      $display("UNIT FAIL bench: clk_reg at %0d ps is not slower than three clk periods of %0d ps",
               clk_reg_period, clk_period);
      $finish;
    end

    // clk_reg starts at a phase of its own
    fork
      forever begin
        #(clk_period / 2) clk = 1'b1;
        #(clk_period - clk_period / 2) clk = 1'b0;
      end
      begin
        #(clk_reg_period / 3);
        forever begin
          #(clk_reg_period / 2) clk_reg = 1'b1;
          #(clk_reg_period - clk_reg_period / 2) clk_reg = 1'b0;
        end
      end
    join_none

    // power-up, rst_n released first
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    register_reset();
    read_exact("count after power-up");

    wrap_case("wrap at 2^31", 32'h7fff_ff80, 32'h8000_0000, 300);
    wrap_case("wrap at 2^32", 32'hffff_ff80, 32'h0000_0000, 300);
    stage_case();

    phase = "end";
    $display("stalls_unit: clk %0d ps, clk_reg %0d ps, %0d reads checked, %0d falls of rst_n",
             clk_period, clk_reg_period, reads, rst_n_falls);
    if (errors == 0)
      $display("UNIT PASS");
    $finish;
  end

  initial begin
    #50_000_000;
    fail("bench: time-out at 50 us");
    $finish;
  end

endmodule
