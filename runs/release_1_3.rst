Release 1.3
===========

Release 1.3 signs off the six levels of release 1.2 (``spc``, ``spc_b``, ``spc_compact``, ``spc_compact_b``, ``spc_fast``, ``spc_fast_b``) with the B revision's wait counted from each write's acceptance, as GDS and hand-off views, all from one run of the flow. The base RTL is frozen at b3efbe4; the B change is eco/spc_b.patch, and each B layout is the ECO of ``flow/eco_b.tcl`` on its outline's routed base.

Commands, in a fresh clone of 7e254f0 with build/ a link to a new, empty folder under /var/cache::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=1

``make signoff`` builds the release's and the compact outline's layouts side by side (release on 8 threads on cores 7 to 14, compact on 7 threads on cores 0 to 6), then ``scripts/signoff.sh`` builds the fast grade's layout on cores 7 to 14 while the release's and the compact's sign-off lanes run one after the other on cores 0 to 6, and then the fast grade's lane on cores 7 to 14. ``SIGNOFF_RELEASE=1`` runs ``spc`` and ``spc_b`` with ``--release``, which applies the release bars and checks their figures against runs/signoff.csv; the compact and fast levels run with ``--record`` in their lanes and then once more each with ``--release`` against the figures just recorded, two at a time.

What changed since release 1.2
------------------------------

The commits after 0c85a67 that change build inputs:

* af5770e: the four-state reset check takes ``SHADOW_ENTRIES`` and reads every bit of each control output (runs/xprop_width.rst);
* a181354: the B patch counts each write's wait from its acceptance; the bench and reference model hold the requirement's rule, with two fills of one bank back to back in ``+test=bypass``; the pipeline model counts each entry's wait from its acceptance;
* a384c11: the B ECO builds that rule on the region's four spare flops (runs/eco_b_wait.rst);
* 0afc8d8: ``spc_fast_b``'s ``frozen`` check excepts the region's spares, as ``spc_b``'s and ``spc_compact_b``'s do.

The base levels' layouts are built from the same inputs as in release 1.2, and the bench changed only in B runs and in checks that the base passes as before. So the base levels were expected to come out with release 1.2's figures, and the B levels with those of the working build that first signed them off with the new rule (runs/eco_b_wait.rst), whose figures runs/signoff.csv holds and against which ``spc_b`` is checked here.

How the run went
----------------

``make signoff`` ran once, uninterrupted, from the empty folder. It started at 14:47:31 and ended at 19:10:25 the same day with no make error and no failure in its summary (build/signoff/summary.txt), 4 hours 22 minutes 54 seconds after its start. The times are those of the stage outputs:

=================================================  ========  ===============  ============
part                                               ``spc``   ``spc_compact``  ``spc_fast``
=================================================  ========  ===============  ============
synthesis (the compact takes the release's)        14:48:15                   14:53:22
B netlist from the patched RTL                     14:49:02  16:00:45         14:54:10
placement                                          14:54:54  14:58:52         16:34:34
clock tree, with both modes' stage check           15:03:31  15:08:58         16:44:43
global route                                       15:05:42  15:11:30         16:47:27
detailed route, fill, routed checks                15:49:22  15:59:06         17:29:27
GDS                                                15:51:07  16:00:44         17:31:06
B ECO on the routed base, its check, GDS           16:14:32  16:26:38         17:53:00
hand-off views of both revisions                   16:19:37  16:30:27         17:57:56
lane: sign-off run of the base                     16:49:13  17:31:40         18:15:15
lane: sign-off run of the B revision               17:07:27  17:47:17         18:31:08
lane: own checks                                   17:15:58  17:54:10         18:37:59
release runs (two at a time)                       --        18:53:33 (both)  19:10:20 (both)
=================================================  ========  ===============  ============

The release's and the compact's layouts ran side by side until 16:30; the fast grade's layout then ran on cores 7 to 14 beside the release's lane (16:30 to 17:16) and the compact's (17:16 to 17:54) on cores 0 to 6, and its lane followed its views. Peak memory in use on the machine, sampled every 30 s (``free``), and the detailed router's own peak (DRT-0267) of each route:

===============================================  ===============  ========================================
part of the run                                  machine, peak    detailed router's peak
===============================================  ===============  ========================================
release and compact layouts side by side         39.6 GB (16:13)  20.0 GB release, 18.2 GB compact;
                                                                  ECO edit routes 18.4 GB and 16.4 GB
release lane beside the fast layout              32.5 GB (16:58)  20.2 GB fast base
compact lane beside the fast layout              34.1 GB (17:38)  18.4 GB fast ECO edit route
fast lane                                        16.3 GB (18:21)
release runs                                     23.3 GB (19:04)
===============================================  ===============  ========================================

Every stage from the clock tree on passed the stage check in both modes. Every stage and step line that the flow writes (``stage=``, ``modes:``, ``setup:``, ``slew:``, ``grant:``, ``eco:`` and ``route:``, with the build folder's name taken out) equals, to the digit, that of the working build's logs: those of the three bases rebuilt there from release 1.2's flow, and those of its B ECOs (runs/eco_b_wait.rst). The routed Vt step took the same 12 cells on the compact's base and the same 14 on the fast grade's as in release 1.2, and the fast grade's global-route slew rounds again left no pin over the limit after extraction, so its routed slew repair did not fire.

The B ECOs
----------

``flow/eco_b.tcl`` and its check ``flow/eco_check.tcl`` on each routed base. The lines that each wrote, every one equal to the working build's (runs/eco_b_wait.rst)::

    grant: base mode=func corner=SS setup_ps=103.6 hold_ps=289.8                      (spc_b)
    eco: 16 blocked terms moved from u_bank_arbiter/_0211_ and its buffers to the grant
    eco: 20 cells added, 22 spares taken, 0 tie cells removed
    eco: 40 cells resized
    grant: eco mode=func corner=SS setup_ps=33.4 hold_ps=228.9
    eco: 170 nets rerouted
    route: 0 markers after the edit (build/spc_b/reports/6_eco_route_drc.rpt)
    modes: stage=6_final mode=func setup_SS_ps=17.3 hold_SS_ps=29.3 setup_FF_ps=228.3 hold_FF_ps=8.3
    modes: stage=6_final mode=shift setup_SS_ps=28.1 hold_SS_ps=29.3 setup_FF_ps=502.9 hold_FF_ps=8.3

    grant: base mode=func corner=SS setup_ps=102.8 hold_ps=213.1                      (spc_compact_b)
    eco: 16 blocked terms moved from u_bank_arbiter/_0211_ and its buffers to the grant
    eco: 20 cells added, 22 spares taken, 0 tie cells removed
    eco: 56 cells resized
    grant: eco mode=func corner=SS setup_ps=9.1 hold_ps=169.7
    eco: 188 nets rerouted
    route: 0 markers after the edit (build/spc_compact_b/reports/6_eco_route_drc.rpt)
    setup: 94 cells of the region swapped to SLVT, worst 13.3 ps at SS
    modes: stage=6_final mode=func setup_SS_ps=13.3 hold_SS_ps=26.1 setup_FF_ps=222.9 hold_FF_ps=7.2
    modes: stage=6_final mode=shift setup_SS_ps=47.8 hold_SS_ps=26.1 setup_FF_ps=527.2 hold_FF_ps=7.2

    grant: base mode=func corner=SS setup_ps=87.9 hold_ps=258.4                       (spc_fast_b)
    eco: 16 blocked terms moved from u_bank_arbiter/_0211_ and its buffers to the grant
    eco: 20 cells added, 22 spares taken, 0 tie cells removed
    eco: 7 cells resized
    grant: eco mode=func corner=SS setup_ps=-30.7 hold_ps=185.5
    eco: 16 region cells swapped to SLVT on the grant, grant setup_ps=15.4 at SS
    eco: 92 nets rerouted
    route: 0 markers after the edit (build/spc_fast_b/reports/6_eco_route_drc.rpt)
    setup: 15 cells of the region swapped to SLVT, worst -28.1 ps at SS
    setup: 4 cells outside the region swapped to SLVT in place, worst 14.3 ps at SS
    modes: stage=6_final mode=func setup_SS_ps=14.3 hold_SS_ps=30.0 setup_FF_ps=199.3 hold_FF_ps=7.2
    modes: stage=6_final mode=shift setup_SS_ps=41.1 hold_SS_ps=30.0 setup_FF_ps=503.9 hold_FF_ps=7.2

Each edit route ran in one session (``route: session reads build/CONFIG_b/6_final_edit.odb, writes build/CONFIG_b/6_final.odb``) with no DRT-1231, so no retry session ran, and each ended with no marker. The retry path was therefore again not exercised inside ``make``.

Results
-------

Verdicts, from ``make signoff`` (``spc`` and ``spc_b`` with ``--release``, the compact and fast levels with ``--record``), and then the compact and fast levels' release runs::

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

``spc`` passed its record check, 18 of 18 items, against the figures recorded for it since release 1.0; ``spc_b`` passed 18 of 18 against the figures that the working build recorded for the new rule (runs/signoff.csv at ddf74e8). The four release runs of the compact and fast levels each add the record check to their recorded runs' checks, and it passed 18 of 18 items in each. Each of the six reports with ``--release`` (``spc``, ``spc_b`` and the four release runs) reads ``release`` true and nothing in ``not_run``. The compact pair of release runs ran side by side from 18:38 to 18:53, the fast pair from 18:53 to 19:10:20.

Against the working build's sign-off runs of the same levels (the three bases rebuilt from release 1.2's flow, and the B levels of runs/eco_b_wait.rst; for ``spc_fast_b`` its second run, after 0afc8d8), every figure of each report.json is the same, to the last digit, except ``rtl_simulation_s``, the RTL simulator's run time. The ``--record`` runs therefore left runs/signoff.csv unchanged. The base levels' figures are also those of release 1.2's record.

=============================  ==============  ==============  ================  =================  ================  =================
figure                         ``spc``         ``spc_b``       ``spc_compact``   ``spc_compact_b``  ``spc_fast``      ``spc_fast_b``
=============================  ==============  ==============  ================  =================  ================  =================
period                         1.111 ns        1.111 ns        1.111 ns          1.111 ns           1.000 ns          1.000 ns
setup at SS, func              +19.4 ps        +19.0 ps        +13.0 ps          +11.5 ps           +22.5 ps          +14.3 ps
setup at SS, shift             +38.9 ps        +29.8 ps        +46.3 ps          +46.0 ps           +44.1 ps          +44.0 ps
hold at FF (both modes)        +8.4 ps         +8.3 ps         +7.0 ps           +6.4 ps            +8.0 ps           +7.7 ps
hold at TT                     +16.2 ps        +16.1 ps        +17.5 ps          +15.9 ps           +16.2 ps          +16.3 ps
static drop (worse rail)       0.98%           0.98%           0.96%             0.96%              1.13%             1.13%
power, workload at TT          60.4 mW         60.4 mW         60.5 mW           60.5 mW            66.8 mW           66.8 mW
leakage at SS                  2.497 mW        2.498 mW        2.506 mW          2.512 mW           2.503 mW          2.506 mW
SLVT (check_vt.tcl)            177, 0.37%      177, 0.37%      222, 0.47%        316, 0.67%         221, 0.47%        256, 0.54%
instances (check_vt.tcl)       47,456          47,476          47,234            47,254             47,472            47,492
placed cells (sign-off)        43,238          43,258          43,397            43,417             43,254            43,274
cell area                      5,775.5 um2     5,780.7 um2     5,799.5 um2       5,805.3 um2        5,789.0 um2       5,792.5 um2
die area                       23,128.3 um2    23,128.3 um2    19,043.6 um2      19,043.6 um2       23,128.3 um2      23,128.3 um2
utilization (sign-off)         54.62%          54.64%          66.82%            66.85%             54.68%            54.70%
routed wire                    349,980 um      350,355 um      364,140 um        364,586 um         351,903 um        352,300 um
DRC, router violations         0, 0            0, 0            0, 0              0, 0               0, 0              0, 0
coverage, lines and branches   100%, 100%      100%, 100%      100%, 100%        100%, 100%         100%, 100%        100%, 100%
mutants, control mutants       30/30, 19/20    30/30, 19/20    30/30, 19/20      30/30, 19/20       30/30, 19/20      30/30, 19/20
ECO (sign-off's count)         --              20 added,       --                20 added,          --                20 added,
                                               37 resized,                       126 resized,                         28 resized,
                                               21 moved                          27 moved                             4 moved
=============================  ==============  ==============  ================  =================  ================  =================

Leakage is ``scripts/leakage.tcl`` at SS, the script behind ``make leakage``, on each routed database of this run with its sign-off run's SS parasitics; 2.062 mW of each is in the 16 SRAMs. Power is sign-off's, at TT on the workload's activity. In each level the surviving control mutant is the write queue's queue-full term (mutant 90), which no input reaches (doc/specification.rst).

``flow/clock_report.tcl``, the script behind ``make clock-report``, on each routed database of this run with the parasitics of its sign-off run (the B revisions keep their base's tree: ``frozen`` clock_tree 0 changes; their figures differ by a few tenths of a ps from the base's, by the extraction of the rerouted nets around the tree)::

    SS clk registers 5607: insertion 250.1 to 315.8 ps, mean 285.9 ps, skew 65.8 ps, clock pin slew up to 30.4 ps   (spc)
    SS clk SRAM clock pins 16: 195.6 to 211.3 ps, 74.6 to 90.4 ps ahead of the register mean, slew up to 53.5 ps   (spc)
    SS clk registers 5607: insertion 250.4 to 315.9 ps, mean 286.1 ps, skew 65.5 ps, clock pin slew up to 30.4 ps   (spc_b)
    SS clk SRAM clock pins 16: 195.6 to 211.3 ps, 74.8 to 90.5 ps ahead of the register mean, slew up to 53.5 ps   (spc_b)
    SS clk registers 5607: insertion 288.4 to 318.4 ps, mean 298.9 ps, skew 29.9 ps, clock pin slew up to 34.9 ps   (spc_compact)
    SS clk SRAM clock pins 16: 212.4 to 230.6 ps, 68.2 to 86.4 ps ahead of the register mean, slew up to 62.8 ps   (spc_compact)
    SS clk registers 5607: insertion 287.4 to 318.7 ps, mean 299.1 ps, skew 31.3 ps, clock pin slew up to 34.9 ps   (spc_compact_b)
    SS clk SRAM clock pins 16: 212.7 to 230.8 ps, 68.3 to 86.4 ps ahead of the register mean, slew up to 62.8 ps   (spc_compact_b)
    SS clk registers 5607: insertion 268.2 to 320.1 ps, mean 296.0 ps, skew 51.9 ps, clock pin slew up to 26.6 ps   (spc_fast)
    SS clk SRAM clock pins 16: 198.8 to 214.7 ps, 81.3 to 97.1 ps ahead of the register mean, slew up to 53.2 ps   (spc_fast)
    SS clk registers 5607: insertion 268.2 to 320.3 ps, mean 296.2 ps, skew 52.0 ps, clock pin slew up to 26.6 ps   (spc_fast_b)
    SS clk SRAM clock pins 16: 199.0 to 214.7 ps, 81.5 to 97.2 ps ahead of the register mean, slew up to 53.2 ps   (spc_fast_b)

At TT the clock pin slew reached 23.9 ps at the registers and 36.2 ps at the SRAMs in ``spc`` and ``spc_b``, 29.4 and 45.3 ps in the compact levels, 20.0 and 36.1 ps in the fast levels, against 60 ps. The figures equal those that the README gave from release 1.2 (base levels) and the working build (B levels).

The layout pictures that ``make image`` (each of the three layouts) and ``make image-eco`` (the release's and the fast grade's B region) drew from this run's DEFs, ten in all, are byte for byte those already committed under runs/.

Own checks
----------

All 42 passed in the same ``make signoff`` (``build/signoff/summary.txt``): 16 in the release's lane, 13 in the compact's and 13 in the fast grade's.

* scan shift through all 17 chains of each of the six routed netlists, and its rejection of a wrong chain length (each layout);
* the four-state reset check on each revision's RTL at its full width, which the three layouts share, and its rejection of a skipped reset;
* the Vt mix of all six levels (limit 28% SLVT), and its rejection of a 0% limit (each layout);
* floorplan and scan targets on each of the six routed databases, each layout against its own outline and utilization, the fast grade's pins against the release's;
* the power feed points of signoff/CONFIG.toml against each layout's M9 straps;
* the stage check's stop on a tightened shift bound (each layout, at its own grade's bounds);
* each level's timing models against its flat routed block at SS, TT and FF, and the check's rejection of a damaged model (each layout); each B revision's pin order equal to its base's, which ``make views-all`` compares.

CI
--

Nothing that CI runs changed after a9860a8, whose clean-clone ``CI=true HOME=<empty folder> .ci/run`` on the otherwise idle machine passed 16 of 16 in 858 s; the commits since then change only the README and the records under runs/. A clean-clone run of ab9a7e4, the commit that records this release, passed 16 of 16 in 876 s on the otherwise idle machine, after the release run had ended.

Not run
-------

* No top-level timing run with the views. The block is flat, so flat timing across a hierarchy is the block's own timing; a top that reads hold 4 to 6 ps worse than the block alone leaves 0.4 to 4.4 ps, the least on ``spc_compact_b`` (+6.4 ps) at FF across the six levels.
* The SRAM timing, power and drop rest on the macro's typical view with 10% derates, so they are estimates.
* ``make model`` was not run at 7e254f0: model/, rtl/, tb/ and eco/ are as at a181354, where it passed whole (all eleven runs gave their expected result).
