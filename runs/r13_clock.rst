r13: SRAM clock buffers one level up the tree
=============================================

Run r12 signed off with 2.7 ps of setup slack at SS, on a staging SRAM read
into block_float. Its sign-off path shows why::

  0.2708 ^ clkbuf_3_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
  0.3207 ^ clkbuf_sram_1/Y (BUFx12f_ASAP7_75t_L)
  0.3229 ^ u_line_stager.g_bank[0].u_sram.u_macro/clk (fakeram_256x128)
  0.5627 v u_line_stager.g_bank[0].u_sram.u_macro/rd_out[56] (fakeram_256x128)
  ...
  1.4542 ^ u_block_float.raw_exponent[1]$_SDFF_PN0_/CLK   (1.176 + 0.278)
  0.0027   slack (MET)

The clock-tree stage hung each SRAM's own buffer on the input net of the
nearest free leaf buffer. The SRAM buffer is then a level of its own below
that net, so the SRAM was clocked at 323 ps while the block-floating register
behind its clock gate was clocked at 278 ps. The read path lost 45 ps to skew.

The stage now feeds each SRAM buffer from the net one level higher, which
puts the SRAM with the leaves. Run r13 took commit 2d475e2 with that change
from synthesis through ``make signoff`` (36 minutes on 8 threads)::

  u_line_stager.g_bank\[0\].u_sram.u_macro/clk on clkbuf_sram_1, beside clkbuf_leaf_9_clk_regs from clknet_1_0_0_clk_regs

A first attempt of the change reused the loop variable of the SRAM pin and
connected tree buffers' outputs to the SRAM nets. Its log showed buffer pins
in place of SRAM pins, and it was stopped after routing and never judged.

===============================  ============  ============
Figure                           r12           r13
===============================  ============  ============
setup at SS (sign-off)           +2.7 ps       +32.5 ps
hold at FF (sign-off)            +4.7 ps       +3.2 ps
hold at SS (sign-off)            +11.4 ps      +4.6 ps
hold buffers at the clock tree   5,982         5,192
hold buffers, final              6,367         5,402
standard cells, final            56,614        55,649
standard-cell area, final        7,914.7 um2   7,844.4 um2
power, workload at TT            58.25 mW      58.11 mW
worst loop slack (lane 1)        +428.3 ps     +434.2 ps
router violations                0             0
===============================  ============  ============

The read path left the 200 worst setup endpoints. The worst is now a stager
register (``issued_keep[1]``) into the same block-floating register, at
+32.5 ps. Hold at FF lost 1.5 ps, into a FIFO bank's write data, and stays met
after repair. Every own check and its bad input passed, and the sign-off
command failed only its record check, because setup slack moved by more than
2% of the period from the figures that r11 had recorded::

  FAIL  record       21 of 22 items passed
          fail setup_slack_ns: 0.032522, recorded as 0.002746 (within 0.0235)

A second sign-off of the same database with ``--record`` ended ``SIGNOFF PASS``
(27 passed, the lock not compared) and wrote the figures that run r14 compares.
