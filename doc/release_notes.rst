==============================
Molonglo-FPC release notes
==============================

Release 1.0
===========

Release 1.0 is the six-lane Molonglo-FPC, hardened flat in ASAP7 at 1.176 ns
(850 MHz), with the views that a chip needs to place sixteen instances. The
RTL is that of commit e64ab0f. The release content is commit dbc5b74, and
every figure below comes from run r16, one ``make signoff`` of a clean
checkout of that commit, unless a row names another run. Run r16 ended
``SIGNOFF PASS`` in the ordinary run and again with ``--release``, with every
own check and its bad input passing. Commit d8e9cbe records the run, with
the excerpts of both verdicts in ``runs``.

Changes since run r14
---------------------

* Two M7 strap pairs over each FIFO bank take its current straight to the M8
  and M9 mesh. The worst static IR drop falls from 2.79% (VSS) to 1.51%
  (VDD).
* The ECO stage repairs hold below 6 ps on extracted parasitics to a 10 ps
  margin. Hold at FF rises from +3.2 to +7.3 ps, and setup at SS stays at
  +34.9 ps.
* The hand-off views are written by ``make views`` from the signed-off
  database and checked against it (``make views-check``). The abstract, the
  timing models and the scan table are committed in ``views``, and sign-off
  shows the build gives them again.
* The testbench checks the clock-gate enables and the configuration
  crossing's load rule. The nine bench mutants are sign-off faults.
* The GDS is written without timestamps, so a rebuild gives the same file.

Targets and results
-------------------

=========================  ===================================  ==========================================
Target                     Required                             Release 1.0 (run r16)
=========================  ===================================  ==========================================
bit-plane loop per lane    setup met at SS, no exception        worst +436.4 ps (lane 1); +467.9, +436.4,
                                                                +470.9, +485.5, +481.6, +474.1 ps
latency                    constant, at most 41 cycles          39 cycles, spread 0
code                       bit-exact against the model          every word of 12 bench runs, RATE 2 to 8,
                                                                on the RTL, synthesized and final netlists
throughput                 one block every 16/LANES cycles      16.000 lane cycles per block, WIDTH 512
                                                                and 8
lanes and size             6 to 8, nearest 50,000 cells         6 lanes, 49,084 cells as placed
setup at SS                1,176 ps with 5% OCV                 +34.9 ps; ``in_last`` to ``in_ready``
                                                                +63.7 ps
hold at SS and FF          met (+6 ps set for sixteen copies)   +7.3 ps at FF, +15.2 ps at SS (func);
                                                                +8.6 and +15.2 ps (shift)
fabric stall               ride out 512 cycles                  ``in_ready`` unchanged by a 512-cycle
                                                                stall; first held beat at stall edge
                                                                682 (WIDTH 8) and 1131 (WIDTH 512)
outline                    2:1, 54% starting utilization        die 202.176 x 103.680 um (20,962 um2),
                                                                54.05%
layers                     M1 to M7 signals, M8 and M9 power    routed on M2 to M7, 0 router violations
coverage                   90% of lines and branches            100% and 100%
static IR drop             at most 3% a rail (2.7% set)         1.51% VDD, 1.27% VSS, 58.1 mW at TT
SLVT share                 at most 35% of cells                 8.82% of 55,935 cells
scan                       nine chains, flushed                 8 x 1,029 on ``clk``, 30 on ``clk_reg``
slew, load, fanout         Liberty and SDC limits               0 violators at SS, TT and FF
mutants                    sign-off bar of 26 of 30             27 of 30; nine bench faults caught
sign-off                   SIGNOFF PASS                         ordinary run and ``--release``
=========================  ===================================  ==========================================

Views
-----

The committed views are in ``views``, with a header that names their
generator and run r16. The netlist, SPEF and GDS are built by ``make views``
into ``build/flow/views`` and are not committed. The integration notes give
each view's corner and what it leaves out.

==========================  ===========  ================================================================
File                        Bytes        SHA-256
==========================  ===========  ================================================================
molonglo.lef                     46,411  22ca1b0c7f227a55556d38d78d5d83a475a6ba7234b68064eefd03c37db90790
molonglo_SS.lib                 215,634  77ed5d0eaa8ad8e33402c87df9aaaa60680b4e21a24f9ba54934f5b895318b60
molonglo_TT.lib                 215,158  25986506cd7af74088800ad569d9fee2e8920853b7ba30111d50f3f410835766
molonglo_FF.lib                 214,654  c789e17dfc6cd5daa51693508d3c74c3b440d7f17638d7d1c6ede42bd0c1b4c6
molonglo_scan.txt               656,476  f3ecb88df69245b4c785ea04d2f0c06c05297fb46816a7d1cfb4318bee6fd640
molonglo.v                    6,730,967  0afe2c3b5e5168f80b4af59730fc9a251f574232df8e5aa2b9ae1408a0b931b7
molonglo.spef                81,162,752  9cf3e4610315e5cfcbc771010ff9a472086907879d68bd3b3261be0d62a6d266
molonglo.gds                 73,101,518  8e78116d9dd237f84090fac148f1bbdcf1a4d6b6fd808107dbd1a3c3ec704941
molonglo_func.sdc                 6,303  1142bccf263dfc008bead63fe616c672f686a0ac660edda7fa33027874806b82
molonglo_shift.sdc                5,391  017884eed4cd73b5653ab135e831b4e16b0e8492150a7bc54a77c6313632174a
==========================  ===========  ================================================================

The GDS of run r16 and that of a second build of the same commit from its own
clean checkout (run r16b, ``make gds``) have the same checksum. The SPEF
carries the date of its extraction, so its checksum is that of run r16 alone.

Open items and known weaknesses
-------------------------------

* LANES 7 and 8 elaborate and lint in CI, but only LANES 6 is verified and
  laid out.
* One stager branch, which would accept a group's last beat during a freeze
  at offset 3, 7 or 15, cannot be reached at six lanes and would break the
  freeze rule if it could (design review, F15).
* The six lanes are not placed as the planned 2 x 3 array. The placer spreads
  them, unfenced, over the north half of the block, and every lane's loop
  keeps over 430 ps of slack (specification, Columns).
* Three mutants of the sign-off draw survive its bench, because they change
  nothing at the ports and the sign-off bench sees the ports alone. The
  testbench's internal checks catch each of them (``make pacing-mutants`` and
  the sign-off faults).
* The timing models carry no on-chip variation and give one clock-to-output
  value, the late one. A chip must add its own derates at the ports, or time
  the copies flat.
* The kit's SRAM macros have one typical timing view and no layout. Every
  timing, power and IR figure that rests on them is an estimate.
* The abstract puts the supply pins on M9 alone, as the floorplan plans. M8
  is the block's own, and is obstructed.
* The tie cells fall from 169 to 7 in the scan stitch, which removes the ties
  of the scan inputs once every input is on its chain (run r16 record).
