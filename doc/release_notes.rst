==============================
Molonglo-FPC release notes
==============================

Release 1.4
===========

Release 1.4 repairs four faults at the reset and configuration boundaries of
both grades, present in releases 1.1 to 1.3 (design review, Release 1.4), and
keeps STALLS and every other behaviour of release 1.3. At the ports:

* No register request is taken at a ``clk_reg`` edge that ``rst_reg_n``
  reaches low, and ENABLE is cleared there. A request held across the reset
  is taken once, at d+2 or later.
* ``in_ready``, ``out_valid``, ``reg_ack`` and ``reg_rdata`` are 0 at every
  edge at which their domain's synchronized reset acts, also after the pin has
  risen.
* RATE and WIDTH return to their reset values only at an edge before which
  ENABLE was already 0, so a tensor is never coded with fields that no write
  paired with the ENABLE that the data path saw.
* No new tensor is accepted while ``rst_reg_n``, synchronized into ``clk``,
  is asserted. A first beat can still be accepted at ``clk`` edges 1 to 3
  after the fall of ``rst_reg_n``, may be at edge 4, and is refused from edge
  5 until a CTRL write sets ENABLE again. At power-up either reset can be
  released first.

The interface (Resets, Register handshake, Configuration timing and Cases
where requests meet), the specification and the integration notes give the
repaired behaviour. The constraints also bound ``rst_reg_n`` to every
``reg_rdata`` bit, and CI's constraint check now requires every path from an
input without input delay to be bounded.

How it was made
---------------

* The repair is a second RTL patch of the ECO, ``eco/resets_rtl.patch``,
  applied after ``eco/stalls_rtl.patch``, so the ECO on each grade's routed
  release database now carries both. ``out_valid`` is gated in a small kept
  module (``valid_gate``) and the reset of RATE and WIDTH is written as the
  inverse of a keep condition. In their first form the patched synthesis
  merged the ports of the output FIFO's flag memory, renaming 384 flops, and
  renamed the ten field flops, and the patch stage keeps registers by name
  only.
* ``eco/resets_tb.patch`` adds the cases of ``+test=reset_repairs``, written
  from the repaired interface, and the four-state check's two release orders.
  The two ``+test=resets`` runs take the cases in ``+repairs=`` lists, since
  sign-off allows twelve runs. ``make eco-repairs-check`` (in CI) shows each
  case and the four-state run with ``rst_n`` released first failing on the
  RTL before the repair and passing after it.
* The patch copies the cones of the 154 new and 62 changed registers and
  outputs (774 cells) and sweeps 152 cells of the changed cones, among them
  the last gate of ``in_ready``. The ECO's stages, targets and repair are those
  of release 1.3, and the ECO SDCs add the 1 ns bound of ``rst_reg_n`` into
  the register block.
* The release SDCs carry the new bound of ``rst_reg_n`` to ``reg_rdata``.
  Both release databases were rebuilt byte for byte with it, and their view
  SDCs changed only in those lines.
* The 1 GHz grade's ECO then needed two more stages. The reset gates of
  ``in_ready`` and ``out_valid`` make the ``clk`` reset synchronizer's second
  stage an east port register, clocked 30 ps ahead of the others, which put
  the east port-register skew at 52.3 ps against the grade's 50 in the
  project's own final checks. A delay stage puts a BUFx2 ahead of its clock
  pin and repairs hold, setup to a margin of 30 ps and hold again, which also
  lifted ``out_ready``'s path into an output FIFO entry's clock gate that
  sign-off had read at +18.9 ps. A last round repairs only what then misses
  its targets, and found nothing.

Targets and results
-------------------

=========================  ====================  ===========  ===========  ===========  ===========
Figure                     ECO target            1.3 850 MHz  1.4 850 MHz  1.3 1 GHz    1.4 1 GHz
                                                 (r29)        (r31)        (r30)        (r32)
=========================  ====================  ===========  ===========  ===========  ===========
setup at SS                +25 ps, +20 ps        +42.1 ps     +31.3 ps     +20.8 ps     +31.2 ps
hold at FF / SS            +6 ps                 +9.2 /       +9.1 /       +9.0 /       +9.8 ps /
                                                 +16.7 ps     +21.3 ps     +15.3 ps     +17.9 ps
power, workload at TT      58.07 mW, 68.25 mW    57.81 mW     57.81 mW     67.99 mW     68.00 mW
static IR drop             2.7%                  1.51%        1.51%        1.76%        1.75%
port-register skew, SS     58.8 ps, 50 ps        48.9 ps      50.0 ps      27.3 ps      29.2 ps
cells added                at most 1,154         678          832          712          830
cells removed, resized,    only the listed       40, 2, 0     158, 2, 0    39, 1, 0     157, 38, 0
moved                      exceptions move
nets rerouted              n/a                   29,224       28,448       29,988       29,587
standard-cell area         none                  7,659.3 um2  7,662.8 um2  7,713.8 um2  7,711.3 um2
slew, load, fanout         0 pins over           0            0            0            0
router violations          0                     0            0            0            0
abstract                   equal to 1.1's        equal        equal        equal        equal
coverage, lines/branches   90%                   100 / 100%   100 / 100%   100 / 100%   100 / 100%
sign-off                   SIGNOFF PASS          PASS, also   PASS, also   PASS, also   PASS, also
                                                 release      release      release      release
=========================  ====================  ===========  ===========  ===========  ===========

The first target of a row is the 850 MHz grade's and the second the 1 GHz
grade's. The port-register skew is sign-off's figure; the project's own
final checks, which count the reset synchronizer among the east registers,
read 51.4 ps at 850 MHz and 30.2 ps at 1 GHz. The cells removed are
the 152 swept cells and the release's ``clk_reg`` tree.

