r04: first whole sign-off run on the routed database
====================================================

``signoff run signoff/molonglo.toml`` was started on the final database and GDS
of run r03 (``build/flow/results/final.odb`` and ``final.gds``). That database
comes from an RTL older than commit 737702d, so the checks that compare the
netlist with the RTL were expected to fail. The excerpt in
``r04_signoff_excerpt.txt`` holds the verdict lines. The run took 30 minutes
and ended with ``SIGNOFF FAIL`` (16 checks passed).

What passed: lock, design, bench, coverage, mutants, size, placement, macros,
grid, routing (no router violation, no open, no short, nothing above M7), drc
(the flow's deck, no rule beyond a stock block's), lvs (the GDS traced to every
cell pin, supplies included, with the SRAMs as black boxes), corners,
electrical, exceptions and goals.

What failed, and why:

* slack: output setup at SS misses by 22.3 ps on ``in_last`` to ``in_ready``,
  the one combinational port-to-port path. Hold at FF misses by 0.07 ps at a
  FIFO bank's write data, where the SRAM's clock pin sits on an early leaf.
  Shift-mode hold misses by up to 58 ps from ``scan_in[7]``, because the scan
  inputs were left out of hold repair.
* parasitics: 14 nets lack full parasitics. They are the tie nets that
  placement splits by area, whose names equal their cells' names, and the
  ``scan_in[0]`` port net.
* rtl, equiv, structure, crossings, gatesim, power and ir: the final netlist
  that sign-off writes from the database does not read back into Yosys, at
  the same split tie nets. These checks therefore did not run, and ir needs
  power.
* clocks: 16 clock pins behind one FIFO clock gate see 77.8 ps of slew at TT,
  against 60 ps.
* constrained and sdc: the stitched scan ports have no delays in functional
  mode, and in shift mode no limit gives them a budget.
* record: there is no runs/signoff.csv yet.

Each miss stands in ``signoff/pending``. The next pass renames the split tie
nets, repairs hold in shift mode, chooses the SRAM clock leaves by latency,
and rebuilds the back end from the committed RTL.
