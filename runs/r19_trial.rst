r19: trial of the 1 GHz grade on the frozen outline
===================================================

The trial placed the block at 1,000 ps with the 1 GHz grade's SDC
(``flow/constraints/molonglo_1ghz_func.sdc``: 400 ps west and 500 ps east
stream budgets, 5% OCV, 35 ps setup and 8 ps hold uncertainty, scan flops and
clock gates in) and release 1.1's stage scripts, from release 1.1's
synthesized netlist, through the clock tree. The stage scripts were those of
commit 2a41923 with every grade setting at its default, that is release 1.1's
stages; the trial ran them by hand in a folder of its own, one stage a
session, on 8 threads.

Release 1.1 at 1,000 ps
-----------------------

Release 1.1's final database (run r18) with its extracted parasitics, timed
against the 1 GHz SDC (``make endpoint-profile``'s script on the final
stage), misses by 140 ps at SS on 274 endpoints, because its repair stopped
at 1,176 ps::

  Endpoint profile, final, slow corner, extracted (final.spef)
  Endpoints below +0.0 ps: 274; WNS -140.0 ps, TNS -11036.6 ps
  Unit               Stage                                Ends     Worst  Worst from
  u_block_float      raw_exponent[*]                         8    -140.0  u_line_stager issued_keep[*]
  coder lanes        plane_length[*]                        45    -115.9  coder lanes from_bus
  u_block_float      second_exponent[*]                      8    -102.3  u_line_stager issued_keep[*]
  u_block_transform  g_stage[0]                             11     -94.1  u_block_float aligned_values[*]
  u_block_transform  g_stage[3]                             10     -91.6  u_block_transform g_stage[2]
  u_block_transform  g_stage[1]                             11     -78.1  u_block_transform g_stage[0]
  u_block_float      aligned_values[*]                      14     -70.5  u_block_float raw_exponent[*]
  u_out_fifo         last_flags[*][*]                      143     -57.4  u_out_fifo queue_count[*]
  u_block_transform  g_stage[2]                             13     -49.3  u_block_transform g_stage[1]
  coder lanes        u_block_gate.u_icg                      3     -37.5  u_out_fifo stall
  coder lanes        emit_bits[*]                            6     -32.8  coder lanes significant[*]
  u_out_fifo         g_entry[*].u_entry_gate.u_icg           2     -26.4  ports out_ready

The worst path runs from the stager's issue register through a 42-load
inverter and an AOI22x1 of 142 ps into the chain of MAJ cells of the
exponent maximum; its 1,028 ps of data path is mostly LVT logic that the
repair never had a reason to size at 1,176 ps.

Placement at 1,000 ps
---------------------

Timing repair at placement, given the 1 GHz period, closes nearly all of it.
The placement stage ends with 17 endpoints below +20 ps and a worst slack of
+1.7 ps in a session of its own (the stage's log gives -0.38 ps after
legalisation), on 11,235 um2 of cells and macros (57% utilization)::

  Endpoint profile, place, slow corner, placement estimates
  Endpoints below +20.0 ps: 17; WNS 1.7 ps, TNS 0.0 ps
  Unit               Stage                                Ends     Worst  Worst from
  u_block_float      second_exponent[*]                      8       1.7  u_line_stager g_bank[*].u_sram.u_macro/rd_out[*]
  u_block_float      raw_exponent[*]                         7       2.3  u_line_stager g_bank[*].u_sram.u_macro/rd_out[*]
  ports              in_ready                                1       4.8  ports in_last
  u_block_transform  g_stage[2]                             1       5.5  u_block_transform g_stage[1]

The worst paths of the other groups: ``clk_reg``, reg_wdata[19] into
CTRL.WIDTH, +4,967.4 ps; the reset bound, ``rst_n`` to ``out_valid``,
+219.3 ps. Every lane's loop keeps over 400 ps. The limiting paths are the
stager SRAM's read data into block-floating's exponent maximum, the
in_last to in_ready path, and one transform stage: no logic is too deep for
one cycle at SS, so the grade needs no RTL change.

