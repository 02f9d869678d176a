Fast grade: routed base, B ECO and closure
==========================================

The trial (runs/fast_trial.rst) left every class positive at the clock tree, so the first base went to routing unchanged. Three faults came up on the way to sign-off, each fixed at its cause in the flow: the B grant had no room on the base, one wire-dominated slew survived the routed Vt step, and a fast-corner slew was read too well with both corners loaded.

First base (764b368)
--------------------

``make CONFIG=spc_fast gds`` of 764b368, 8 threads on cores 7 to 14, 67 minutes from synthesis to GDS. Global route had no overflow (M2 39.1%, M4 26.8%, M6 11.0% used). The stage checks, both modes, SS and FF:

==================  ==============  ===============  ==========
stage               func setup SS   shift setup SS   hold FF
==================  ==============  ===============  ==========
clock tree          +4.5 ps         +114.7 ps        +10.0 ps
global route        +2.0 ps         +115.2 ps        +10.3 ps
routed, Vt step     +11.8 ps        +150.5 ps        +8.5 ps
==================  ==============  ===============  ==========

The routed Vt step (``setup_vt_margin`` 10 ps) read +5.7 ps on the flow's extraction and swapped 9 cells to SLVT. ``signoff run`` then passed 27 checks and failed ``electrical``: 58 pins at up to 400.7 ps against 320 ps, in every corner, all loads of one net (89 NOR2 inputs behind the repair buffer ``place3481``). The flow had already given that buffer its SLVT twin, which did not help, because the slew came from the wire: 227 ps at the driver and 400.7 ps at the far loads on the flow's own extraction. Setup read +9.8 ps and hold +9.2 ps at sign-off.

The B ECO stopped twice on this base:

* Repair had put a buffer (``u_bank_arbiter/place3396``, outside the region, since repair buffers join no group) between the queue count and the arbiter's 16 blocked terms, and the script refused a queue-count load outside the arbiter. The script now lets a buffer that repeats the queue count into the arbiter take the new grant at its input and stay where it is.
* The grant then missed by 66.7 ps on estimated wires, through the bank match, the ECO's four gates, that buffer and the arbiter into ``u_read_mux.select[24]``. The ECO's sizing had resized 20 region cells. A Vt step on the region's cells of the failing grant paths (now in ``flow/eco_b.tcl``, taken only where the grant misses) swapped 216 cells and reached -9.8 ps, still short.

Fixes
-----

* Room for the B grant (F3). The ECO's four gates add about 155 ps between the lookups' bank match and the blocked terms, and the path holds 577 ps of the arbiter's cells. The fast flow's repair sessions therefore read the arbiter's cells 20% slower (``region_reserve`` in flow/spc_fast.tcl): 66.7 ps of miss and about 42 ps that routing took from the compact's grant, against 115 ps from the derate. The stage check and sign-off time the SDC as written. The write queue stays where it is.
* Slew behind a resistive wire. The routed stage now checks the layout again after its swaps and repairs pins still over the limit on the extracted wires with an incremental route (``flow/slew_repair.tcl``). On the first base that added one buffer, rerouted 2 nets and routed clean.
* Slew at FF. The second base passed the flow's check but sign-off read 9 pins at up to 326.8 ps at FF behind a BUFx24 (``load_slew57``) on a resistive wire. The fast corner alone reads 326.8 ps there, and the session with both corners loaded read 294.4 ps. Each corner is now checked in a session of its own (``flow/slew_check.tcl``), and the repair loads the corner that failed.

Second base (9f65c22, with the reserve)
---------------------------------------

==================  ==============  ===============  ==========
stage               func setup SS   shift setup SS   hold FF
==================  ==============  ===============  ==========
clock tree          +0.6 ps         +116.7 ps        +10.1 ps
global route        +1.1 ps         +119.2 ps        +10.2 ps
routed, Vt step     +14.9 ps        +153.7 ps        +6.6 ps
==================  ==============  ===============  ==========