Views
-----

The views of release 1.4 replace those of release 1.3 in ``views/eco`` and
``views/1ghz_eco``, with headers that name runs r31 and r32, beside the
abstract ``views/molonglo.lef`` that both grades and all releases share.
The view SDCs of releases 1.1 and 1.2 in ``views`` and ``views/1ghz`` carry
the new bound of ``rst_reg_n``; their other files are unchanged. 850 MHz
grade:

================================  ===========  ================================================================
File                                    Bytes  SHA-256
================================  ===========  ================================================================
molonglo.lef                           46,411  830531ca3d47291c2d959dd002d6d9c4e1491ead6ddcc799b52b8c3b97c1bee6
eco/molonglo_SS.lib                   709,985  2f7850074be70521298910116750bd87b57f1463b88493e1614a9b943a3665f4
eco/molonglo_SS_early.lib             709,961  0d06b2ea8ef534f1880ab39079e2d5600811177391fbfcccc4ba48b9f057ff04
eco/molonglo_TT.lib                   705,099  ec4d3439cdb290de3992da562d458c49baf91e06ea0ce2ea10c688db264d440d
eco/molonglo_TT_early.lib             705,038  df0bafb4010f13ddb8dc7203608a31f2c16449f51cff2a44df40484317faf358
eco/molonglo_FF.lib                   698,205  1fbc20f97e79a64efb69daaada8e9e3dc505002ee773003409848dc184d1360d
eco/molonglo_FF_early.lib             696,845  ce4cc4e1f2035f3b0aaf68a61c9af9cfafaf3ff168b6d6ef51162f3e8c172e94
eco/molonglo_func_SS.sdc               10,607  1f0a26a4e0cce4abcdb776243240c43f5270e4c2015b6fa4d9a41444e4ae89c1
eco/molonglo_func_TT.sdc               10,764  063ced073a9c5a32446fa2d4fd85fb0670f2b15b541ae97114e58c2fa094759a
eco/molonglo_func_FF.sdc               10,868  4cf429d7485c077b796e9ee148a48e9fa69223d6e1279ae96e06b4a6fcc8c47a
eco/molonglo_shift_SS.sdc               8,455  d1f2ce1e4dcdf8550721a1c4be5798dd6f8c04427e64fc88870d7d34558985a8
eco/molonglo_shift_TT.sdc               8,470  ea020915b367a56f62e22de3f28ec01492264987446b8c7dc7f4f0463846874a
eco/molonglo_shift_FF.sdc               8,490  2fa14dbf65037eed79d9b8040ae2519c7edf25b738dfbac9eb01e27c94857083
eco/molonglo_scan.txt                 669,447  e96b0d171e70fc1f3f5cad48f4ff4f31856466e69013a15c055bbccbbd5ff16d
molonglo.v (built)                  6,476,275  f4fda366e6700098021e59086a785330ea5d5cf02c7aa804961a7c5ddedbc6a1
molonglo.gds (built)               72,860,776  e520b275d62b24fc99e1ab885ae3aa37d6aa7705960ebabe4628d159984a7daa
================================  ===========  ================================================================

1 GHz grade:

================================  ===========  ================================================================
File                                    Bytes  SHA-256
================================  ===========  ================================================================
1ghz_eco/molonglo_SS.lib              706,895  9be04ffc43152f8022af6bd683f4b61ea14414bc8622b61054c12a2ab7fa1935
1ghz_eco/molonglo_SS_early.lib        706,831  5123d27d462319a54e8db77e1f303bc709ac91ccfad4479e17d45fab0674b24c
1ghz_eco/molonglo_TT.lib              701,328  c6797175943e325fab8efb4e7db5bbde03188c6fb4a543977c2ba2d922dbb09b
1ghz_eco/molonglo_TT_early.lib        701,302  684a6b186e7fb22f2c623ce2f2d92c20a53a9c7a0309e0130bfae954f380705d
1ghz_eco/molonglo_FF.lib              695,176  ff989f1d1ddeac5a6da16e73274687f704a60a98f2f15e2d8d11b445d7b3305b
1ghz_eco/molonglo_FF_early.lib        693,908  d44c74cd9e00afb9521021acb372412ba3bfc78640bce7d5da55b0499b0a322c
1ghz_eco/molonglo_func_SS.sdc          10,555  44774d88e18847c90508307cf03644304b69ccac6ace50a065278f2d8637db0c
1ghz_eco/molonglo_func_TT.sdc          10,564  93220b06af5ba5192b379fd877459768adc4682ee66833ba05847d36135a85e0
1ghz_eco/molonglo_func_FF.sdc          10,577  72a8e350b9ef5018d40648319e03a36872eb4d47dd6bfe66112e6f2ecdca3cb4
1ghz_eco/molonglo_shift_SS.sdc          8,340  8b119bbef92347c8c1f74227b22443299281493afd12c2fe2ea2672ae356b3d1
1ghz_eco/molonglo_shift_TT.sdc          8,345  583fabcf32c42dcbb03ccf2e82be97c8c458acfe2c60788525e5cd3a92e67ff6
1ghz_eco/molonglo_shift_FF.sdc          8,345  480aef82e431a4c9151edbea93b340e63d23f853a3c4a35312fe85829615dae9
1ghz_eco/molonglo_scan.txt            669,447  d1310f354a14dd6b612a10f9c008b8d511fb5de0506e3fb0bbc65fa95ce0f747
molonglo.v (built)                  6,525,035  8e53b64b66ee1b9a611c9afc874a27f76ddfcf2bb8c3cb07e22cbb0e7088c874
molonglo.gds (built)               73,307,706  b891843d3bf8aeb937b3a05975587df9b973e6b0eecfc18c2eac26b81446d35f
================================  ===========  ================================================================

