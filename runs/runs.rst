Runs
====

Every run of the block that decided something, newest last. Slacks are at
1.176 ns with 5% OCV and the full uncertainty, setup at SS and hold at FF, in
ps. Area is standard cells and macros. The record of each run is in the file
named in the first column.

=====================  ===========  ==============  =======  =======  ======  ========  =====  ===========
Run                    RTL commit   Stage reached   WNS      TNS      Hold    Overflow  DRC    Area (um2)
=====================  ===========  ==============  =======  =======  ======  ========  =====  ===========
r01 (r01_sizing.rst)   14b17dc      synthesis       n/a      n/a      n/a     n/a       n/a    11,860
r02 (r02_place.rst)    737702d      placement       -4.6     -4.6     -15.2   0         n/a    12,404
r03 (r03_route.rst)    after        GDS             -22.3    -22.3    -0.1    0         0      13,364
                       14b17dc (1)
=====================  ===========  ==============  =======  =======  ======  ========  =====  ===========

Hold at placement is before the clock tree and before hold repair, so r02's
hold figure is not a result. (1) r03 was routed from an earlier placement, whose
RTL lay between commits 14b17dc and 737702d and was never committed as such.
Its figures show that the full design routes. They are not those of the
committed RTL.