Placement read +8.6 ps with ideal clocks in its repair session, which carries the reserve. The routed Vt step, in the session with the reserve, swapped 90 cells. Hold at FF reads +6.6 ps in the stage check, just above the 6 ps reserve. The B ECO on this base kept the grant positive without any Vt step::

    grant: base mode=func corner=SS setup_ps=213.5 hold_ps=213.2
    eco: 9 blocked terms moved from u_bank_arbiter/_0212_ to the grant
    eco: 17 cells added, 15 spares taken, 0 tie cells removed
    eco: 43 cells resized
    grant: eco mode=func corner=SS setup_ps=71.6 hold_ps=190.5

against -66.7 ps on the first base. Its route then stopped on a DRT-1231 message in a form that the retry did not read, which is fixed. ``signoff run --record`` on this base failed only ``electrical``, the 9 FF pins above (setup +16.5 ps, hold +6.5 ps, power 66.8 mW at TT).

Slew repair on the second base
------------------------------

The routed stage of 8ea3948 to 0c353ad was run on the second base by hand, in the order of the Makefile's recipe: ``flow/slew.tcl`` (its first pass found pins over the limit at FF only), ``flow/slew_repair.tcl`` and ``SLEW_FINAL=1 flow/slew.tcl``::

    slew: pins over the limit at: FF
    slew repair: BUFx4_ASAP7_75t_L drives 9 far loads of net57 at (85.5, 60.1)
    slew repair: 1 buffers added at FF
    slew repair: 2 nets rerouted
    route: DRT-1231 at u_reconciler.g_group\[15\].u_group.match_mask\[9\]$_DFF_P_/SE, net net5175 rerouted
    slew: pins over the limit at: no corner
    modes: stage=6_final mode=func setup_SS_ps=14.6 hold_SS_ps=18.5 setup_FF_ps=202.8 hold_FF_ps=6.6
    modes: stage=6_final mode=shift setup_SS_ps=153.3 hold_SS_ps=18.5 setup_FF_ps=526.7 hold_FF_ps=6.6

The slew is repaired and timing holds, but the incremental route after the DRT-1231 retry stopped improving at 90 markers and ran out its iterations: 67 metal spacing, 12 end-of-line keep-out, 1 end-of-line spacing and 10 shorts, most of them between clock nets (``clk_regs``, ``clknet_0_clk_regs``, ``clknet_1_0_0_clk_regs``) and the rails on M1 and M2. The stage went on to its stage check, so ccea947 now stops an edit's route that ends with any marker. The cause of the markers was not found. The repair removes the fill of the whole die before its incremental route, and the retry reroutes the whole net of the pin that had no access (net5175), so both are candidates, and neither was tried apart.

``signoff run`` (without ``--record``) on the repaired database then passed ``electrical`` and 25 other checks, with no slew over the limit at any corner, and failed ``drc``, ``lvs`` and ``record``. The first two compared the database with the GDS of the unrepaired base, which the hand run did not write again (2,572 shapes and 568 cells differ), so they say nothing of the repair. ``record`` failed because no fast level has recorded figures yet.

Third base
----------

The third base puts the fixes at the cause of both slew failures before routing, and times the reset bypass at its own bound in the repair sessions (doc/specification.rst, "Bounds in the SDC" and "Slew before routing").

Slew at its cause
~~~~~~~~~~~~~~~~~

We compared every net's worst load slew on the second base's global route with the same net after extraction, each corner in a session of its own (``scripts/net_slew.tcl``, ``scripts/slew_ratio.py``)::

    nets compared: 42238, at 200 ps or more on the estimate: 207
    worst ratio of extracted to estimated slew there: 1.251
      net57     123 loads   38.7 um  estimate  284.9  extracted  326.8
      net3475    64 loads   83.7 um  estimate  251.2  extracted  297.4
    margin  target  nets over it  worst extracted among the rest
       10%     288             0   326.8
       15%     272             7   297.4
       20%     256            17   297.4
       25%     240            38   258.5

``net57`` passed the repair at 10% and failed after extraction. The first base's failing net was a different case: at the clock tree it had 38 loads and 118 ps, and the timing repair at global route removed the buffer ``place3480`` behind it after the slew repair had run, which left 89 loads on one BUFx5 at 347 ps on the estimate. The fast grade therefore sets ``route_slew_margin`` 20 for the repair on the global route (320 / 1.25 = 256 ps) and repairs slew again after the timing repair.