The SPEF carries its date and is left out.

Releases 1.1 and 1.2 on main
----------------------------

Releases 1.1 and 1.2 are superseded by release 1.4 and are not for new
chips (Molonglo-FPC README, Status). ``make signoff`` still builds release
1.1 and then the 850 MHz grade's ECO, and ``make signoff-1ghz`` release 1.2
and then the 1 GHz grade's ECO, now release 1.4's; each signs off both
configurations. Runs r31 and r32 gave release 1.1's GDS (07c62f4d...) and
release 1.2's (4f207c38...) byte for byte with the new bound in their SDCs,
and both release configurations ended ``SIGNOFF PASS`` with ``--release``, 31 passed, once their record had
taken the 56 excepted endpoints that the bound adds. Runs r33 and r34, one
``make signoff`` and one ``make signoff-1ghz`` of clean checkouts of commit
9213238, built every database of runs r31 and r32 again byte for byte and
ended ``SIGNOFF PASS`` on all four configurations, both as ordinary runs and
with ``--release`` (record ``r33_clean.rst``).

Open items and known weaknesses
-------------------------------

* The lost first sample of a reset (G2) is seen only by the bench's
  internal build, which forces the synchronizers (``make
  eco-repairs-check``, in CI).
* The power-up fault (G4) fails the two-state bench only from a start with
  every flop at 1. The four-state check with ``rst_n`` released first and
  sign-off's gate-level runs from all ones cover it.
* ``make eco-released-bench`` fails its two ``+test=resets`` runs on the
  release 1.4 copy, because their first-beat window after ``rst_reg_n`` is
  release 1.3's. It stays outside the build and CI.
* The held-wire route stands as in release 1.3. The wrap of the count at
  2^32 and the stall stage that is counted are checked at unit level
  (``make stalls-unit``, in CI), without delays, and with two mutants of the
  counter that must fail.
* Every open item of releases 1.1 and 1.2 stands.

Release 1.3
===========

Release 1.3 adds the read-only STALLS register at address 3 of the register
port to both grades: the number of ``clk`` cycles in which ``out_valid`` was 1
and ``out_ready`` was 0 since the last register-port reset, modulo 2^32
(interface, Registers and Stall count). Releases 1.1 and 1.2 read 0 there.
Every other behaviour at the ports, the latency of 39 cycles among them, is
unchanged, and the grades stay drop-ins for each other.

The change was made as a functional ECO on each grade's routed release
database, with ``rtl/``, ``tb/``, the released SDCs and every script that the
releases read left as they are. Its release runs are r29 (850 MHz) and r30
(1 GHz): ``make signoff`` and ``make signoff-1ghz`` on clean checkouts of
commit cf2aebd, which rebuilt releases 1.1 and 1.2 byte for byte with
``SIGNOFF PASS`` and then built the ECO, its views and every own check; the
views were committed, and both ECO configurations were signed off on the
same builds with ``--record`` and then ``--release`` (record
``r29_release.rst``). A second ECO build of each grade, r29b and r30b, gave
the same GDS, netlist and views byte for byte. The first builds of the
ECO, r25 and r26, had views that could not be rebuilt, because the clock
stage ordered tied sinks by object handle; commit cf2aebd orders them by
name.

How the ECO was made
--------------------

* The RTL change is ``eco/stalls_rtl.patch``: a new ``stall_counter`` with a
  port register on the stall condition, a second stage, the register-port
  reset synchronized into ``clk`` as the clear, and four clock gates of 16
  flops each for the count and its Gray copy, and in the register block 32
  two-flop synchronizers, the Gray decode and address 3 (specification, The
  STALLS crossing). ``eco/stalls_tb.patch`` adds the STALLS checks to the
  testbench, written from the specification, and runs its cases after the
  released tests of the twelve released runs.
* make applies both patches to copies in ``build/eco/src`` and synthesizes
  the patched RTL once for both grades, with the released settings except
  ABC's area script, whose mapping gave the counter's carry 518 ps at SS
  against 776 ps (record ``r25_eco.rst``). 150 flops are new (E7).
* ``make ECO=1 GRADE=... gds`` starts from the grade's ``final.odb``. The
  patch stage copies the fan-in cones of the 154 new and 32 changed
  registers and outputs by register name (640 cells), sweeps the 34 gates and
  tie cells that no longer drive anything, places the new cells in gaps of
  the fill near their logic with every other cell locked, and stitches the
  new flops into chains 4 and 8. The clock stage hangs the new ``clk`` sinks
  on ungated leaves near the mean arrival, puts a BUFx8 under each new gate
  and builds the ``clk_reg`` tree again for its 115 sinks.
* The held-wire route of the changed nets was tried on both grades and did
  not finish clean within 40 minutes, so the block is routed again and every
  net is repaired against the grade's targets on extracted parasitics, with
  every cell of the release database kept in its place (E5).
* ``signoff/molonglo_eco.toml`` and ``signoff/molonglo_1ghz_eco.toml`` include
  the grades' locked limits unchanged, read the released SDCs plus the
  crossing's bound (``eco/constraints``), freeze ports, pins, pin order,
  outline, the placement of every start cell and the M8 and M9 supply with
  their vias, and hold the ECO's own goals, set before its first run.

Targets and results
-------------------

