B revision: the wait counted from acceptance
============================================

The B rule is that a walker write yields its bank to lookups "unless the write queue holds six or more entries or the write has waited four cycles". Up to commit dc053fe the arbiter of eco/spc_b.patch counted only the cycles in which the present head was refused, and cleared the count at every write, so a write that stood behind another in the queue could yield four more cycles once it reached the head. This record is of the mend, in the patch and in the B ECO on each of the three routed bases, and of the working build that signed the three B levels off again. The base RTL, the base layouts and their databases are unchanged.

Case
----

``spc_b`` after the clear, ``walker_req_ready`` high, all slots in bank 5. Fills of slots 0x0a5 and 0x145 are presented in cycles *c* and *c+1*, with one lookup of another slot of bank 5 in every cycle from *c* to *c+13*. With the per-head count, the first fill is written at edge *c+6*; the second reaches the head after it and is refused again at *c+7* to *c+10*, is written at *c+11* and is acknowledged in cycle *c+12*, eight cycles after the base revision acknowledges it. With the wait counted from acceptance, the second fill has waited four cycles when it reaches the head, is written at *c+7* and is acknowledged in cycle *c+8*.

RTL
---

The arbiter keeps the acceptances of the last four edges. The queue count changes at each edge by the acceptance less the grant, so the count's low bit against its value before the edge, with the grant, gives the acceptance at the edge (one flop, ``count_parity``), and three flops hold the acceptances at the three edges before that. The queue is in order of acceptance, so its head was accepted five or more edges before the write edge exactly when the queue holds more entries than were accepted at the last four edges (``head_waited``). The grant is ``head_pending && (!head_named || queue_count >= 6 || head_waited)``; the six-entry term stays as the requirement words it, though a queue of six always has a head that has waited four cycles.

Bench and model
---------------

The bench and reference model hold the requirement's rule, with a directed case in ``+test=bypass``: two fills of one bank back to back while a lookup names the bank in every cycle, each acknowledged by seven cycles after its presentation (three in the base). ``signoff run ... --only design,bench`` in the working build:

* previous patch (dc053fe): 3 of the 12 B runs passed (workload, parity, reset_ring); conflict, bypass, invalidate, drain_hold, reset_core, reset_both and random seeds 1 to 3 failed, the bypass run with 2 requirement checks failed;
* this patch: 12 of 12 B runs passed; the base: 12 of 12.

``--only design,bench,coverage,mutants`` on the B RTL: lines and branches 100%, mutants 30 of 30, control mutants 19 of 20 (three set aside by sign-off's rule and redrawn; the survivor is the write queue's queue-full term, mutant 90, which no input reaches). The base's ``--only lock,design,bench,coverage,mutants``: lock 3 of 3, 100% and 100%, 30 of 30, 19 of 20 with the same survivor.

The pipeline model (model/spc_pipeline.m) counts each queue entry's wait from its acceptance. ``pipeline-head-yields`` passed, 2,198,904 states. A copy of that run with an assertion that no head that has waited four cycles meets a lookup of its bank passed over the same states, so the model's configuration (one pipe, two store buffer entries) never reaches the grant forced by the wait.

ECO
---

``flow/eco_b.tcl`` builds the new terms on the region's four spare scan flops (SDFHx1, QN only; scan input, enable and chain kept) and gates of the region's spares or new cells:

* ``count_parity``: D = (count's low bit XOR grant) AND NOT reset, from an XOR2 and a NOR2;
* the acceptance at the last edge, ``now``, from an XOR2 of the count's low bit and ``count_parity``, and its complement from an XNOR2 for the history's first flop; each history flop's D is a NOR2 of the previous bit's complement and reset;
* the compare: ``must_yield = yield_old | (now & yield_new)``, where ``yield_old`` compares the queue count with the three earlier acceptances and ``yield_new`` with one more. Both are ABC's mapping of those compares in the x1 cells (15 gates). The combination was checked against ``!(count >= 6 || count > recent)`` on all 256 input values before it went into the script, and sign-off's ``equiv`` and ``rtl`` prove the whole layout against the patched RTL.

The first version chained a single compare of the count with all four acceptances (11 gates after an XOR2 on the count's low bit). On the release's base its grant kept +18.7 ps at SS on placement estimates, the worst path running from ``u_write_queue.count[0]`` through the base's inverter, the XOR2 and four gates of the compare into the grant. Split on ``now`` and reading the count's low bit ahead of the base's inverter, the compare is off the worst path, which is again the lookup side's bank match, and the grant keeps +33.4 ps (+33.3 ps with the refusal count in release 1.2).

Each ECO's script lines, in the working build of this commit's flow (the release's and the compact's from ``make CONFIG=... eco``)::

    grant: base mode=func corner=SS setup_ps=103.6 hold_ps=289.8                      (spc_b)
    eco: 16 blocked terms moved from u_bank_arbiter/_0211_ and its buffers to the grant
    eco: 20 cells added, 22 spares taken, 0 tie cells removed
    eco: 40 cells resized
    grant: eco mode=func corner=SS setup_ps=33.4 hold_ps=228.9
    eco: 170 nets rerouted
    route: 0 markers after the edit
    modes: stage=6_final mode=func setup_SS_ps=17.3 hold_SS_ps=29.3 setup_FF_ps=228.3 hold_FF_ps=8.3
    modes: stage=6_final mode=shift setup_SS_ps=28.1 hold_SS_ps=29.3 setup_FF_ps=502.9 hold_FF_ps=8.3

    eco: 16 blocked terms moved from u_bank_arbiter/_0211_ and its buffers to the grant   (spc_compact_b)
    eco: 20 cells added, 22 spares taken, 0 tie cells removed
    eco: 56 cells resized
    grant: eco mode=func corner=SS setup_ps=9.1 hold_ps=169.7
    eco: 188 nets rerouted
    route: 0 markers after the edit
    setup: round 0, worst -45.5 ps at SS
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
    route: 0 markers after the edit
    setup: round 0, worst -42.2 ps at SS
    setup: 15 cells of the region swapped to SLVT, worst -28.1 ps at SS
    setup: 4 cells outside the region swapped to SLVT in place, worst 14.3 ps at SS
    modes: stage=6_final mode=func setup_SS_ps=14.3 hold_SS_ps=30.0 setup_FF_ps=199.3 hold_FF_ps=7.2
    modes: stage=6_final mode=shift setup_SS_ps=41.1 hold_SS_ps=30.0 setup_FF_ps=503.9 hold_FF_ps=7.2

The fast base's grant starts at +87.9 ps, as in release 1.2, and its ECO followed release 1.2's course (-32.1 ps on the grant before the Vt step, +17.2 ps after, 26 region cells and the same 4 cells outside the region on the extracted wires): the four cells outside the region are ``load_slew6099``, ``load_slew57``, ``place4168`` and ``_40335_``, which the 113 failing paths share. No edit route met DRT-1231.

The release's shift-mode setup at SS on the ECO check reads +28.1 ps against +36.9 ps with the refusal count: the four history flops' D gates load the arbiter's reset net, which shift mode times at the reset bypass's bound, where the refusal counter put one gate on it.

Runs
----

The three bases were rebuilt from RTL in the working build (build/ a link under /var/cache), with the base flow of dc053fe, which the B change does not touch. The base grant on placement estimates came out as in release 1.2 on each base (+103.6, +102.8 and +87.9 ps at SS); the bases' other stage lines were not compared with release 1.2's. Each base level's whole sign-off run in the working build (``signoff run signoff/LEVEL.toml -j 5``, without ``--record``, so its record check compared it with runs/signoff.csv) ended ``SIGNOFF PASS`` with 29 passed for ``spc``, ``spc_compact`` and ``spc_fast``, with the bench and model that hold the new rule, and each of its 16 recorded figures equals release 1.2's to the file's rounding. Twice the kernel stopped a router for memory because more than two routes ran with other jobs beside them: the release's ECO edit route (18.5 GB, with the compact ECO's route and the fast base's global route beside it) and the fast base's detailed route (20.3 GB, beside the release's ECO edit route and sign-off jobs). Each was run again from its saved inputs, one route at a time beside another.

Sign-off
--------

Each B level's whole sign-off run, ``signoff run signoff/LEVEL.toml -j 7 --record``, on the working build's databases, which rewrote the level's rows of runs/signoff.csv. ``equiv`` and ``rtl`` prove each ECO against the patched RTL's synthesis (``build/spc_b/1_synth.v``; the fast grade's own) and against the patched RTL; ``[frozen]`` found no change outside the region, the spares and the clock tree::

    SIGNOFF PASS spc_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spc_compact_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spc_fast_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first sign-off run of ``spc_fast_b`` failed ``frozen`` alone (28 passed): the ECO's sizing took two taken spares one size up (``spare_or3x1_0``, ``spare_nand2x1_0``), and legalization moved them by less than 0.6 um, inside the region (47.2 to 63.4 um by 45.2 to 71.4 um). signoff/spc_fast_b.toml excepted only the arbiter's cells, since no spare had moved on this base in release 1.2; it now excepts the spares as the other two B levels' configurations do (0afc8d8), and the second run passed with the same figures.

=============================  ==================  ==================  ==================
figure                         ``spc_b``           ``spc_compact_b``   ``spc_fast_b``
=============================  ==================  ==================  ==================
period                         1.111 ns            1.111 ns            1.000 ns
setup at SS, func              +19.0 ps (+19.2)    +11.5 ps (+12.5)    +14.3 ps (+13.8)
setup at SS, shift             +29.8 ps (+39.0)    +46.0 ps (+45.9)    +44.0 ps (+41.4)
hold at FF (both modes)        +8.3 ps (+8.3)      +6.4 ps (+6.4)      +7.7 ps (+7.7)
hold at TT                     +16.1 ps (+16.1)    +15.9 ps (+16.0)    +16.3 ps (+16.3)
static drop (worse rail)       0.98% (0.98%)       0.96% (0.96%)       1.13% (1.13%)
power, workload at TT          60.4 mW (60.4)      60.5 mW (60.5)      66.8 mW (66.8)
leakage at SS                  2.498 mW (2.498)    2.512 mW (2.514)    2.506 mW (2.507)
SLVT (check_vt.tcl)            177, 0.37% (177)    316, 0.67% (358)    256, 0.54% (267)
instances (check_vt.tcl)       47,476              47,254              47,492
placed cells (sign-off)        43,258              43,417              43,274
cell area                      5,780.7 um2         5,805.3 um2         5,792.5 um2
routed wire                    350,355 um          364,586 um          352,300 um
ECO (sign-off's count)         20 added,           20 added,           20 added,
                               37 resized,         126 resized,        28 resized,
                               21 moved,           27 moved,           4 moved,
                               310 nets rerouted   335 nets rerouted   238 nets rerouted
coverage, lines and branches   100%, 100%          100%, 100%          100%, 100%
mutants, control mutants       30/30, 19/20        30/30, 19/20        30/30, 19/20
register skew of clk at SS     65.5 ps             31.3 ps             52.0 ps
SRAM clock lead at SS          74.8 to 90.5 ps     68.3 to 86.4 ps     81.5 to 97.2 ps
=============================  ==================  ==================  ==================

Figures in brackets are release 1.2's for the same level with the refusal count. The clock figures and leakage come from ``flow/clock_report.tcl`` and ``scripts/leakage.tcl``, the scripts of ``make clock-report`` and ``make leakage``, on each B database with the parasitics of its sign-off run; the clock pin slew at TT is 23.9 and 36.2 ps (release), 29.4 and 45.3 ps (compact) and 20.0 and 36.1 ps (fast) at the registers and SRAMs. In each level the control mutant that survives is the write queue's queue-full term (90), which no input reaches.

Own checks on each B level: scan shift through the 17 chains of the routed netlist (``SCAN PASS 4438 bits checked over 17 chains``), the Vt mix against 28%, floorplan and scan targets on the routed database, the timing models against the flat routed block at SS, TT and FF (``make check-views-b``), and the pin order of the B views equal to the base's (``make views-all``). All passed on all three. The four-state reset check on the B RTL: ``XPROP PASS 3600 checks``, and its self-test rejected its three bad inputs.

Pictures
--------

``make image-eco`` for the release and the fast grade drew the bank-arbitration region of each base and of its B layout from the working build's DEFs, spares and new cells in green. Both base pictures came out byte for byte as those committed from release 1.2's run; the two B pictures are new.

.. image:: eco_b_region_eco.png

.. image:: spc_fast_eco_b_region_eco.png