The first route stage of the third base (1e47411) still left ``net57`` at 270.4 ps at SS and 287.1 ps at FF on the last global route, 61 pins over 256 ps at FF. The repair after the timing repair had run before the last incremental route, and that route lengthened the net. A fresh session in the stage's state on that route found the one violation and buffered it to 137.9 ps. The run was stopped in detailed routing, and 78197a4 repairs in rounds on the last global route until a round changes nothing::

    [INFO RSZ-0034] Found 18 slew violations.
    [INFO RSZ-0038] Inserted 24 buffers in 13 nets.
    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 7 buffers in 5 nets.
    slew rounds: round 1 repaired
    slew rounds: round 2 changed nothing
    slew: 0 pins over 256.0 ps at SS on the global route's estimated wires, worst 255.6 ps at u_reconciler.g_group[5].u_group.match_mask[1]$_DFF_P_/SI
    slew: 0 pins over 256.0 ps at FF on the global route's estimated wires, worst 221.6 ps at place3738/A

The worst estimate at SS is a scan flop's QN net at 255.6 ps, which the repair brought just under the target. After extraction the worst pin read 291.8 ps at SS and 278.6 ps at FF, so the routed slew repair did not fire::

    slew: 0 drivers swapped to SLVT
    slew: pins over the limit at: no corner

Reset bypass in the repair sessions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement is the same as the second base's to the digit (+8.6 ps, 44,723 cells), since it times the functional mode with ``test_mode`` held at 0. The clock stage is the first that differs, and its repair with the bypass at 1,111 ps did less work:

============================  ===============  ===============
clock stage repair            second base      third base
============================  ===============  ===============
setup endpoints to repair     487              174
cells resized (to SLVT)       80 (60)          63 (47)
buffers removed               2                0
hold buffers                  632 + 72         632 + 72
stage check, func / shift     +0.6 / +116.7    +0.6 / +21.3
============================  ===============  ===============

The shift mode keeps +21.3 ps against its 1,111 ps bound, which is what the repair no longer pays for.

Routing and sign-off
~~~~~~~~~~~~~~~~~~~~

``make CONFIG=spc_fast gds`` with the build inputs of 78197a4, 8 threads on cores 7 to 14. Global route had no overflow (M2 38.1%, M3 34.3%, M4 25.9% used), and detailed routing ended with no violation after its fourth iteration (45 min 48 s, 20.6 GB peak). The routed Vt step swapped 14 cells to SLVT.

==================  ==============  ===============  ==========
stage               func setup SS   shift setup SS   hold FF
==================  ==============  ===============  ==========
clock tree          +0.6 ps         +21.3 ps         +10.1 ps
global route        +0.7 ps         +9.6 ps          +10.1 ps
routed, Vt step     +20.0 ps        +41.6 ps         +7.5 ps
==================  ==============  ===============  ==========

``signoff run signoff/spc_fast.toml --record`` then passed (28 passed, 27 minutes on 7 threads)::

    PASS  electrical   13 of 13 items passed, 615 s
    PASS  slack        36 of 36 items passed, 620 s
    SIGNOFF PASS spc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +22.5 ps in ``func`` and +44.1 ps in ``shift`` at SS, hold +8.0 ps at FF and +16.2 ps at TT, slew at most 291.8 ps, static drop 1.13% on VDD and 0.86% on VSS, and 66.8 mW at TT on the workload. The own checks passed on the routed base: scan shift through all 17 chains (4,438 bits), the Vt mix (221 SLVT of 47,472 cells, 0.47%), the floorplan and scan targets with the pins against the release's, the power feed points on the M9 straps, the stage check's self-test (the clock stage fails in ``shift`` at a 900 ps reset bound), the timing models against the flat block at SS, TT and FF, and each check's rejection of a bad input. ``make clock-report`` with sign-off's SPEF read:

=======  ==============  =================  ===================
corner   register skew   SRAM lead          clock pin slew
=======  ==============  =================  ===================
SS       51.9 ps         81.3 to 97.1 ps    26.6 / 53.2 ps
TT       38.7 ps         56.2 to 69.5 ps    20.0 / 36.1 ps
FF       31.4 ps         42.4 to 54.0 ps    17.7 / 27.1 ps
=======  ==============  =================  ===================