=========================  ====================  ===========  ===========  ===========  ===========
Figure                     ECO target            1.1 (r18)    1.3 850 MHz  1.2 (r22)    1.3 1 GHz
                                                              (r29)                     (r30)
=========================  ====================  ===========  ===========  ===========  ===========
setup at SS                +25 ps, +20 ps        +36.0 ps     +42.1 ps     +27.4 ps     +20.8 ps
hold at FF / SS            +6 ps                 +9.0 /       +9.2 /       +7.7 /       +9.0 /
                                                 +14.4 ps     +16.7 ps     +16.7 ps     +15.3 ps
power, workload at TT      58.07 mW, 68.25 mW    57.77 mW     57.81 mW     67.95 mW     67.99 mW
static IR drop             2.7%                  1.51%        1.51%        1.76%        1.76%
port-register skew, SS     58.8 ps, 50 ps        53.5 ps      48.9 ps      30.4 ps      27.3 ps
cells added                at most 1,154         n/a          678          n/a          712
cells removed, resized,    only the listed       n/a          40, 2, 0     n/a          39, 1, 0
moved                      exceptions move
nets rerouted              n/a                   n/a          29,224       n/a          29,988
standard-cell area         none                  7,553.5 um2  7,659.3 um2  7,602.4 um2  7,713.8 um2
slew, load, fanout         0 pins over           0            0            0            0
router violations          0                     0            0            0            0
abstract                   equal to 1.1's        n/a          equal        equal        equal
coverage, lines/branches   90%                   100 / 100%   100 / 100%   100 / 100%   100 / 100%
sign-off                   SIGNOFF PASS          PASS, also   PASS, also   PASS, also   PASS, also
                                                 release      release      release      release
=========================  ====================  ===========  ===========  ===========  ===========

The first target of a row is the 850 MHz grade's and the second the 1 GHz
grade's. The cells removed are the 34 swept cells and the release's
``clk_reg`` tree.

Views
-----

Each ECO's views were in a folder of its own, ``views/eco`` and
``views/1ghz_eco`` at commit 3c6189f, with headers that name the grade's release run (r29 and
r30), beside the abstract ``views/molonglo.lef`` that both grades and all
releases share. The scan tables give chain 4 with 1,096 flops and chain 8
with 113. The views were written by runs r29 and r30 and rebuilt equal by
the second builds r29b and r30b. 850 MHz grade:

================================  ===========  ================================================================
File                                    Bytes  SHA-256
================================  ===========  ================================================================
molonglo.lef                           46,411  830531ca3d47291c2d959dd002d6d9c4e1491ead6ddcc799b52b8c3b97c1bee6
eco/molonglo_SS.lib                   709,584  793c34fe62881243fe43f219016d766812d1be620087a6bfced843527f784e6a
eco/molonglo_SS_early.lib             709,400  6ab805f46e2f82e0601ff1830d26a67b0ed15e982233dfc9e5faa0248ee23266
eco/molonglo_TT.lib                   704,383  557df9a13fd72b67b27152f0eab904caf3e8ffde4e5dec5531f0430ebe2d0fd6
eco/molonglo_TT_early.lib             703,980  523eccf37f55ec203dff08e228bf4599efa5d3f21a5d77f165aaa4f9fab0c60b
eco/molonglo_FF.lib                   697,315  3c9b20c8ce79af392e2f3341bc1fb6ee3a9d99ee14d86297591533e5fc372d96
eco/molonglo_FF_early.lib             695,762  c649131b6dcf77b8daa01e75adf4b7cac83fc6a9ba429a17b3960070a7d93bda
eco/molonglo_func_SS.sdc                9,678  38e989d55ee793219ba6653b8a8aa2f410e0ca38446dd70e6120216623b8c58e
eco/molonglo_func_TT.sdc                9,723  e2f0363def6fc9b4e8ad777b86ad009884d60bdf279ba8693f67bbc68cc14ed9
eco/molonglo_func_FF.sdc                9,714  d280b91e93ebe2a0c7f6a05126a93a1353c38e025bcb409d8011627bc119bd0d
eco/molonglo_shift_SS.sdc               7,785  28db817ae9d8928210e9384a6ead5d5ef1210db9023e2c25678a3c46e3d8f6d6
eco/molonglo_shift_TT.sdc               7,835  a444c948c1fd1690a0b1f9a90a6d8695081177bd5b28f839d4c32573cfdd9852
eco/molonglo_shift_FF.sdc               7,835  b6c7bad70c36e3533dabbdb25146aa54dbb0c092a0d0627f952d05b3a7a90849
eco/molonglo_scan.txt                 669,447  b66b709d24167fba8b663bd58c9cfd522c8b7ec69aa5bc765ea187260cc25670
molonglo.v (built)                  6,471,161  dfc430a1d6e3a61398e2997949ecaade24c627aab206ef540acd3cacb8f054d3
molonglo.gds (built)               72,859,118  69a4732e5ea4f8883e6c953b159e4ad5607a22ae00804f8a922fe919f7f2fe7d
================================  ===========  ================================================================

1 GHz grade:

================================  ===========  ================================================================
File                                    Bytes  SHA-256
================================  ===========  ================================================================
1ghz_eco/molonglo_SS.lib              705,970  4f9cb5ffe8ee3706b502697a172f8bcd1734f1fbb920b84e07e2798dbe89d395
1ghz_eco/molonglo_SS_early.lib        705,699  7cbfcc5403cdee5c5fb56d91d4fd026afeec49c6e27d5d2b179711e8e0e88694
1ghz_eco/molonglo_TT.lib              699,976  65ffaaaa701530e294082fb023507e4a13450757a28b6b4975cf1410048516c0
1ghz_eco/molonglo_TT_early.lib        699,383  bb1bec6783b5d8245bc24fbd5ceaf6229f20ac144d73d41af674f01b7a9ad4c1
1ghz_eco/molonglo_FF.lib              693,643  2414f534603f0b83dbe0968efeb581865079420ebb6eca9b4cf7c52341a45671
1ghz_eco/molonglo_FF_early.lib        691,858  f077b50c1aec9045bbb448879d0f5005a592a02616109c2db3dcfdb6727255c0
1ghz_eco/molonglo_func_SS.sdc           9,896  32aa32930ae938fb9319f860bcdd85558240da12aa30457a18151c49e130d9c5
1ghz_eco/molonglo_func_TT.sdc           9,974  8519a9daaf29a8b9a4b41058cbf1fb55ed298ce6c0d4503f4e813ee0c0fd82e8
1ghz_eco/molonglo_func_FF.sdc           9,896  20392d335c30077e1e25e87f68687810b034eed1e58878fae03c9aa7069af27e
1ghz_eco/molonglo_shift_SS.sdc          7,955  b54442116de83c60c0e906afe8b1da14791a4019ed01788ee2ab5b14670ac0ac
1ghz_eco/molonglo_shift_TT.sdc          7,960  e442ab70b217b6bc4d3249954fbd602737590600ed3340a4c53b51de512a8f40
1ghz_eco/molonglo_shift_FF.sdc          7,960  0db85da3927cb4f4d6978e4f693bdf92932f8f4c2d241f6c7bcf294b8e5d48de
1ghz_eco/molonglo_scan.txt            669,447  ab46b993d9ceceb27026ce2cc32450778ca9563f7d5cda3d7df06d8b5427916f
molonglo.v (built)                  6,522,479  4146631daeb2a5e29cdf9ecf624ca8b4136f4c5ae171e5622153355fb4f934b5
molonglo.gds (built)               73,655,198  b4db8f43966551fa628a2a368e0b2dcb030ce91b7f92c171b97fe00fc8312ba9
================================  ===========  ================================================================

The SPEF carries its date and is left out.

Releases 1.1 and 1.2 on main
----------------------------

``make signoff`` still builds release 1.1 and then the 850 MHz grade's ECO,
and ``make signoff-1ghz`` release 1.2 and then the 1 GHz grade's ECO; each
signs off both configurations. Runs r29 and r30, on clean checkouts of commit
cf2aebd, gave release 1.1's GDS (07c62f4d...) and release 1.2's (4f207c38...)
byte for byte and ended ``SIGNOFF PASS``, 31 passed, on both release
configurations, as runs r27 and r28 had on commit f0b1a36.

Open items and known weaknesses
-------------------------------

* The views of each ECO were committed after its release run had built
  them, so that run's own ``make signoff`` failed the ECO configuration's
  ``rebuilt`` check (on the views of r25 and r26) before ``--record`` and
  ``--release`` passed on the same build with the new views. A second build
  of each grade's ECO rebuilt those views equal; a full ``make signoff`` of
  a clean checkout of the commit that holds them has not been run.
* The held-wire route of the changed nets did not finish clean within 40
  minutes on either grade (628 violations left at the 1 GHz grade's stop), so
  the ECO routes every net again.
* The wrap of the count at 2^32 is not simulated, because 2^32 stall cycles
  take far too long. The largest count that the bench reads is 29,254, so
  the count's bits 15 to 31 never step in simulation.
* One fault, the counter counting the first stall stage instead of the
  second, is caught by one run alone (``+test=resets +seed=1``, its minimum
  case).
* The 1 GHz grade's setup of +20.8 ps is within 1 ps of its target, on
  ``out_ready`` into an output FIFO entry's clock-gate enable, a port path
  that the ECO's ``stall_sample`` flop also loads.
* Every open item of releases 1.1 and 1.2 stands.

Release 1.2
===========

Release 1.2 adds a 1 GHz speed grade of the same block, a drop-in for
release 1.1 in the same slot: the same ports and pin positions, outline
(202.176 x 103.680 um), six lanes, macros, registers and scan hook-up, and the
same behaviour at every port, cycle for cycle. Release 1.1 remained the
850 MHz release beside it. The RTL (commit e64ab0f) is unchanged. The release content is
commit 6d00f2b, and every figure below comes from run r22, one ``make
signoff-1ghz`` of a clean checkout of that commit, followed by ``signoff run
signoff/molonglo_1ghz.toml --release`` on the same build. Run r22 ended
``SIGNOFF PASS`` in the ordinary run and again with ``--release``, 31 checks
passed each time, with every own check and its bad input passing. The commit
that follows 6d00f2b on main records the run, with the excerpts of both
verdicts in ``runs`` (record ``r22_release.rst``).

Changes and their reasons
-------------------------

* A second sign-off configuration, ``signoff/molonglo_1ghz.toml``, with the
  grade's locked limits: ``clk`` at 1,000 ps, stream budgets of 400 ps west
  and 500 ps east (40% and 50% of the period, as at 850 MHz), functional scan
  budgets at half the period, the SRAMs' power for the drop at 4.71 and
  2.36 mW, power at most 72.0 mW and throughput at least 12.0 GB/s. Its own
  goals hold setup at +20 ps, hold at +6 ps and the drop at 2.7% per rail.
  It has its own SDCs, design file (the bench at 1.0 ns), build folder
  (``build/1ghz``) and views folder (``views/1ghz``), because the 850 MHz
  configuration's rebuilt items match ``views/molonglo_*`` (design review,
  G3).