Clock tree and port-register skew
---------------------------------

After the tree, before repair, setup missed by 63.4 ps on 44 endpoints
(worst u_block_transform.g_stage[1].values[30]); the repair took it to
+0.07 ps with 99 cells resized, 81 buffers inserted and 32 pin swaps, hold
repair inserted 828 hold cells, and the stage ended at -0.01 ps setup and
+8.2 ps hold after legalisation, on 11,588 um2. The port registers, measured with
``make clock-insertion``'s script on placement estimates, lie too far from
the mean arrival of all ``clk`` registers at SS::

  Corner  Clock    Sinks      Count      Min     Mean      Max
  SS      clk      flop        1019    305.9    334.2    364.3
  SS      clk      gated       7213    269.7    298.5    321.4
  SS      clk      in           164    309.9    323.4    348.0
  SS      clk      out           70    312.8    316.9    364.3
  Port registers against the mean of all registers of their clock
  SS      clk      ports        234    302.9     61.4   (u_out_fifo.queue_head)
  TT      clk      ports        234    221.2     43.6   (u_out_fifo.out_valid)
  FF      clk      ports        234    175.5     36.2   (u_out_fifo.out_valid)

(The trial's first report counted the stream ports alone; the scan ends, which
sign-off counts too, were added to the report after it, 249 registers in all.)

The cause is in the tree, not at the ports. The tree builder feeds the
ungated flops, which hold most port registers, through a chain of six
single-load buffers (``delaybuf_18_clk`` to ``delaybuf_22_clk`` and
``clkbuf_regs_0_clk``, about 18 ps each) that balances them against the
clock gates' branches, and it overshoots: the 1,019 ungated flops arrive
35.7 ps after the 7,213 gated ones on average.

Balancing (r19b)
----------------

The 1 GHz grade's clock-tree stage takes buffers out of that chain, nearest
the clock port first, for as long as the worst port register comes nearer the
mean of all ``clk`` flops, after the scan chains are restitched so that the
scan ends are among the registers judged; a port register still more than
35 ps late would then move to a nearer leaf of its own clock domain
(``flow/grades/1ghz.tcl``). r19b ran the clock-tree stage again from the
trial's stitched database with the grade's settings (setup repaired to
+20 ps). Two buffers came out, and a third made the worst register early by
38.2 ps, so it went back::

  Port registers before balancing: 249 on clk, mean of all clk flops 327.9 ps, worst +63.3 ps at u_out_fifo.queue_head$_SDFFE_PN0P_, 12 later than +35.0 ps
  Without delaybuf_18_clk: port registers +8.9 ps from the mean on average, worst +49.1 ps (before +63.3)
  Without delaybuf_19_clk: port registers -1.2 ps from the mean on average, worst +34.8 ps (before +49.1)
  Without delaybuf_20_clk: port registers -11.3 ps from the mean on average, worst -38.2 ps (before +34.8)
  Delay chain: 2 buffers taken out: delaybuf_18_clk delaybuf_19_clk
  Port registers moved to another leaf: 0

(these figures are late arrivals at SS with both corners loaded, as the stage
sees them). At the end of the stage, in one-corner sessions::

  SS      clk      flop        1019    275.3    303.6    333.7
  SS      clk      gated       7213    269.6    298.3    321.2
  SS      clk      sram          10    243.5    275.8    289.8
  SS      clk      ports        249    299.0     34.7   (u_out_fifo.queue_head)
  TT      clk      ports        249    218.1     24.2   (u_out_fifo.out_valid)
  FF      clk      ports        249    172.9     20.9   (u_out_fifo.out_valid)

The ungated and gated flops now arrive 5.3 ps apart at SS, and the worst port
register is within 35 ps of the mean at every corner, against the grade's
50 ps bound and its own 45 ps target. The SRAMs, whose clock buffers hang on
the ungated tree, arrive 30 ps sooner, which gives their read paths that
much. The stage ended at +19.2 ps setup and +8.2 ps hold, with 714 hold
cells (828 without the balancing) and 11,580 um2; all 8,262 flops stayed
LVT.