(clock pin slew at registers / SRAMs). ``make leakage`` reads 2.503 mW at SS, 2.062 mW of it in the SRAMs, against the release's 2.497 mW.

B ECO on the third base
~~~~~~~~~~~~~~~~~~~~~~~

``make CONFIG=spc_fast eco`` on the third base. The ECO's edit kept the grant on estimated wires only after its Vt step on the region's cells, and the edit route ended with no marker and no DRT-1231::

    grant: base mode=func corner=SS setup_ps=87.9 hold_ps=258.4
    grant: eco mode=func corner=SS setup_ps=-31.6 hold_ps=189.0
    eco: 16 region cells swapped to SLVT on the grant, grant setup_ps=17.2 at SS
    route: 0 markers after the edit (build/spc_fast_b/reports/6_eco_route_drc.rpt)

The check on the extracted wires then read -27.9 ps at SS after 15 more region cells took their SLVT twin. The failing paths are not the arbiter's: the new grant drives the write queue's entry vectors through the grant buffers, the base's ``load_slew57`` and the split buffer that the slew rounds put behind it, and those paths hold only the grant buffers of the region. Swapping every cell on the failing paths took 243 cells and left hold at FF at 6.1 ps. The cells that the most failing paths share took 4 cells, all on the stem shared by the 114 failing endpoints (``flow/eco_check.tcl``)::

    setup: load_slew6099 BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_SL
    setup: load_slew57 BUFx24_ASAP7_75t_R to BUFx24_ASAP7_75t_SL
    setup: place4168 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
    setup: _40335_ INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_SL
    setup: 4 cells outside the region swapped to SLVT in place, worst 13.4 ps at SS
    modes: stage=6_final mode=func setup_SS_ps=13.4 hold_SS_ps=30.0 setup_FF_ps=200.0 hold_FF_ps=7.2

None of them moves, so the placement and the routing outside the region stay as the base's. ``signoff run --record`` on that ECO then failed ``equiv``, ``rtl``, ``gatesim`` and ``frozen``::

    fail registers: 106 of 5778 registers' next states differ from the synthesised netlist: g_bank[0].u_bank.u_clock_gate.u_icg, ...
    fail macros: 63 of 720 macro inputs differ from the synthesised netlist: g_bank[9].u_bank.u_sram.u_macro/addr_in[0], ...
    fail final/test=bypass,revision=b,period_ns=1.0: ... result0_code: expected 1, seen 3
    fail listed: 1 frozen.except names that match no change: spare_*

The ECO had moved 9 of the 16 blocked terms (banks 0, 7, 9, 11, 13, 14 and 15 differed). On this base the old grant AND and 9 terms read a BUFx12f copy of the queue count (``u_bank_arbiter/_0212_``), and the other 7 read its source (``_0211_``), which the script never looked at. It now walks back through the arbiter's buffers to the source and moves every blocked term, leaving the buffer to the AND::

    eco: 16 blocked terms moved from u_bank_arbiter/_0211_ and its buffers to the grant

No spare moves on this base, so ``spc_fast_b`` no longer excepts ``spare_*`` from the frozen placement. The first B run's figures were not kept in runs/signoff.csv.

``make CONFIG=spc_fast eco`` of 14c7c51 then read::

    eco: 16 blocked terms moved from u_bank_arbiter/_0211_ and its buffers to the grant
    eco: 17 cells added, 15 spares taken, 0 tie cells removed
    route: 0 markers after the edit (build/spc_fast_b/reports/6_eco_route_drc.rpt)
    setup: 26 cells of the region swapped to SLVT, worst -27.0 ps at SS
    setup: 4 cells outside the region swapped to SLVT in place, worst 13.8 ps at SS
    modes: stage=6_final mode=func setup_SS_ps=13.8 hold_SS_ps=30.0 setup_FF_ps=200.0 hold_FF_ps=7.2