* The outline is frozen in the floorplan script for both grades (die
  202.176 x 103.680 um, core 197.856 x 99.360 um), and both grades start from
  one synthesis with the 850 MHz constraints. Worked out from the synthesized
  area, 2 um2 more of cells would have added a column and moved every east
  pin (G2).
* The 1 GHz grade repairs setup to +20 ps at placement, after the tree, at
  global route and in the ECO, whose target it is. Release 1.1's layout timed
  at 1,000 ps missed by 140 ps on 274 endpoints because its repair stopped at
  1,176 ps; no path needed a change of RTL (record ``r19_trial.rst``).
* Its clock-tree stage balances the tree for the port registers. The tree
  builder feeds the ungated flops through a chain of single-load delay
  buffers that leaves them 36 ps behind the gated ones, and release 1.1's
  tree had 53.5 ps of port-register skew at SS against the grade's 50 ps.
  Buffers come out of that chain for as long as the worst port register comes
  nearer the mean (two in run r22), and a port register still over 35 ps late
  would move to a nearer leaf of its clock domain (G1).
* The 850 MHz grade's stages take every grade setting at its default, so its
  build on main gives release 1.1's GDS byte for byte (run r21).
* ``make clock-insertion`` reports TT as well and counts the scan ends among
  the port registers, with their offset from the mean of all registers as
  sign-off measures it, and ``make endpoint-profile`` lists setup endpoints
  by unit and pipeline stage.

Targets and results
-------------------

=========================  ============================  ==========================  ==========================
Target                     Required at 1 GHz             Release 1.1 (r18, 850 MHz)  Release 1.2 (r22, 1 GHz)
=========================  ============================  ==========================  ==========================
``clk`` period, SS         1,000 ps                      1,176 ps                    1,000 ps
setup at SS                +20 ps kept (goal)            +36.0 ps                    +27.4 ps
``in_last`` to             165 ps inside the block       +64.0 ps of 201 ps          +38.4 ps of 165 ps
``in_ready`` at SS
hold at FF, func/shift     +6 ps kept (goal)             +9.0 / +9.0 ps              +7.7 / +7.7 ps
hold at SS, func/shift     +6 ps kept (goal)             +14.4 / +14.4 ps            +16.7 / +16.7 ps
worst lane loop at SS      met, no exception             +432.9 ps                   +256.6 ps (lane 1)
port-register skew         50 ps at every corner         53.5 / 41.7 / 36.4 ps       30.4 / 25.3 / 23.6 ps
SS / TT / FF
latency, spread            at most 41 cycles, constant   39, 0                       39, 0
throughput                 at least 12.0 GB/s            10.2 GB/s                   12.0 GB/s
power, workload at TT      at most 72.0 mW               57.77 mW                    67.95 mW
static IR drop             2.7% a rail kept (goal)       1.51% VDD, 1.27% VSS        1.76% VDD, 1.48% VSS
hold cells at final        at most 2,844 cells,          1,000 cells, 102.1 um2      829 cells, 84.6 um2
                           207.3 um2
standard-cell area         none                          7,553.5 um2                 7,602.4 um2
standard cells at final    none                          51,251                      51,854
SLVT share                 at most 35%                   9.63%                       10.14%, every flop LVT
slew, load, fanout         Liberty and SDC limits        0 over                      0 over at SS, TT and FF
router violations          0, M2 to M7                   0                           0
die area                   20,950 to 20,970 um2          20,962 um2                  20,962 um2
starting utilization       54% within 0.5%               54.05%                      54.05%
abstract                   equal to release 1.1's        n/a                         equal byte for byte
sign-off                   SIGNOFF PASS                  ordinary and ``--release``  ordinary and ``--release``,
                                                                                         31 passed
=========================  ============================  ==========================  ==========================

Views
-----

The 1 GHz grade's views are in ``views/1ghz``, with a header that names
their generator and run r22, beside the abstract ``views/molonglo.lef`` that
both grades share and whose header names run r18, the run that first wrote
it. They were made from the build of run r20, whose content is that of the
release, and run r22 rebuilt them equal. The netlist, SPEF and GDS are built
by ``make GRADE=1ghz views`` and are not committed.

