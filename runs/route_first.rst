First routed pass
=================

This run took the placement at 128 shadow entries through scan stitching, the clock tree, routing and fill to a GDS, and then through the whole sign-off command. It is the first database that sign-off could judge as a layout.

Commands, from ``build/spc/3_place.odb``::

    make cts route gds
    signoff run signoff/spc.toml -j 8 --out build/signoff/full

Scan and clock tree
-------------------

The chains are stitched on the placed database (``flow/scan.tcl``). The 5,607 core flops are cut into 16 strips of equal count from west to east, and each strip is walked north through its western half and back south through its eastern half, so every chain starts and ends at the south edge. The chains hold 350 or 351 flops, and the ring chain 154. Each scan input takes the previous flop's QN, since SDFHx* has no Q, so every chain inverts at each stage. Synchronizer first stages are kept away from the chain ends. ``scripts/check_floorplan.tcl`` with ``REQUIRE_CHAINS=1`` passed on the clock-tree database. ``buffer_ports`` then put a buffer on each switching port (211 inputs, 236 outputs), because sign-off's electrical check wants a buffer between every port and the logic.

In this database the spare flops came out of placement with an open clock pin, because ``spares.tcl`` then skipped every pin that is not of signal type. The scan stage connected them to the arbiter's clock net before the tree was built. ``spares.tcl`` now clocks them when they are created.

The bank clock gates are taken off ``clk`` before ``clock_tree_synthesis`` and hung afterwards on four BUFx12 channel buffers, one per pin channel. Each buffer is fed from the tree net that brings its SRAM clock pins nearest 85 ps ahead of the register mean at SS. The first attempt, with the synthesized ICGx2 and BUFx8 channel buffers, left the SRAMs only 27 to 42 ps ahead at TT, and the SRAM clock pins had 78 ps of slew at TT, over the 60 ps limit::

    TT clk registers 5607: insertion 196.2 to 249.3 ps, mean 221.2 ps, skew 53.2 ps, clock pin slew up to 78.0 ps
    TT clk SRAM clock pins 16: 179.4 to 194.4 ps, 26.8 to 41.8 ps ahead of the register mean

The bank gates were sized up to ICGx5 and the channel buffers to BUFx12, and each channel now keeps the best tap measured over four passes. ``flow/clock_report.tcl`` reads every register and SRAM clock pin at one corner, since sign-off's own figures count registers only. On the routed database with sign-off's extracted parasitics (``runs/route_first_clock.txt`` has every corner, before and after routing):

======  ===============  ==========  ==========  ===================  ================
corner  register mean    skew        pin slew    SRAM ahead of mean   SRAM pin slew
======  ===============  ==========  ==========  ===================  ================
SS      286.7 ps         62.9 ps     25.7 ps     61.7 to 80.9 ps      53.3 ps
TT      211.7 ps         46.9 ps     20.2 ps     49.1 to 58.2 ps      36.1 ps
FF      169.7 ps         38.3 ps     18.0 ps     37.8 to 45.3 ps      27.1 ps
======  ===============  ==========  ==========  ===================  ================

The ring clock tree has 154 sinks, 96.9 ps of insertion and 7.5 ps of skew at SS. Sign-off's clock check passed (16 of 16 items). The SRAM lead meets the planned 60 to 100 ps at SS only, where it matters for the read stage. It scales with the corner like every other delay.

Routing
-------

Global routing had no overflow on M2 to M7 at an adjustment of 0.25. Setup at SS fell from +15.9 ps after the tree to -12.6 ps with global-route parasitics, and repair brought it back to +0.8 ps, with 32 more cells. Every row was then filled with the filler of each Vt flavor. The first fill attempt named only the LVT fillers and stopped with ``[ERROR DPL-0050] No fillers found for RVTN``, because the implant of a filler must match its neighbours.

Detailed routing converged in 46 minutes on 8 threads: 21,998, 4,114, 3,453, 88, 6, 6 and 0 violations after the seven iterations, with 333,631 um of wire and 541,469 vias. ``runs/route_first_route.txt`` has the congestion table and the iterations.

