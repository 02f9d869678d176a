Release 1.1
===========

Release 1.1 delivers the compact outline, ``spc_compact`` and its B revision ``spc_compact_b``, beside the release's ``spc`` and ``spc_b``, as GDS and hand-off views, all four signed off from one run of the flow. The RTL is frozen at b3efbe4 and the B change is eco/spc_b.patch, as in release 1.0. Each B layout is the ECO of ``flow/eco_b.tcl`` on its outline's routed base.

Commands, in a fresh clone of 49795a9 with build/ a link to a new, empty folder under /var/cache::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=1
    THREADS=4 taskset -c 0-3 make model    # after the sign-off, see Protocol models

``SIGNOFF_RELEASE=1`` (scripts/signoff.sh) runs the release's two levels with ``--release``: that one run per level applies the release bars and checks the figures against runs/signoff.csv, which serves both bars. ``signoff`` refuses ``--record`` with ``--release`` ("CI and releases compare figures with the record; write it in a run of your own"), so the compact levels ran once with ``--record`` in their lane and then, once both lanes were done, once more with ``--release`` against the figures just recorded.

How the run went
----------------

``make signoff`` ran once, uninterrupted, from the empty folder, and ended at 04:07:57 with no make error and no failure in its summary (build/signoff/summary.txt), 2 hours 46 minutes 37 seconds after its start at 01:21:20. The release built on 8 threads pinned to cores 7 to 14 and the compact outline on 7 threads on cores 0 to 6; the sign-off lanes took the same cores, 7 jobs each. The times are those of the stage outputs:

=================================================  ========  ===============
part                                               ``spc``   ``spc_compact``
=================================================  ========  ===============
synthesis (shared)                                 01:22:08
B netlist from the patched RTL (shared)            01:22:57
placement                                          01:27:40  01:27:48
clock tree, with both modes' stage check           01:37:07  01:38:26
global route                                       01:39:16  01:40:35
detailed route, fill, routed checks (and Vt step)  02:22:15  02:27:51
GDS                                                02:23:01  02:28:39
B ECO on the routed base, its check, GDS           02:47:58  02:57:12
hand-off views of both revisions                   02:53:26  03:01:44
lane: sign-off run of the base                     03:21:17  03:19:33
lane: sign-off run of the B revision               03:41:17  03:39:03
lane: own checks                                   03:49:52  03:47:01
release runs of the compact levels (side by side)  --        04:07:57 (both)
=================================================  ========  ===============

Every stage from the clock tree on passed the stage check in both modes. Memory stayed under the machine's 48 GB: the two detailed routes ran together (36 GB in use at 02:02), and the lanes started only once both layouts were done (the Makefile gives the peaks: 20.0 and 18.1 GB for the routes, 18.2 GB for an ECO).

The compact outline's routed Vt step (``flow/slew.tcl``, ``setup_vt_margin`` of 10 ps from flow/spc_compact.tcl) ran inside the route recipe, on the extracted wires::

    setup: round 0, worst -3.3 ps at SS
    setup: round 1, worst 14.4 ps at SS
    setup: 12 cells swapped to SLVT, worst 14.4 ps at SS
    modes: stage=6_final mode=func setup_SS_ps=14.4 hold_SS_ps=28.0 setup_FF_ps=223.4 hold_FF_ps=7.2
    modes: stage=6_final mode=shift setup_SS_ps=47.7 hold_SS_ps=28.0 setup_FF_ps=527.0 hold_FF_ps=7.2

The release's routed stage check needed no step (func +17.3 ps, shift +36.7 ps at SS, hold +8.4 ps at FF).

The B ECOs
----------

``flow/eco_b.tcl`` on the release's routed base::

    grant: base mode=func corner=SS setup_ps=103.6 hold_ps=289.8
    eco: 10832 fill cells removed in the region
    eco: 16 blocked terms moved from u_bank_arbiter/_0211_ to the grant
    eco: 17 cells added, 15 spares taken, 0 tie cells removed
    eco: 40 cells resized
    grant: eco mode=func corner=SS setup_ps=33.3 hold_ps=241.1
    grant: eco mode=shift corner=SS setup_ps=8922.3 hold_ps=241.1
    eco: design setup_ps=9.8 at SS, hold_ps=-0.7 at FF
    eco: 158 nets rerouted

and its check, ``flow/eco_check.tcl``, on the extracted wires, with no Vt step needed::

    modes: stage=6_final mode=func setup_SS_ps=17.1 hold_SS_ps=29.3 setup_FF_ps=228.3 hold_FF_ps=8.3
    modes: stage=6_final mode=shift setup_SS_ps=36.9 hold_SS_ps=29.3 setup_FF_ps=502.9 hold_FF_ps=8.3