==========================  ===========  ================================================================
File                              Bytes  SHA-256
==========================  ===========  ================================================================
molonglo.lef                     46,411  830531ca3d47291c2d959dd002d6d9c4e1491ead6ddcc799b52b8c3b97c1bee6
1ghz/molonglo_SS.lib            625,555  26e5829775f9540110bc11da5508caab7027d59dfc550a62059065df385729b2
1ghz/molonglo_SS_early.lib      625,045  ab541972bfece84f73390f0459e53bbb7fe004be74065828ad3ed17c0997ff08
1ghz/molonglo_TT.lib            620,158  d3e5337721ecf8248e02e6b0237ed65d1a10f0132eee5ea915b623a37e747350
1ghz/molonglo_TT_early.lib      619,910  4d87151fbdc04cca3d322612354eeb63d32f20112b3f907b5e453c25d6de146b
1ghz/molonglo_FF.lib            614,196  73d236fe04e97b76bfa707db266efb3a7fde30645b7477b50c5ad9349c81dc99
1ghz/molonglo_FF_early.lib      613,603  30bc655717421ac5b49b7e0c9409c78d29bca04637ecefda915361bf756a2f5d
1ghz/molonglo_func_SS.sdc         8,440  a59f9704e2facd0dab15350dc316faf818714588e00fe718d15f7b9448f18030
1ghz/molonglo_func_TT.sdc         8,544  fe6164579a04cc826306e12a271088ad7c7695e022bb44c9d6e195bc8365b7bb
1ghz/molonglo_func_FF.sdc         8,444  1c52dc4624a4c2c5354470c331e2503b9b523c83decd1c644682bb4285cdb3aa
1ghz/molonglo_shift_SS.sdc        6,610  2acc31c9d0fae69431a975a9f6c88e4646ee4a8c250ab672cd126b14f5d395ef
1ghz/molonglo_shift_TT.sdc        6,620  625eb8703e7ecfe873ee16d47010d6d254675100c1e0680b3a5e15e962b90bfa
1ghz/molonglo_shift_FF.sdc        6,630  1d4190bbc9b394553e82f89f14d1e444693766ee93c89c58928baad447eefc98
1ghz/molonglo_scan.txt          656,476  b9a5477c224f28e4325d86f11785bfc06db45dce3fce41960e65ddb23ac56c76
molonglo.v (built)            6,430,302  9e9e4049db80a8e0dd4e70cea154d410b8cc999cfc2093ee3c56a1e540c30b98
molonglo.spef (built)        80,616,191  b2dc3241a866391975bab0e6d49aa11a105b6d777fb8f654cfb07fde78d44398
molonglo.gds (built)         72,067,816  4f207c387ef5aeabf40f237e0f07d83d6ac4ef66ab792d9088693ae33141b2b4
==========================  ===========  ================================================================

The GDS of run r22 equals that of run r20, whose build gave the committed
views. The SPEF carries the date of its extraction, so its checksum is that
of run r20 alone. The abstract is release 1.1's file, unchanged.

Open items and known weaknesses
-------------------------------

* The scan table is the grade's own. The chains have the same ports, clocks,
  lengths and polarity and hold the same 8,262 flops between them, but each
  grade's chains follow its own clock tree, so the flop order differs
  (8,217 of the 8,262 rows), and test patterns are mapped with the table of
  the grade that a chip holds.
* The grade's power leaves 4.05 mW to its limit, and 46.6 mW of it is the
  SRAMs' estimate from the kit's abstract models.
* The lane loops keep less slack than at 850 MHz (+256.6 ps at worst,
  against +432.9 ps), still far above their bound.
* Every open item of release 1.1 stands.

Release 1.1 from main
---------------------

Release 1.1's 850 MHz grade is built on main by ``make signoff``. Run r21, one
``make signoff`` of a clean checkout of commit 2a41923, gave release 1.1's GDS
byte for byte (SHA-256
07c62f4d855e3b8b5bd82c4b05d0bfe70ee66ae17105c3b4d60bdb618ecb79b8) and its
committed views again, and ended ``SIGNOFF PASS``, 31 passed (the lock, 14 of 14 rebuilt views, 9 of 9 faults,
9 of 9 goals and 22 of 22 recorded figures). Its figures are release 1.1's.

Release 1.1
===========

Release 1.1 is release 1.0 with the hold repair brought back to what the
design needs and hand-off views that a chip team can read as they are. The
RTL (commit e64ab0f), outline, macro places, pins, port budgets, uncertainty
and derates are those of release 1.0. The release content is commit
eeb4c3b, and every figure below comes from run r18, one ``make signoff``
of a clean checkout of that commit, followed by ``signoff run --release`` on
the same build. Run r18 ended ``SIGNOFF PASS`` in the ordinary
run and again with ``--release``, 31 checks passed each time, with every own
check and its bad input passing. Commit 07d66ec records the run, with
the excerpts of both verdicts in ``runs``.

Changes and their reasons
-------------------------

* The scan chains are stitched again once the clock tree is built, before any
  hold repair, with the flops of one clock leaf next to each other. In
  release 1.0 most links joined flops on different leaves, and every hold
  buffer on a scan link sat on such a link (record ``r17_hold.rst``).
* The kit's hold cells (HB1xp67 to HB4xp67), which the stock don't-use list
  bars, are freed for hold repair alone. One HB4xp67 gives the delay that
  took a chain of up to six BUFx2.
* The ECO stage runs a second round on fresh extraction, because the full
  detailed route of a round took up to 9 ps of hold back from an endpoint
  whose driver lost load to a hold cell.
* The timing models are our own characterisation of flat timing with the
  SDC's derates, a late and an early model for each corner, every arc within
  2 ps of flat timing on its pessimistic side. Measured by the new check, the
  release-1.0 models were up to 29 ps optimistic on setup and 24 ps on hold at
  SS.
* The view SDCs are plain SDC, one for each mode and corner, with the
  reference pin of the port budgets written out. The release-1.0 SDCs sourced
  the sign-off command's helper by a path of the build machine.
* ``make hold-buffers`` reports the hold cells by the class of the sink they
  delay and holds the release to half of release 1.0's count and area.

Targets and results
-------------------

=========================  ===================================  =====================  ==========================
Target                     Required                             Release 1.0 (r16)      Release 1.1 (r18)
=========================  ===================================  =====================  ==========================
hold cells at final        at most half of 1.0 (2,844 cells,    5,688 cells,           1,000 cells, 102.1 um2,
                           207.3 um2)                           414.7 um2              all HB4xp67