The first sign-off run failed the slew limit on three pins of one net, a BUFx10 (``place3220``) driving 48 AO32x1 loads::

    fail slew/func/SS: 3 pins over; worst _59386_/A3 0.3234 ns (at most 0.32), _59392_/A3 0.3234 ns (at most 0.32)
    fail slew/func/FF: 3 pins over; worst _59386_/A3 0.3261 ns (at most 0.32), _59392_/A3 0.3261 ns (at most 0.32)

The estimates had not seen it. We added ``flow/slew.tcl``, which extracts the routed wires and swaps the driver of any net within 5% of the limit to its SLVT twin. The twin has the same footprint and pins, so no wire moves. It swapped three drivers, and the stage was applied to this run's database in a session of its own. The SS corner then passed, but FF still reads 324.3 ps at the same three pins, because the slew there comes mostly from the wire.

We then tried to split the net in the routed database: the farther 24 loads went to a new BUFx8 at their middle, the fill was taken out, the 12 touched nets lost their wires and ``detailed_route`` ran again. It ran for 20 minutes (324, then 147 violations) and stopped on a net that had not been touched::

    [ERROR DRT-1231] Pin u_reconciler.g_group\[0\].u_group.match_slot\[10\]$_DFF_P_/SI does not have access point

There was no time for a second attempt, so that script was dropped and the database keeps the SLVT swaps only. The lasting fix is to repair slew with a margin at global route, ahead of detailed routing, so that a rebuild never needs the split.

Figures
-------

=====================  ============  ==============  ==============  ================
figure                 clock tree    global route    after repair    sign-off
=====================  ============  ==============  ==============  ================
setup WNS at SS        +15.9 ps      -12.6 ps        +0.8 ps         +41.8 ps
setup TNS at SS        0             -37 ps          0               0
hold at FF             +9.3 ps       +7.3 ps         +10.0 ps        +0.7 ps
overflow                             0               0
router violations                                                    0
cells (no fill)        48,130        48,130          48,162          48,162
cell area              5,938 um2     5,938 um2       5,940 um2       5,817 um2
=====================  ============  ==============  ==============  ================

The flow's figures use estimated wires and the sign-off column uses extracted ones, after the SLVT swaps (the routed database before them read +29.8 ps). Sign-off's cell area leaves out taps. Its worst hold is a scan input port into the first flop of chain 7 (+0.7 ps at FF, in both modes). That path sees an input delay of 0 and a tree 150 ps deep, so its margin rests on the scan port's real timing at the top level.

Sign-off
--------

The command ran four times on this database: first as routed, then after the SLVT swaps and with the supply feed points corrected, then with the configuration's crossing entries as they now stand, and last with ``signoff/pending`` brought up to date. ``runs/route_first_signoff.txt`` holds the failures of the first, second and last runs. The last run ended ``SIGNOFF OPEN``, with 26 checks passed. The remaining failures, each listed in ``signoff/pending``, are:

* ``ir``: the VDD drop is 2.25% against the specification's 2%, at the bank gates in the north-west corner, which lies over 40 um from the nearest VDD bump. In the first run VSS was fed from six bumps only and read 5.42%. The feed points were then corrected to the full bump grid, which also puts VSS bumps on the block's west and south edges, and VSS passed.
* ``electrical``: 324.3 ps against 320 ps at three pins of one net at FF, in both modes.
* ``record``: no row in ``runs/signoff.csv`` yet, since the run was not recorded.

Not checked or not done: the SRAM figures rest on a typical-only view and are estimates. The hold margin at FF is under the 4 to 6 ps that flat timing at the top can take away. The VDD drop needs a denser or wider M9 and M8 mesh at the north-west corner, or more VDD feed points there, and the grid was not rebuilt in this run. The database predates the change to ``spares.tcl``, so ``make`` will rebuild it from global placement.
