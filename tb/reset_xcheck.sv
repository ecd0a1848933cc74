// Four-state reset check: no control output is unknown after each reset
`timescale 1ns/1ps
module reset_xcheck;

  logic         clk = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_last = 1'b0;
  logic [127:0] in_data = '0;
  logic         out_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [1:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  wire          in_ready;
  wire          out_valid;
  wire          out_last;
  wire  [63:0]  out_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [8:0]   scan_out;
  integer       errors = 0;
  // +skip_reset never asserts the resets, a bad input that must fail
  integer       skip_reset = 0;

  molonglo dut (.*);

  always #0.588 clk = ~clk;
  always #5.0 clk_reg = ~clk_reg;

  task automatic check_known(input string label);
    // one signal at a time, since Icarus flags a known concatenation
    if ($isunknown(in_ready) || $isunknown(out_valid) || $isunknown(out_last) ||
        $isunknown(reg_ack) || $isunknown(scan_out)) begin
      $display("XCHECK FAIL %s: in_ready=%b out_valid=%b out_last=%b reg_ack=%b scan_out=%b",
               label, in_ready, out_valid, out_last, reg_ack, scan_out);
      errors = errors + 1;
    end
  endtask

  task automatic check_known_cycles(input string label, input integer cycles);
    repeat (cycles) begin
      @(negedge clk);
      check_known(label);
    end
  endtask

  initial begin
    if ($test$plusargs("skip_reset"))
      skip_reset = 1;

    // power up with both resets low
    if (skip_reset) begin
      rst_n = 1'b1;
      rst_reg_n = 1'b1;
    end
    repeat (4) @(posedge clk_reg);
    #0.3;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    check_known_cycles("after both resets", 40);

    // main clock reset alone, minimum length
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    check_known_cycles("after the clk reset", 40);

    // register clock reset alone, minimum length
    @(posedge clk_reg);
    #1.0;
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    #1.0;
    rst_reg_n = 1'b1;
    check_known_cycles("after the clk_reg reset", 60);

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d unknown samples", errors);
    $finish;
  end

endmodule