and ``signoff run signoff/spc_fast_b.toml --record`` passed::

    PASS  frozen       7 of 7 items passed, 173 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  gatesim      24 of 24 items passed, 950 s
    SIGNOFF PASS spc_fast_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +13.8 ps in ``func`` and +41.4 ps in ``shift`` at SS, hold +7.7 ps at FF, 17 cells added, 37 resized, 2 moved (in the region), 218 nets rerouted, and 66.8 mW. Its own checks passed: scan shift through all 17 chains, the Vt mix (267 SLVT of 47,489 cells, 0.56%), the floorplan and scan targets, the timing models against the flat block at SS, TT and FF, and the pin order equal to the base's.

Grant before the ECO: second base against third
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's first line, the worst setup path at SS through the old grant AND (``u_bank_arbiter/_1708_``) on estimated wires, read +213.5 ps on the second base and +87.9 ps on the third. The two paths, as ``flow/eco_timing.tcl`` printed them in each base's ECO log (build/spc_fast_b/logs/6_eco.log of each build), differ as follows (times in ps at SS):

=============================================  ===============  ===============  ======
part of the path                               second base      third base       change
=============================================  ===============  ===============  ======
launch to the grant AND's output               238.2            258.3            +20.1
grant AND to the grant buffer ``_1710_``       72.6             80.0             +7.4
``load_slew57`` and the slew round's buffer    43.7 (one)       117.7 (two)      +74.0
rest of the path to the write queue's D pin    342.3            382.6            +40.3
capture less launch clock arrival              946.6            963.9            -17.3
setup, clock reconvergence pessimism           24.8, 21.5       25.3, 21.0       +1.0
slack                                          213.5            87.9             -125.6
=============================================  ===============  ===============  ======

Most of the loss, 74.0 ps, is the global route's slew rounds of the third base: ``load_slew57`` (BUFx24, 123 loads on the second base) now drives 36 loads and a second buffer, ``load_slew6099`` (BUFx16f, 88 loads), in series, and the grant's fan-out into the write queue's entry vectors passes through both. The rest is Vt: on the second base the arbiter's cells on the path (``_0889_``, ``_0890_``, ``_1708_``, ``_1709_``, ``_1710_``), ``load_slew57`` and the queue's buffer ``place2803`` were SLVT; on the third only ``_1710_`` is, and the start point is another register (``u_write_queue.clearing``, an RVT SDFHx2 whose clock-to-output is 105.0 ps, against 69.5 ps for ``count[2]`` on the second base). Why fewer of these cells are SLVT on the third base was not traced cell by cell; the third base's clock stage timed the bypass at its own bound and made 63 resizes, 47 of them to SLVT, against 80 and 60 on the second (above). The worst endpoints differ too (``entry_tag[29]`` on the second base, ``entry_vector[199]`` on the third), both in the write queue. The ECO's Vt step outside the region (``flow/eco_check.tcl``, above) later took ``load_slew57`` and ``load_slew6099`` to SLVT, as two of the four cells on the stem shared by the failing endpoints.

State
-----

Both fast levels pass the whole sign-off run at 1.000 ns, ``spc_fast`` on the build of 78197a4 and ``spc_fast_b`` on the ECO of 14c7c51, with their own checks. Neither comes from a clean-clone ``make signoff`` yet, which release 1.2 is to be.

Edit route
~~~~~~~~~~

Neither edit route on the third base met DRT-1231 or ended with a marker, and the slew repair did not fire. The 90 markers of the second base's slew repair were traced on copies of that base. Removing fill only around the new buffer changed nothing (the router's counts matched the whole-die run step for step), and a new session that rerouted the whole net of the pin without access ended with none. The markers came from the retry's second detailed route in the same session, which opens from the stopped run's state ("Completing 10% with 90 violations" before any work of its own) and kept those 90 to the end. The DRT-1231 itself came up on that base even with no edit and no fill removed. Every edit's route now runs in sessions of its own (``flow/route_session.tcl``): on a copy of the second base the slew repair met DRT-1231 in its first session, and the second session routed to no marker in 26 minutes (17.5 GB peak), with no pin over 320 ps after extraction (297.4 ps at SS). This was added after both fast levels were built, and no ``make`` run has used it yet.