The same script on the compact routed base::

    grant: base mode=func corner=SS setup_ps=102.8 hold_ps=213.1
    eco: 7655 fill cells removed in the region
    eco: 16 blocked terms moved from u_bank_arbiter/_0211_ to the grant
    eco: 17 cells added, 15 spares taken, 0 tie cells removed
    eco: 35 cells resized
    grant: eco mode=func corner=SS setup_ps=9.7 hold_ps=186.6
    grant: eco mode=shift corner=SS setup_ps=8898.7 hold_ps=186.6
    eco: design setup_ps=9.7 at SS, hold_ps=3.0 at FF
    eco: 139 nets rerouted

and its check, whose Vt step is limited to the cells that the ECO may change (the arbiter's, the spares and its own)::

    setup: round 0, worst -32.6 ps at SS
    setup: round 1, worst 12.9 ps at SS
    setup: 136 cells of the region swapped to SLVT, worst 12.9 ps at SS
    modes: stage=6_final mode=func setup_SS_ps=12.9 hold_SS_ps=26.2 setup_FF_ps=223.3 hold_FF_ps=7.2
    modes: stage=6_final mode=shift setup_SS_ps=47.4 hold_SS_ps=26.2 setup_FF_ps=526.9 hold_FF_ps=7.2

The ECO's resize count and sign-off's differ because they count different things. Read from the two routed DEFs: of the 40 cells that the release's ECO resized, 3 are cells it had just added, so 37 base cells changed master, which is sign-off's ``cells_resized``. On the compact base, 32 base cells were resized and 120 more changed only by the Vt swap, 152 in all; the 136 swapped cells are 130 base cells and 6 of the 17 added.

Results
-------

Verdicts, from ``make signoff`` (the release's levels with ``--release``, the compact levels with ``--record``), and then the compact levels' release runs::

    SIGNOFF PASS spc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spc_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spc_compact_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spc_compact_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The compact levels' release runs each add the record check to their recorded runs' checks, and it passed 18 of 18 items in each. Each release run's report (both of the release's levels and both compact release runs) reads ``release`` true and nothing in ``not_run``. The release's two levels passed their record check, 18 of 18 items each, against the figures recorded for release 1.0. The compact levels' ``--record`` wrote the same figures that runs/signoff.csv already held, so the file did not change.

=============================  ==============  ==============  ================  =================
figure                         ``spc``         ``spc_b``       ``spc_compact``   ``spc_compact_b``
=============================  ==============  ==============  ================  =================
setup at SS, func              +19.4 ps        +19.2 ps        +13.0 ps          +12.5 ps
setup at SS, shift             +38.9 ps        +39.0 ps        +46.3 ps          +45.9 ps
hold at FF (both modes)        +8.4 ps         +8.3 ps         +7.0 ps           +6.4 ps
hold at TT                     +16.2 ps        +16.1 ps        +17.5 ps          +16.0 ps
static drop (worse rail)       0.98%           0.98%           0.96%             0.96%
power, workload at TT          60.4 mW         60.4 mW         60.5 mW           60.5 mW
placed cells (sign-off)        43,238          43,255          43,397            43,414
cell area                      5,775.5 um2     5,780.5 um2     5,799.5 um2       5,804.1 um2
die area                       23,128.3 um2    23,128.3 um2    19,043.6 um2      19,043.6 um2
utilization (sign-off)         54.62%          54.64%          66.82%            66.85%
routed wire                    349,980 um      350,244 um      364,140 um        364,397 um
DRC, router violations         0, 0            0, 0            0, 0              0, 0
coverage, lines and branches   100%, 100%      100%, 100%      100%, 100%        100%, 100%
mutants, control mutants       30/30, 19/20    30/30, 19/20    30/30, 19/20      30/30, 19/20
ECO (sign-off's count)         --              17 added,       --                17 added,
                                               37 resized,                       152 resized,
                                               20 moved                          11 moved
=============================  ==============  ==============  ================  =================

Against the hand-finished runs of the 9bef441 attempt (below) and of the working build, every figure of the four reports is the same, to the last digit of report.json, except ``rtl_simulation_s``, the RTL simulator's run time. The stage figures of every stage of both layouts, the two Vt steps' lines and both ECOs' lines equal those of the earlier runs as well.

``make clock-report`` on each base after the run, with the parasitics of this run's sign-off::

    SS clk registers 5607: insertion 250.1 to 315.8 ps, mean 285.9 ps, skew 65.8 ps, clock pin slew up to 30.4 ps      (spc)
    SS clk SRAM clock pins 16: 195.6 to 211.3 ps, 74.6 to 90.4 ps ahead of the register mean, slew up to 53.5 ps       (spc)
    SS clk registers 5607: insertion 288.4 to 318.4 ps, mean 298.9 ps, skew 29.9 ps, clock pin slew up to 34.9 ps      (spc_compact)
    SS clk SRAM clock pins 16: 212.4 to 230.6 ps, 68.2 to 86.4 ps ahead of the register mean, slew up to 62.8 ps       (spc_compact)

At TT the clock pin slew reached 23.9 ps at the registers and 36.2 ps at the SRAMs in ``spc``, 29.4 and 45.3 ps in ``spc_compact``. Each B revision keeps its base's tree (``frozen`` clock_tree: 0 changes).

The layout pictures runs/spc_final.png, runs/spc_compact_final.png and runs/spc_compact_place.png, drawn by ``make image`` from this run's DEFs, are byte for byte those already committed; runs/spc_place.png was drawn again from this run's placement, since the committed one came from an earlier flow.

Protocol models
---------------

``make model`` ran at 49795a9 in the same clone, with rumur 2025.02.02 from Debian. Its first run, on one thread on the core that the sign-off runs left free (``THREADS=1``), stopped: the ``pipeline`` run reached the 300 s limit of model/run.sh, and a run that does not end counts as a failure. Run again with 4 threads on cores 0 to 3 once the sign-off had ended, all 11 runs ended as the model's Makefile expects. The five that must pass and the B revision's ``pipeline-head-yields`` passed::

    messages                       pass          6331418 states    75.1 s
    messages-liveness              pass           231202 states     7.3 s
    pipeline                       pass          2346912 states   134.2 s
    pipeline-subpages              pass          3192432 states   150.0 s
    pipeline-liveness              pass            72838 states     7.6 s
    pipeline-head-yields           pass          2189136 states   114.1 s

and the five broken variants (``messages-fill-over-valid``, ``messages-window-ignores-commits``, ``pipeline-window-2``, ``pipeline-match-before-commit``, ``pipeline-release-4``) each failed on the expected assertion, acknowledged while a revoked store can still commit, or is committed and undrained. The state counts equal release 1.0's.

Own checks
----------

All 29 passed in the same ``make signoff`` (``build/signoff/summary.txt``): 16 in the release's lane, 13 in the compact's.

* scan shift through all 17 chains of each routed netlist of both outlines, and its rejection of a wrong chain length (each outline);
* the four-state reset check on each revision's RTL, which both outlines share, and its rejection of a skipped reset;
* the Vt mix of all four levels (limit 28% SLVT), and its rejection of a 0% limit (each outline);
* floorplan and scan targets on each of the four routed databases, each outline against its own outline and utilization;
* the power feed points of signoff/CONFIG.toml against each outline's M9 straps;
* the stage check's stop on a tightened shift bound (each outline);
* each level's timing models against its flat routed block at SS, TT and FF, and the check's rejection of a damaged model (each outline); each B revision's pin order equal to its base's, which ``make views-all`` compares.

CI
--

A clean clone of 49795a9 ran ``CI=true HOME=<empty folder> .ci/run`` on the otherwise idle machine after the sign-off and the models: 14 passed, 0 failed, in 973 s (16 min 13 s), against CI's aim of 20 minutes.

The 9bef441 attempt
-------------------

The first attempt at this release, a fresh clone of 9bef441 with ``make signoff SIGNOFF_FLAGS=--record``, stopped on two faults, and the flow of this run holds the fix of each.

* The compact layout's routed stage check failed in func at SS (-3.3 ps), on the walker vector input into the write queue's parity (runs/walker_path.rst), which had +1.9 ps at global route and lost 5.2 ps to extraction. 2e6c98d added the routed Vt step above to ``flow/slew.tcl``, and the compact B ECO's check then missed by 32.6 ps on the grant's path into the read-mux selects, which dd11259 met with the same step in ``flow/eco_check.tcl``, limited to the ECO's region. Both steps were first run by hand on that attempt's routed databases; the figures they gave there are those above.
* Under ``make -j2``, each layout's make took its goals (GDS, ECO, views) in parallel, so the ECO started twice on the release's B revision. 78a1116 runs the three goals one after another and makes the ECO's stamp wait for its base. In this run each ECO ran once.

Its levels were then signed off from that clone's databases and the working build with the Makefile's recipes run one at a time. Those runs gave the same figures as this one.

Not run
-------

* No top-level timing run with the views. The block is flat, so flat timing across a hierarchy is the block's own timing, and a top that reads hold 4 to 6 ps worse than the block alone leaves +0.4 ps or more at FF on ``spc_compact_b``, whose hold at FF is +6.4 ps.
* The SRAM timing, power and drop rest on the macro's typical view with 10% derates, so they are estimates.
