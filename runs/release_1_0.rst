Release 1.0
===========

Release 1.0 delivers both revisions of the block, the base ``spc`` and the B revision ``spc_b``, as GDS and hand-off views, signed off against the locked limits. The base is built from RTL by the flow, unchanged since 5bbb12d, and the B layout is the ECO of ``flow/eco_b.tcl`` on that routed base. RTL frozen at b3efbe4, B change in eco/spc_b.patch.

Commands, in a fresh clone of 020764c with build/ a link to a new, empty folder under /var/cache::

    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/spc.toml --release -j 7 --out build/signoff/release
    signoff run signoff/spc_b.toml --release -j 7 --out build/signoff/release_b

How the runs went
-----------------

``make signoff SIGNOFF_FLAGS=--record`` ran once, uninterrupted, from the empty folder, and ended with exit status 0 in 1 hour 54 minutes (OpenROAD on 8 threads, pinned to 8 cores). The times are those of the stage outputs:

============================================  ==========
stage                                         finished
============================================  ==========
synthesis, floorplan, placement (``spc``)     +4 min
clock tree, with both modes' stage check      +12 min
global and detailed routing, fill             +52 min
GDS                                           +53 min
B netlist from the patched RTL                +53 min
B ECO on the routed base, to GDS              +73 min
hand-off views of both revisions              before the sign-off runs
``spc`` sign-off run (beside the B run)       +92 min
``spc_b`` sign-off run, own checks            +113 min
============================================  ==========

Every stage from the clock tree on passed the stage check in both modes. The recorded figures came out byte for byte the same as those that runs/signoff.csv already held from earlier runs of the same build inputs (at 17b0d40, in a clone brought forward between runs), so ``--record`` changed nothing in that file.

The two release runs then ran side by side, 7 jobs each, on the databases that this ``make signoff`` built, and both passed with the release bars (``release`` true in each report, nothing in ``not_run``, every recorded figure measured again within its tolerance).

Commits after 020764c change no build input, only this record and the README.

Results
-------

Verdicts, from ``make signoff SIGNOFF_FLAGS=--record`` and then from the release runs::

    SIGNOFF PASS spc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spc_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spc_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

============================  ======================  ======================
figure                        spc                     spc_b
============================  ======================  ======================
setup at SS, func             +19.4 ps                +19.2 ps
setup at SS, shift            +38.9 ps                +39.0 ps
hold at FF (both modes)       +8.4 ps                 +8.3 ps
hold at TT                    +16.2 ps                +16.1 ps
static drop VDD, VSS          0.98%, 0.86%            0.98%, 0.86%
power, workload at TT         60.4 mW                 60.4 mW
placed cells (sign-off)       43,238                  43,255
instances (flow, no fill)     47,456                  47,473
cell area                     5,775.5 um2             5,780.5 um2
die area                      23,128.3 um2            23,128.3 um2
coverage, lines and branches  100%, 100% (1 excl.)    100%, 100%
mutants, control mutants      30/30, 19/20            30/30, 20/20
ECO                           --                      17 added, 0 removed, 37 resized, 20 moved
============================  ======================  ======================

The worst functional setup path in both is a walker vector input into the write queue's parity tree, the worst shift path the test-mode reset bypass from ``rst_n`` into an SRAM address of bank 12, and the worst hold ``scan_ring_in`` into the first stage of the snapshot request synchronizer. ``make clock-report``, run on the base after the release runs: register mean 285.9 ps at SS with 65.8 ps of skew, SRAM clock pins 74.6 to 90.4 ps ahead of the mean, clock pin slew at TT 23.9 ps at the registers and 36.2 ps at the SRAMs. The B clock tree is the base's (``frozen`` clock_tree: 0 changes).

Protocol models
---------------

``make model`` ran at 020764c (rumur from Debian, 4 threads): all 11 runs ended as the model's Makefile expects. The five that must pass (``messages``, ``messages-liveness``, ``pipeline``, ``pipeline-subpages``, ``pipeline-liveness``) and the B revision's ``pipeline-head-yields`` passed, at 6,331,418, 231,202, 2,346,912, 3,192,432, 72,838 and 2,189,136 states; the five broken variants each failed on the expected assertion (acknowledged while a revoked store can still commit, or is committed and undrained).

Own checks
----------

All passed in the same ``make signoff`` (``build/signoff/summary.txt``, 17 of 17):

* scan shift through all 17 chains of each routed netlist (5,762 scan flops in the base, all on a chain; 4,438 bits checked), and its rejection of a wrong chain length;
* the four-state reset check on each revision's RTL (3,600 checks), and its rejection of a skipped reset;
* Vt mix, 177 SLVT cells in each (0.37%, limit 28%), and its rejection of a 0% limit;
* floorplan and scan targets on each routed database (aspect 1.7000, 52.85% at the floorplan, 54.05% and 54.08% routed without fill);
* the stage check's stop on a shift bound tightened to 1,000 ps;
* each revision's timing models against its flat routed block at SS, TT and FF (926 slacks of 468 ports within the tolerance), and the check's rejection of a damaged model;
* the pin order of spc_b equal to the base's.

Not run
-------

* No top-level timing run with the views. The block is flat, so flat timing across a hierarchy is the block's own timing, and a top that reads hold 4 to 6 ps worse than the block alone still leaves +2.3 ps or more at FF.
* The SRAM timing, power and drop rest on the macro's typical view with 10% derates, so they are estimates.
