// Scan shift through every chain of the gate-level netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MARGIN = 128;
  localparam int MAX_SHIFTS = 4096;
  localparam int ALTERNATING = 32;
  localparam real HALF_PERIOD = 5.0;
  localparam real SAMPLE_DELAY = 1.0;

  // Both clocks start high, so that the first falling edge loads every
  // clock gate with scan_en before the first rising edge.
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
  logic [MAX_SHIFTS-1:0] pattern [CHAINS];
  integer                compared [CHAINS];
  integer                mismatches [CHAINS];
  integer                first_mismatch [CHAINS];
  integer                observed [CHAINS];
  logic                  passed [CHAINS];
  integer                shifts;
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
      for (int i = 0; i < shifts; i++) begin
        if (i < ALTERNATING) begin
          pattern[k][i] = i[0];
        end else begin
          pattern[k][i] = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
        end
      end
    end
  endtask

  // scan_out after a number of rising edges
  task automatic check_outputs(input integer edges);
    logic expected;
    for (int k = 0; k < CHAINS; k++) begin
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

    shifts = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] + MARGIN > shifts)
        shifts = length[k] + MARGIN;
      compared[k] = 0;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
      observed[k] = -1;
    end
    if (shifts > MAX_SHIFTS)
      $fatal(1, "SHIFT FAIL: %0d shifts exceed the bench's %0d", shifts, MAX_SHIFTS);
    make_patterns();

    // shift
    // scan_in changes on the falling edge and scan_out is sampled 1 ns after
    // the rising edge, so that neither races the flops.
    #(HALF_PERIOD);
    for (int i = 0; i < shifts; i++) begin
      clk = 1'b0;
      clk_reg = 1'b0;
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = pattern[k][i];
      #(HALF_PERIOD);
      clk = 1'b1;
      clk_reg = 1'b1;
      #(SAMPLE_DELAY);
      check_outputs(i + 1);
      #(HALF_PERIOD - SAMPLE_DELAY);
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
