// Scan shift through every chain of the gate-level netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int CLOCKS = 2;
  localparam int MARGIN = 128;
  localparam int MAX_SHIFTS = 4096;
  localparam int ALTERNATING = 32;
  localparam real HALF_PERIOD = 5.0;
  localparam real SAMPLE_DELAY = 1.0;

  // Each clock idles high, so that its first falling edge loads its clock
  // gates with scan_en before its first rising edge.
  logic         clk = 1'b1;
  logic         clk_reg = 1'b1;
  logic         rst_n = 1'b1;
  logic         rst_reg_n = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_last = 1'b0;
  logic [127:0] in_data = '0;
  logic         out_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [1:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b1;
  logic [8:0]   scan_in = '0;
  wire          in_ready;
  wire          out_valid;
  wire          out_last;
  wire  [63:0]  out_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [8:0]   scan_out;

  molonglo dut (.*);

  integer                length [CHAINS];
  logic                  inverts [CHAINS];
  logic [8*8-1:0]        clock_name [CHAINS];
  integer                clock_of [CHAINS];
  logic [MAX_SHIFTS-1:0] pattern [CHAINS];
  integer                compared [CHAINS];
  integer                mismatches [CHAINS];
  integer                first_mismatch [CHAINS];
  integer                observed [CHAINS];
  logic                  passed [CHAINS];
  integer                shifts [CLOCKS];
  integer                failed;
  string                 first;

  // chain table, one line per chain: index, clock, length, inverting stages
  task automatic read_chains();
    string           path;
    integer          file;
    integer          index;
    integer          chain_length;
    integer          chain_inverts;
    integer          count;
    logic [8*8-1:0]  name;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SHIFT FAIL: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SHIFT FAIL: cannot open %0s", path);
    for (int k = 0; k < CHAINS; k++)
      length[k] = -1;
    count = 0;
    while ($fscanf(file, "%d %s %d %d\n", index, name, chain_length, chain_inverts) == 4) begin
      if (index < 0 || index >= CHAINS || chain_length < 1)
        $fatal(1, "SHIFT FAIL: bad line for chain %0d in %0s", index, path);
      if (length[index] != -1)
        $fatal(1, "SHIFT FAIL: chain %0d twice in %0s", index, path);
      if (name == "clk")
        clock_of[index] = 0;
      else if (name == "clk_reg")
        clock_of[index] = 1;
      else
        $fatal(1, "SHIFT FAIL: chain %0d on clock %0s, the bench drives clk and clk_reg", index, name);
      length[index] = chain_length;
      clock_name[index] = name;
      inverts[index] = chain_inverts[0];
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "SHIFT FAIL: %0d chains in %0s for %0d scan ports", count, path, CHAINS);
  endtask

  // an alternating run, then a 16-bit LFSR seeded per chain
  task automatic make_patterns();
    logic [15:0] lfsr;
    for (int k = 0; k < CHAINS; k++) begin
      lfsr = 16'hACE1 ^ (16'h1F35 * (k + 1));
      for (int i = 0; i < MAX_SHIFTS; i++) begin
        if (i < ALTERNATING) begin
          pattern[k][i] = i[0];
        end else begin
          pattern[k][i] = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
        end
      end
    end
  endtask

  task automatic drive_clock(input integer clock, input logic level);
    if (clock == 0)
      clk = level;
    else
      clk_reg = level;
  endtask

  // scan_out of the chains on one clock after a number of its rising edges
  task automatic check_outputs(input integer clock, input integer edges);
    logic expected;
    for (int k = 0; k < CHAINS; k++) begin
      if (clock_of[k] != clock)
        continue;
      if (observed[k] < 0 && !$isunknown(scan_out[k]))
        observed[k] = edges;
      if (edges >= length[k]) begin
        expected = pattern[k][edges - length[k]] ^ (inverts[k] & length[k][0]);
        compared[k]++;
        if (scan_out[k] !== expected) begin
          if (mismatches[k] == 0) begin
            first_mismatch[k] = edges;
            $display("chain %0d: first mismatch at shift %0d, scan_out %b, expected %b",
                     k, edges, scan_out[k], expected);
          end
          mismatches[k]++;
        end
      end
    end
  endtask

  initial begin
    read_chains();

    for (int c = 0; c < CLOCKS; c++)
      shifts[c] = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] + MARGIN > shifts[clock_of[k]])
        shifts[clock_of[k]] = length[k] + MARGIN;
      compared[k] = 0;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
      observed[k] = -1;
    end
    for (int c = 0; c < CLOCKS; c++)
      if (shifts[c] > MAX_SHIFTS)
        $fatal(1, "SHIFT FAIL: %0d shifts exceed the bench's %0d", shifts[c], MAX_SHIFTS);
    make_patterns();

    // shift, one clock at a time
    // The chains of one clock shift while the other clock is held high, so a
    // flop stitched onto the wrong clock stops its chain. scan_in changes on
    // the falling edge and scan_out is sampled 1 ns after the rising edge, so
    // that neither races the flops.
    for (int c = 0; c < CLOCKS; c++) begin
      if (shifts[c] == 0)
        continue;
      $display("%0s: %0d shifts, %0s held high", c == 0 ? "clk" : "clk_reg", shifts[c],
               c == 0 ? "clk_reg" : "clk");
      #(HALF_PERIOD);
      for (int i = 0; i < shifts[c]; i++) begin
        drive_clock(c, 1'b0);
        for (int k = 0; k < CHAINS; k++)
          if (clock_of[k] == c)
            scan_in[k] = pattern[k][i];
        #(HALF_PERIOD);
        drive_clock(c, 1'b1);
        #(SAMPLE_DELAY);
        check_outputs(c, i + 1);
        #(HALF_PERIOD - SAMPLE_DELAY);
      end
    end

    // report
    // A chain passes when it matches from its first flushed bit on, and
    // scan_out first turns known exactly at its length.
    failed = 0;
    $display("chain  clock    length  observed  compared  mismatches  first  result");
    for (int k = 0; k < CHAINS; k++) begin
      passed[k] = mismatches[k] == 0 && observed[k] == length[k] && compared[k] > 0;
      if (!passed[k])
        failed++;
      first = "-";
      if (first_mismatch[k] >= 0)
        first = $sformatf("%0d", first_mismatch[k]);
      $display("%5d  %-7s  %6d  %8d  %8d  %10d  %5s  %s", k, clock_name[k], length[k],
               observed[k], compared[k], mismatches[k], first, passed[k] ? "PASS" : "FAIL");
    end
    if (failed == 0) begin
      $display("SHIFT PASS");
      $finish;
    end
    $display("SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $fatal(1);
  end

endmodule
