r05: back end with unique tie names and the kept ready gate
===========================================================

Run r05 rebuilt the block from synthesis at RTL commit be2e6a0, with the fixes
that run r04 called for: split tie cells and nets named apart, scan port
delays in the functional SDC, SRAM clock pins on buffers of their own, and the
last gate of ``in_ready`` in the module ``stream_ready``, which synthesis keeps
whole. It was stopped in detailed routing once run r06 had started from a
newer RTL, so it has no final database. What it decided came from the stages
before that and from sign-off's netlist checks on its stitched database
(``signoff run signoff/molonglo.toml -D stage=stitch --only
rtl,structure,crossings,equiv,gatesim``).

Ready gate
----------

Flat synthesis had merged ``in_last`` into the ready logic, five gates deep.
In ``stream_ready`` it meets an inverter, an AO21 and an AND2::

  INVx1_ASAP7_75t_SL _2_ (.A(in_last), .Y(_0_));
  AO21x1_ASAP7_75t_SL _3_ (.A1(_0_), .A2(ready_plain), .B(ready_any), .Y(_1_));
  AND2x2_ASAP7_75t_SL _4_ (.A(rst_n), .B(_1_), .Y(in_ready));

========================  ===========  ===========
Figure                    r02          r05
========================  ===========  ===========
setup WNS at placement    -4.6 ps      +16.6 ps
cells at synthesis        59,292       60,030
========================  ===========  ===========

Netlist checks on the stitched database
---------------------------------------

rtl, equiv and gatesim passed on the stitched netlist, which run r04 could not
read. structure failed on 19 constant outputs and 17 unread inputs, the
register bits outside every field, which are now listed under ``[[allow]]``.
crossings failed twice:

* The ENABLE and BUSY synchronizers and the RATE and WIDTH capture had no
  ``[[crossing]]`` entry. They are now listed, ENABLE and BUSY as
  synchronizers and RATE and WIDTH as data qualified by the synchronized
  ENABLE.
* ``rst_n to u_cfg_cross.working_last_column[0]: stage 1 of 2 ... must feed one
  flip-flop of its own clock and nothing else``. The raw ``rst_n`` gated
  ``in_ready``, and the stager's ``accept`` was taken from ``in_ready``, so the
  asynchronous reset reached the working copy of WIDTH and the stager's
  position registers. From commit 5054200 the stager takes beats without
  ``rst_n``, which now gates only the port.

Clock tree
----------

The first version of the SRAM clock buffers fed them from beside the nearest
leaf buffer of any kind. Two FIFO banks took leaves of the clock gates' own
tree and were clocked at 153 ps against 389 to 409 ps at the flops. From
commit fd3545f only leaves that drive flops count. The tree stage ended at
setup WNS +14.8 ps and hold WNS +6.4 ps with 7,415 hold buffers.

Routing
-------

Global routing had no overflow. Before repair it read setup WNS -34.9 ps, and
repair on global-route parasitics brought it to +0.1 ps with hold at +9.7 ps.
Detailed routing was stopped in its third iteration with 1,823 violations
left.