standard-cell area         below 7,865 um2                      7,865.2 um2            7,553.5 um2
power, workload at TT      not above 58.14 mW                   58.14 mW               57.77 mW
setup at SS                +25 ps kept                          +34.9 ps               +36.0 ps
``in_last`` to             201 ps budget                        +63.7 ps               +64.0 ps
``in_ready`` at SS
hold at FF, func/shift     +6 ps kept                           +7.3 / +8.6 ps         +9.0 / +9.0 ps
hold at SS, func/shift     +6 ps kept                           +15.2 / +15.2 ps       +14.4 / +14.4 ps
worst lane loop at SS      met, no exception                    +436.4 ps              +432.9 ps
latency, spread            at most 41 cycles, constant          39, 0                  39, 0
cycles per block x LANES   16                                   16.000                 16.000
static IR drop             2.7% a rail kept                     1.51% VDD, 1.27% VSS   1.51% VDD, 1.27% VSS
SLVT share                 at most 35%                          8.82%                  9.63%
slew, load, fanout         Liberty and SDC limits               0 over                 0 over at SS, TT and FF
router violations          0, M2 to M7                          0                      0
die area                   20,950 to 20,970 um2                 20,962 um2             20,962 um2
standard cells at final    none                                 55,935                 51,251
sign-off                   SIGNOFF PASS                         ordinary and           ordinary and
                                                                ``--release``          ``--release``, 31 passed
=========================  ===================================  =====================  ==========================

Views
-----

The committed views are in ``views``, with a header that names their
generator and run r18. They were made from the build of run r17, whose
content is that of the release, and run r18 rebuilt them equal. The netlist,
SPEF and GDS are built by ``make views`` and are not committed.

==========================  ===========  ================================================================
File                              Bytes  SHA-256
==========================  ===========  ================================================================
molonglo.lef                     46,411  830531ca3d47291c2d959dd002d6d9c4e1491ead6ddcc799b52b8c3b97c1bee6
molonglo_SS.lib                 628,178  07419473899c9aef811f18452a71b4d4f22278ad2e3516cbe9f4f369e124d0a3
molonglo_SS_early.lib           627,734  75aaecdbb4cab1b8a5674f57dc8fcbb8fe271ce3dff7a1949ea921e0242d6590
molonglo_TT.lib                 623,429  6044a889860342ae63ed980111063bd1579a1cfb30f45fd632aa11f0acacc44d
molonglo_TT_early.lib           623,173  3a965356c1682b96d1ed6a26261d60677150ecdf3095f1cb2d340073cc8012dc
molonglo_FF.lib                 616,789  ddeaed8772d76540331195258083ca0269b558aacc48ff9e0e69c5cf6ee84989
molonglo_FF_early.lib           616,215  4ddd8014689c98e2ecc8f24609a170655648289779f80d7af80a3d2e8be1587b
molonglo_func_SS.sdc              8,449  351efac27f064a06ca3929e10c440f66f3fefbcfad208ec71ebf8a2b92e44942
molonglo_func_TT.sdc              8,488  f88abab7eebda83c1845ae7c1c9437029d3c4d0adee8ef415130979080a96c28
molonglo_func_FF.sdc              8,455  0ae8e0d702dd9fb9be96a083500f3b97658d228598dcee177c5a6503f52666fd
molonglo_shift_SS.sdc             6,561  b4cb401ba4fee8c49c302bd2a08bc5cd09371685f7fd48e6d28aa71c37b87df0
molonglo_shift_TT.sdc             6,661  0e80d14e4d22ef30bf33abde06274f822a8b3f90cf760d9ce055be07c8cb898b
molonglo_shift_FF.sdc             6,621  cbb345565b5cd8bebfe847a90144a95e93e8ad4978793d2be9cc0eab2206be93
molonglo_scan.txt               656,476  fbf2ae6421c9b200d76f027407a5531088ead8b1cd631f7579054db33507053b
molonglo.v                    6,381,678  d4e70e697497206ea07a05ba7efb387f0d8855f45d5e414460a28fc05475726d
molonglo.spef                79,652,020  53d45ee2a50a217b4bcd89a7a7c05996b8ef8ced983388c86bcf06f8151015b1
molonglo.gds                 71,336,688  07c62f4d855e3b8b5bd82c4b05d0bfe70ee66ae17105c3b4d60bdb618ecb79b8
==========================  ===========  ================================================================

The GDS of run r18 equals that of run r17, the build of the same content from
the stitched database of a fresh release-1.0 build, and the committed views
equal those that r17's build gave. The SPEF carries the date of its
extraction, so its checksum is that of run r18 alone.

Open items and known weaknesses
-------------------------------

* In shift mode the clock gates pass no rising edge in the timer, so the
  sign-off helper's mean arrival of ``clk`` counts the 1,019 ungated flops
  only. They arrive in two groups, and the pin nearest the mean lies up to
  2.5 ps off it. The view SDCs carry the pin that sign-off times against,
  and their headers give the offset.
* The view SDCs are one file for each mode and corner, because the helper's
  pin differs from corner to corner and no single pin lies within 1 ps of
  every corner's mean in shift.
* The timing models leave out clock uncertainty, internal paths and power,
  and their clock insertion is the model writer's without derates. A chip
  must read the early model with ``read_liberty -min`` and time them with
  propagated clocks.
* Most of the remaining hold cells (671 of 1,000) delay logic ahead of flop D
  pins and SRAM write data, whose hold needs are as in release 1.0.
* The SPEF carries its date, so its checksum differs between builds.
* Every open item of release 1.0 below stands, except the models' missing
  on-chip variation, which release 1.1 closes.

Release 1.0 from its commit
---------------------------

Release 1.0 stays buildable. A clean checkout of commit dbc5b74 with
``make signoff`` rebuilds it, and its GDS has the SHA-256 below (runs r16 and
r16b, and again in the fresh build that run r17 started from):
8e78116d9dd237f84090fac148f1bbdcf1a4d6b6fd808107dbd1a3c3ec704941.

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
