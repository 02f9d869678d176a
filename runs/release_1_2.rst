Release 1.2
===========

Release 1.2 adds the fast grade, ``spc_fast`` at 1.000 ns and its B revision ``spc_fast_b``, to the four levels of release 1.1 (``spc``, ``spc_b``, ``spc_compact``, ``spc_compact_b``), as GDS and hand-off views, all six signed off from one run of the flow. The RTL is frozen at b3efbe4 and the B change is eco/spc_b.patch, as in releases 1.0 and 1.1. Each B layout is the ECO of ``flow/eco_b.tcl`` on its outline's routed base.

Commands, in a fresh clone of 0c85a67 with build/ a link to a new, empty folder under /var/cache::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=1

``make signoff`` builds the release's and the compact outline's layouts side by side (release on 8 threads on cores 7 to 14, compact on 7 threads on cores 0 to 6), then ``scripts/signoff.sh`` builds the fast grade's layout on cores 7 to 14 while the release's and the compact's sign-off lanes run one after the other on cores 0 to 6, and then the fast grade's lane on cores 7 to 14. ``SIGNOFF_RELEASE=1`` runs the release's two levels with ``--release``, which applies the release bars and checks their figures against runs/signoff.csv; the compact and fast levels run with ``--record`` in their lanes and then once more each with ``--release`` against the figures just recorded, two at a time.

What changed since release 1.1
------------------------------

The commits after 49795a9 add the fast grade and change build inputs that the released levels share with it:

* the SDC files read their figures (period, port budgets, bounds) from variables whose defaults are the release's, and the flow reads the SDC through a setting (flow/spc_setup.tcl, flow/lib.tcl);
* the global route's slew repair in rounds and the bypass bound in the repair sessions (flow/route.tcl, flow/cts.tcl, flow/lib.tcl) act only when the configuration sets ``route_slew_margin`` and ``bypass_bound``, which only flow/spc_fast.tcl does;
* the B ECO (flow/eco_b.tcl) finds the blocked terms behind the arbiter's buffers and takes a Vt step on the region's cells only where the grant misses; its check (flow/eco_check.tcl) takes a Vt step outside the region only where the region's step leaves a miss;
* every edit's detailed route runs in sessions of its own (flow/route_edit.tcl, flow/route_session.tcl);
* ``make signoff`` orders three layouts (Makefile, scripts/signoff.sh).

Each was meant to leave the released levels as they were. This run's record checks of ``spc`` and ``spc_b`` against release 1.0's figures, and the compact levels' recorded figures against release 1.1's, are the test of that.

How the run went
----------------

``make signoff`` ran once, uninterrupted, from the empty folder. It started at 20:00:46 and ended at 01:18:28 the next day with no make error and no failure in its summary (build/signoff/summary.txt), 5 hours 17 minutes 42 seconds after its start. The times are those of the stage outputs:

=================================================  ========  ===============  ============
part                                               ``spc``   ``spc_compact``  ``spc_fast``
=================================================  ========  ===============  ============
synthesis (the compact takes the release's)        20:01:41                   20:07:40
B netlist from the patched RTL                     20:02:38                   20:08:23
placement                                          20:09:07  20:13:13         22:03:53
clock tree, with both modes' stage check           20:18:23  20:23:47         22:15:34
global route                                       20:20:45  20:26:17         22:19:27
detailed route, fill, routed checks                21:10:47  21:22:49         23:15:10
GDS                                                21:12:49  21:24:58         23:17:02
B ECO on the routed base, its check, GDS           21:41:18  21:54:40         23:43:19
hand-off views of both revisions                   21:45:06  21:56:54         23:49:04
lane: sign-off run of the base                     22:19:21  23:13:52         00:09:08
lane: sign-off run of the B revision               22:43:12  23:32:19         00:29:04
lane: own checks                                   22:55:16  23:40:23         00:38:39
release runs (two at a time)                       --        00:57:12 (both)  01:18:23 (both)
=================================================  ========  ===============  ============

The release's and the compact's layouts ran side by side until 21:59:12; the fast grade's layout then ran on cores 7 to 14 beside the release's lane (21:59 to 22:55) and the compact's (22:55 to 23:40) on cores 0 to 6, and its lane followed its views. Peak memory in use on the machine, sampled every 30 s (``free``), and the detailed router's own peak (DRT-0267) of each route:

===============================================  ===============  ========================================
part of the run                                  machine, peak    detailed router's peak
===============================================  ===============  ========================================
release and compact layouts side by side         38.8 GB (21:39)  19.7 GB release, 17.8 GB compact;
                                                                  ECO edit routes 18.3 GB and 16.0 GB
release lane beside the fast layout              32.9 GB (22:39)  19.9 GB fast base
compact lane beside the fast layout              31.9 GB (22:58)  17.9 GB fast ECO edit route
fast lane                                        16.6 GB (23:51)
release runs                                     27.6 GB (01:05)
===============================================  ===============  ========================================

Every stage from the clock tree on passed the stage check in both modes, and every stage and step line (``stage=``, ``modes:``, ``setup:``, ``grant:`` and ``eco:``) equals, to the digit, that of release 1.1's run for the release and compact layouts (two lines read differently only in wording: the ECO now says "moved from u_bank_arbiter/_0211_ and its buffers", and the routed slew check adds "slew: pins over the limit at: no corner"), and that of the working build (runs/fast_layout.rst) for the fast grade's base and ECO. The routed Vt step (``flow/slew.tcl``) was not needed on the release's base; on the compact's it took the same 12 cells as in release 1.1 (func -3.3 ps before, +14.4 ps after), and on the fast grade's the same 14 cells as in the working build (+2.5 ps before, +20.0 ps after, in the session that reads the arbiter 20% slower). The fast grade's global-route slew rounds left no pin over the limit after extraction (``slew: pins over the limit at: no corner``), so its routed slew repair did not fire.

Edit routes in sessions of their own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This run is the first ``make`` run of ``flow/route_session.tcl``. Each of the three B ECOs routed its edit in one session, with no DRT-1231, so no retry session ran, and each ended with no marker::

    route: session reads build/spc_b/6_final_edit.odb, writes build/spc_b/6_final.odb
    route: 0 markers after the edit (build/spc_b/reports/6_eco_route_drc.rpt)
    route: session reads build/spc_compact_b/6_final_edit.odb, writes build/spc_compact_b/6_final.odb
    route: 0 markers after the edit (build/spc_compact_b/reports/6_eco_route_drc.rpt)
    route: session reads build/spc_fast_b/6_final_edit.odb, writes build/spc_fast_b/6_final.odb
    route: 0 markers after the edit (build/spc_fast_b/reports/6_eco_route_drc.rpt)

The retry path (DRT-1231, then a second session) was therefore not exercised by this run; it was tested only on a copy of the second fast base (runs/fast_layout.rst).

The B ECOs
----------

``flow/eco_b.tcl`` and its check ``flow/eco_check.tcl`` on each routed base, with the lines that each wrote (the release's and the compact's equal release 1.1's, the fast grade's equal the working build of 14c7c51)::

    grant: base mode=func corner=SS setup_ps=103.6 hold_ps=289.8                      (spc_b)
    eco: 16 blocked terms moved from u_bank_arbiter/_0211_ and its buffers to the grant
    eco: 17 cells added, 15 spares taken, 0 tie cells removed
    eco: 40 cells resized
    grant: eco mode=func corner=SS setup_ps=33.3 hold_ps=241.1
    eco: 158 nets rerouted
    modes: stage=6_final mode=func setup_SS_ps=17.1 hold_SS_ps=29.3 setup_FF_ps=228.3 hold_FF_ps=8.3

    grant: base mode=func corner=SS setup_ps=102.8 hold_ps=213.1                      (spc_compact_b)
    eco: 16 blocked terms moved from u_bank_arbiter/_0211_ and its buffers to the grant
    eco: 17 cells added, 15 spares taken, 0 tie cells removed
    eco: 35 cells resized
    grant: eco mode=func corner=SS setup_ps=9.7 hold_ps=186.6
    eco: 139 nets rerouted
    setup: 136 cells of the region swapped to SLVT, worst 12.9 ps at SS
    modes: stage=6_final mode=func setup_SS_ps=12.9 hold_SS_ps=26.2 setup_FF_ps=223.3 hold_FF_ps=7.2

    grant: base mode=func corner=SS setup_ps=87.9 hold_ps=258.4                       (spc_fast_b)
    eco: 16 blocked terms moved from u_bank_arbiter/_0211_ and its buffers to the grant
    eco: 17 cells added, 15 spares taken, 0 tie cells removed
    eco: 4 cells resized
    grant: eco mode=func corner=SS setup_ps=-32.1 hold_ps=189.2
    eco: 16 region cells swapped to SLVT on the grant, grant setup_ps=17.2 at SS
    eco: 82 nets rerouted
    setup: 26 cells of the region swapped to SLVT, worst -27.0 ps at SS
    setup: 4 cells outside the region swapped to SLVT in place, worst 13.8 ps at SS
    modes: stage=6_final mode=func setup_SS_ps=13.8 hold_SS_ps=30.0 setup_FF_ps=200.0 hold_FF_ps=7.2

On the release's and the compact's bases the script finds the 16 blocked terms on the queue count's source, as in release 1.1, so its walk back through the arbiter's buffers changes nothing there, and neither of their checks needed the Vt step outside the region. The fast base's grant starts 125.6 ps lower than the second fast base's; runs/fast_layout.rst splits the difference by part of the path.

Results
-------

Verdicts, from ``make signoff`` (the release's levels with ``--release``, the compact and fast levels with ``--record``), and then the compact and fast levels' release runs::

    SIGNOFF PASS spc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spc_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spc_compact_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spc_fast_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spc_compact_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spc_fast_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release's two levels passed their record check, 18 of 18 items each, against the figures recorded for release 1.0. The four release runs of the compact and fast levels each add the record check to their recorded runs' checks, and it passed 18 of 18 items in each. Each of the six reports with ``--release`` (the release's two levels and the four release runs) reads ``release`` true and nothing in ``not_run``. The compact pair of release runs ran side by side from 00:38 to 00:57, the fast pair from 00:57 to 01:18.

Against release 1.1's run (the release's and the compact's four levels) and against the working build's runs of the fast levels (runs/fast_layout.rst), every figure of each report.json is the same, to the last digit, except ``rtl_simulation_s``, the RTL simulator's run time, and, on ``spc_fast_b``, ``control_mutants_percent`` (95 against 100): there sign-off kept the write queue's queue-full mutant (90) in the drawn control set this time, where the working build's run had set it aside by its rule, and it survived as it does in every level (README, known weaknesses). The ``--record`` runs therefore left runs/signoff.csv unchanged.

=============================  ==============  ==============  ================  =================  ================  =================
figure                         ``spc``         ``spc_b``       ``spc_compact``   ``spc_compact_b``  ``spc_fast``      ``spc_fast_b``
=============================  ==============  ==============  ================  =================  ================  =================
period                         1.111 ns        1.111 ns        1.111 ns          1.111 ns           1.000 ns          1.000 ns
setup at SS, func              +19.4 ps        +19.2 ps        +13.0 ps          +12.5 ps           +22.5 ps          +13.8 ps
setup at SS, shift             +38.9 ps        +39.0 ps        +46.3 ps          +45.9 ps           +44.1 ps          +41.4 ps
hold at FF (both modes)        +8.4 ps         +8.3 ps         +7.0 ps           +6.4 ps            +8.0 ps           +7.7 ps
hold at TT                     +16.2 ps        +16.1 ps        +17.5 ps          +16.0 ps           +16.2 ps          +16.3 ps
static drop (worse rail)       0.98%           0.98%           0.96%             0.96%              1.13%             1.13%
power, workload at TT          60.4 mW         60.4 mW         60.5 mW           60.5 mW            66.8 mW           66.8 mW
leakage at SS                  2.497 mW        2.498 mW        2.506 mW          2.514 mW           2.503 mW          2.507 mW
SLVT (check_vt.tcl)            177, 0.37%      177, 0.37%      222, 0.47%        358, 0.76%         221, 0.47%        267, 0.56%
placed cells (sign-off)        43,238          43,255          43,397            43,414             43,254            43,271
cell area                      5,775.5 um2     5,780.5 um2     5,799.5 um2       5,804.1 um2        5,789.0 um2       5,792.2 um2
die area                       23,128.3 um2    23,128.3 um2    19,043.6 um2      19,043.6 um2       23,128.3 um2      23,128.3 um2
utilization (sign-off)         54.62%          54.64%          66.82%            66.85%             54.68%            54.70%
routed wire                    349,980 um      350,244 um      364,140 um        364,397 um         351,903 um        352,156 um
DRC, router violations         0, 0            0, 0            0, 0              0, 0               0, 0              0, 0
coverage, lines and branches   100%, 100%      100%, 100%      100%, 100%        100%, 100%         100%, 100%        100%, 100%
mutants, control mutants       30/30, 19/20    30/30, 19/20    30/30, 19/20      30/30, 19/20       30/30, 19/20      30/30, 19/20
ECO (sign-off's count)         --              17 added,       --                17 added,          --                17 added,
                                               37 resized,                       152 resized,                         37 resized,
                                               20 moved                          11 moved                             2 moved
=============================  ==============  ==============  ================  =================  ================  =================

Leakage is ``make leakage`` (SS, sign-off's SS parasitics) on each routed database of this run; 2.062 mW of each is in the 16 SRAMs. Power is sign-off's, at TT on the workload's activity.

``make clock-report`` on each routed database of this run, with the parasitics of its sign-off run (the B revisions keep their base's tree: ``frozen`` clock_tree 0 changes; their figures differ by a few tenths of a ps from the base's, by the extraction of the rerouted nets around the tree)::

    SS clk registers 5607: insertion 250.1 to 315.8 ps, mean 285.9 ps, skew 65.8 ps, clock pin slew up to 30.4 ps   (spc)
    SS clk SRAM clock pins 16: 195.6 to 211.3 ps, 74.6 to 90.4 ps ahead of the register mean, slew up to 53.5 ps   (spc)
    SS clk registers 5607: insertion 250.4 to 315.9 ps, mean 286.1 ps, skew 65.5 ps, clock pin slew up to 30.4 ps   (spc_b)
    SS clk SRAM clock pins 16: 195.6 to 211.3 ps, 74.7 to 90.5 ps ahead of the register mean, slew up to 53.5 ps   (spc_b)
    SS clk registers 5607: insertion 288.4 to 318.4 ps, mean 298.9 ps, skew 29.9 ps, clock pin slew up to 34.9 ps   (spc_compact)
    SS clk SRAM clock pins 16: 212.4 to 230.6 ps, 68.2 to 86.4 ps ahead of the register mean, slew up to 62.8 ps   (spc_compact)
    SS clk registers 5607: insertion 288.8 to 318.8 ps, mean 299.4 ps, skew 30.0 ps, clock pin slew up to 34.9 ps   (spc_compact_b)
    SS clk SRAM clock pins 16: 212.7 to 230.8 ps, 68.5 to 86.7 ps ahead of the register mean, slew up to 62.8 ps   (spc_compact_b)
    SS clk registers 5607: insertion 268.2 to 320.1 ps, mean 296.0 ps, skew 51.9 ps, clock pin slew up to 26.6 ps   (spc_fast)
    SS clk SRAM clock pins 16: 198.8 to 214.7 ps, 81.3 to 97.1 ps ahead of the register mean, slew up to 53.2 ps   (spc_fast)
    SS clk registers 5607: insertion 268.2 to 320.3 ps, mean 296.2 ps, skew 52.0 ps, clock pin slew up to 26.6 ps   (spc_fast_b)
    SS clk SRAM clock pins 16: 199.0 to 214.7 ps, 81.5 to 97.3 ps ahead of the register mean, slew up to 53.2 ps   (spc_fast_b)

At TT the clock pin slew reached 23.9 ps at the registers and 36.2 ps at the SRAMs in ``spc`` and ``spc_b``, 29.4 and 45.3 ps in the compact levels, 20.0 and 36.1 ps in the fast levels, against 60 ps. The base levels' figures equal release 1.1's and the working build's.

The layout pictures that ``make image`` (each of the three layouts) and ``make image-eco`` (the release's and the fast grade's B region) drew from this run's DEFs, ten in all, are byte for byte those already committed under runs/.

Own checks
----------

All 42 passed in the same ``make signoff`` (``build/signoff/summary.txt``): 16 in the release's lane, 13 in the compact's and 13 in the fast grade's.

* scan shift through all 17 chains of each of the six routed netlists, and its rejection of a wrong chain length (each layout);
* the four-state reset check on each revision's RTL, which the three layouts share, and its rejection of a skipped reset;
* the Vt mix of all six levels (limit 28% SLVT), and its rejection of a 0% limit (each layout);
* floorplan and scan targets on each of the six routed databases, each layout against its own outline and utilization, the fast grade's pins against the release's;
* the power feed points of signoff/CONFIG.toml against each layout's M9 straps;
* the stage check's stop on a tightened shift bound (each layout, at its own grade's bounds);
* each level's timing models against its flat routed block at SS, TT and FF, and the check's rejection of a damaged model (each layout); each B revision's pin order equal to its base's, which ``make views-all`` compares.

CI
--

Nothing that CI runs changed after 2658a9d, whose clean-clone ``CI=true HOME=<empty folder> .ci/run`` on the otherwise idle machine passed 16 of 16 in 962 s; the commits since then change only the README and the records under runs/. CI was not measured again for this release.

Not run
-------

* No top-level timing run with the views. The block is flat, so flat timing across a hierarchy is the block's own timing; a top that reads hold 4 to 6 ps worse than the block alone leaves 0.4 to 4.4 ps at FF across the six levels, the least on ``spc_compact_b`` (+6.4 ps).
* The SRAM timing, power and drop rest on the macro's typical view with 10% derates, so they are estimates.
* ``make model`` was not run at 0c85a67; the models and the RTL are those of release 1.1, where it passed.
