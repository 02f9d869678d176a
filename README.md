# SPC: stage-two sub-page write-permission cache

The SPC answers three store lookups a cycle with PERMIT, FAULT, MISS, REPLAY or PARITY, at a fixed latency of five cycles, from a 4,096-slot store of 32-bit sub-page write vectors that a walker fills and invalidates. Its reconciler keeps a shadow of the store buffer's 128 entries, flags uncommitted stores that used a revoked sub-page for replay, and holds the walker's acknowledgment of an invalidate until the committed stores that used it have drained. It is one flat block per core in ASAP7 at 900 MHz (1.111 ns at SS, 0.63 V, 100 C), with 16 SRAM macros. Two revisions are delivered: the base `spc`, and `spc_b`, whose walker write yields its bank to lookups unless the write queue holds six or more entries or the write has waited four cycles since its acceptance. `spc_b` is a functional ECO on the routed base database.

![routed SPC](runs/spc_final.png)

**Release 1.0**, at commit 020764c. In a fresh clone of that commit with an empty build folder, one uninterrupted `make signoff SIGNOFF_FLAGS=--record` built the base from RTL and the B ECO to GDS, wrote the views of both, and ended **SIGNOFF PASS** for `spc` and for `spc_b`, with all 17 own checks passing (1 hour 54 minutes). `signoff run --release` then passed on each (runs/release_1_0.rst). The recorded figures (runs/signoff.csv) came out identical to those of the earlier runs of the same build inputs.

**Compact derivative.** `spc_compact` lays the same netlist out again in a 179.928 x 105.84 um outline (19,043.6 um2, 82.3% of the release's die, 1.700 to 1), and `spc_compact_b` is the same B ECO on that layout. Their settings are in flow/spc_compact.tcl (`make CONFIG=spc_compact ...`). The outline was fixed at its first global route, which had no overflow and timed within a few ps of the release's (runs/compact_floorplan.rst), and it has not changed since.

![routed compact SPC](runs/spc_compact_final.png)

**Release 1.1**, at commit 49795a9: the compact derivative signed off with the release's two levels. In a fresh clone of that commit with an empty build folder, one uninterrupted `make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=1` built both outlines from RTL, each with its B ECO to GDS and the views of both revisions, and ended **SIGNOFF PASS** for all four levels with all 29 own checks passing (2 hours 47 minutes). The release's `spc` and `spc_b` ran with `--release`, which applied the release bars and checked their figures against release 1.0's record (18 of 18 each); the compact levels ran with `--record` and then passed `signoff run --release` against those figures. The figures below come from that run (runs/release_1_1.rst); they equal, to the last digit of sign-off's report, those of the earlier runs of the same build inputs, except the RTL simulator's run time. Commits after 49795a9 add the fast grade and change shared build inputs: the SDC files read their figures from variables whose defaults are the release's, the flow scripts read the SDC through a setting, the B ECO script and the routed slew step gained steps that act only on a grant that misses or a pin over the slew limit, which the release's records do not show (its ECO grant kept +33.3 ps on estimated wires, the compact's +9.7 ps, and sign-off read no slew over the limit at any corner), and `make signoff` orders three layouts. The four released levels have not been rebuilt from these commits, so their figures stand for 49795a9 only.

**Fast grade.** `spc_fast` is the frozen RTL implemented at 1.000 ns in the release's outline, with the release's pins copied from its global placement, and `spc_fast_b` is the same B ECO on its routed base. Its constraints set the grade's period, port budgets (361, 401 and 500 ps) and bounds and then read the release's SDC files, and its settings are in flow/spc_fast.tcl (`make CONFIG=spc_fast ...`). The trial on the clock-tree database found one failing class, the walker inputs into the write queue's parity (8 endpoints, -45.0 ps), which the stage's repair closed with 37 Vt swaps (runs/fast_trial.rst, flow of 764b368). The first two routed bases missed sign-off on slew alone. The third repairs slew at its cause on the global route and times the test-mode reset bypass at its own bound in the repair sessions, and `spc_fast` passed the whole sign-off run on it (runs/fast_layout.rst). `spc_fast_b`, the B ECO on that base, passed too after two fixes to the ECO script, a Vt step on the failing paths' shared cells outside the region and the blocked terms behind an arbiter buffer. Both are released in release 1.2.

**Release 1.2**, at commit 0c85a67: the fast grade signed off with the four levels of release 1.1. In a fresh clone of that commit with an empty build folder, one uninterrupted `make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=1` built the three layouts from RTL, each with its B ECO to GDS and the views of both revisions, and ended **SIGNOFF PASS** for all six levels with all 42 own checks passing (5 h 18 min). The release's `spc` and `spc_b` ran with `--release` and passed their record check against release 1.0's figures (18 of 18 each); the compact and fast levels ran with `--record` and then passed `signoff run --release` against the figures just recorded. Every figure of the four levels of release 1.1 came out as in release 1.1, to the last digit of sign-off's report except the RTL simulator's run time, so the shared flow changes since 49795a9 left them as released; the fast levels' figures equal those of the working build that first signed them off, except one drawn control mutant. The table below and runs/release_1_2.rst give that run's figures.

**The B revision's wait, after release 1.2.** The B revisions of releases 1.0 to 1.2 counted a write's wait only while it was the queue's head, so a write queued behind another could wait more than four cycles, which the requirement does not allow (runs/eco_b_wait.rst). Those B levels are superseded by the ones below. The patch counts each write's wait from its acceptance from commit a181354, and the B ECO builds that rule on each routed base from commit a384c11. In a working build (the three bases rebuilt from RTL with release 1.2's flow, then each B ECO of a384c11 and its views, and `signoff run --record` with the sign-off configurations of 0afc8d8), `spc_b`, `spc_compact_b` and `spc_fast_b` each ended **SIGNOFF PASS**, and their own checks passed. The release run that rebuilds and signs off all six levels from one clean clone with this rule has not been made.

## Targets and results

The base levels (`spc`, `spc_compact`, `spc_fast`): release 1.2, at commit 0c85a67, from its one `make signoff` run and from `make clock-report` and `make leakage` on that run's databases (runs/release_1_2.rst). The B levels: the working build (ECO of a384c11, sign-off configurations of 0afc8d8), from each level's `signoff run --record`, its own checks, and the clock report and leakage scripts on its databases with that run's parasitics (runs/eco_b_wait.rst).

| target | limit | spc | spc_b | spc_compact | spc_compact_b | spc_fast | spc_fast_b | source |
|---|---|---|---|---|---|---|---|---|
| setup at SS, 5% OCV, 33 ps uncertainty | slack >= 0 at 1.111 ns; the fast grade at 1.000 ns | +19.4 ps func, +38.9 ps shift | +19.0 ps func, +29.8 ps shift | +13.0 ps func, +46.3 ps shift | +11.5 ps func, +46.0 ps shift | +22.5 ps func, +44.1 ps shift | +14.3 ps func, +44.0 ps shift | sign-off run |
| hold at FF and TT, 8 ps uncertainty | slack >= 0, and 6 ps at FF inside the block | +8.4 ps at FF, +16.2 ps at TT | +8.3 ps at FF, +16.1 ps at TT | +7.0 ps at FF, +17.5 ps at TT | +6.4 ps at FF, +15.9 ps at TT | +8.0 ps at FF, +16.2 ps at TT | +7.7 ps at FF, +16.3 ps at TT | sign-off run |
| lookup latency, lookups and walker writes per cycle | 5 cycles, 3.0, 1.0 | 5, 3.000, 1.000 | 5, 3.000, 1.000 | 5, 3.000, 1.000 | 5, 3.000, 1.000 | 5, 3.000, 1.000 | 5, 3.000, 1.000 | bench `+test=workload`, sign-off goals |
| instances | about 48,000 | 47,456 standard cells without fill, plus 16 macros | 47,476 | 47,234 | 47,254 | 47,472 | 47,492 | `scripts/check_vt.tcl` |
| ECO size | at most 150 cells added, moves only in the bank-arbitration region | | 20 added, 22 spares used, 37 resized, 21 moved | | 20 added, 22 spares used, 56 resized, 94 region cells to SLVT (sign-off counts 126 resized), 27 moved | | 20 added, 22 spares used, 28 resized (4 outside the region, to SLVT in place), 4 moved (2 of them taken spares) | sign-off `frozen`, goal `cells_added` |
| outline | release and fast grade: the 23,128.3 um2 die; compact: at most 19,659 um2 at 1.7 to 1 | 23,128.3 um2 (198.288 x 116.64 um) | the same | 19,043.6 um2 (179.928 x 105.84 um) | the same | the release's die and pins | the same | sign-off goal `die_area_um2`, `scripts/check_floorplan.tcl` |
| register skew of `clk` at SS | compact: at most 50 ps | 65.8 ps | 65.5 ps (the base's tree) | 29.9 ps | 31.3 ps (the base's tree) | 51.9 ps | 52.0 ps (the base's tree) | `make clock-report` |
| SRAM clock lead at SS | 60 to 100 ps ahead of the register mean | 74.6 to 90.4 ps | 74.8 to 90.5 ps | 68.2 to 86.4 ps | 68.3 to 86.4 ps | 81.3 to 97.1 ps | 81.5 to 97.2 ps | `make clock-report` |
| clock pin slew at TT | 60 ps | 23.9 ps at registers, 36.2 ps at SRAMs | the same | 29.4 ps, 45.3 ps | the same | 20.0 ps, 36.1 ps | the same | `make clock-report` |
| SLVT share | at most 28% (fast grade: 20% planned) | 0.37% (177 cells) | 0.37% (177) | 0.47% (222) | 0.67% (316) | 0.47% (221) | 0.54% (256) | `scripts/check_vt.tcl` |
| static IR drop | 2% per rail | 0.98% VDD, 0.86% VSS | 0.98%, 0.86% | 0.93% VDD, 0.96% VSS | 0.93%, 0.96% | 1.13% VDD, 0.86% VSS | 1.13%, 0.86% | sign-off run |
| slew, capacitance, fanout | Liberty limits; 320 ps slew | pass | pass | pass | pass | pass (291.8 ps at most) | pass | sign-off `electrical` |
| DRC, LVS, routing | clean | pass | pass | pass | pass | pass | pass | sign-off run |
| equivalence | netlist to synthesis and to RTL | pass | pass, against the patched RTL | pass | pass, against the patched RTL | pass | pass, against the patched RTL | sign-off `equiv`, `rtl` |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | sign-off run |
| mutants, control mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off run |
| power, workload at TT | | 60.4 mW (42.7 mW in the macros) | 60.4 mW | 60.5 mW | 60.5 mW | 66.8 mW (47.2 mW in the macros) | 66.8 mW | sign-off run |
| leakage at SS | | 2.497 mW (2.062 mW in the SRAMs) | 2.498 mW | 2.506 mW | 2.512 mW | 2.503 mW | 2.506 mW | `make leakage` |
| recorded figures | release: release 1.0's | record check 18 of 18 | recorded (working build) | recorded, then record check 18 of 18 | recorded (working build) | recorded, then record check 18 of 18 | recorded (working build) | sign-off `record` |
| how it was signed off | one `make signoff` of one commit in a fresh clone, and `--release` | `--release` in the run | `signoff run --record` in the working build; no release run | `--record` in the run, then `signoff run --release` | `signoff run --record` in the working build; no release run | `--record` in the run, then `signoff run --release` | `signoff run --record` in the working build; no release run | runs/release_1_2.rst, runs/eco_b_wait.rst |

Timing through the SRAMs uses the macro's typical view with 10% derates, so those paths are estimates, and so are the SRAM share of power and drop.

## Status

Closed:
- Specification, interface, integration notes and design review (doc/), protocol models (model/), RTL, testbench and reference model. The RTL is frozen at b3efbe4 (runs/rtl_freeze.rst).
- Constraints for `func` and `shift`, and the flow from RTL to a routed, filled GDS at full size for both outlines. From the clock tree on, every stage is timed in both modes at SS and FF and stops on negative slack in either (runs/mode_check.rst).
- Hold repair at its cause (runs/hold_repair.rst), and the walker path's 15 ps between flows 41067bd and 5bbb12d traced to an over-repair in the old flow against a port budget counted from a register 14 ps late (runs/walker_path.rst). The current flow needs no change for it.
- The B revision as a scripted ECO on each routed base (`make eco`), proved equivalent to the patched RTL's synthesis and to the patched RTL. Each write's wait is counted from its acceptance (runs/eco_b_wait.rst); the ECO of releases 1.0 to 1.2, which counted only the head's refusals, is recorded in runs/eco_b.rst and runs at commit dc053fe.
- The B levels with that rule, in the working build (ECO of a384c11, sign-off configurations of 0afc8d8): `spc_b`, `spc_compact_b` and `spc_fast_b` each SIGNOFF PASS with `--record` (runs/signoff.csv holds their figures), and their own checks pass: scan shift through the 17 chains, the Vt mix, floorplan and scan targets, the timing models against the routed block, and the four-state reset check on the B RTL. `make model` passed whole with the pipeline model's wait counted from acceptance: all eleven runs gave their expected result. The rebuilt bases' sign-off runs in the same build, with the bench and model that hold the rule, passed their record check against release 1.2's figures (SIGNOFF PASS, 29 passed each).
- The compact outline: budget from the release's regions and channel tracks, outline on the 3.672m x 2.16m um grid at m = 49, first global route without overflow (runs/compact_floorplan.rst), register skew 29.9 ps at SS with the SRAM lead kept by two root buffers (runs/compact_clock.rst), and the routed setup repaired by Vt on the extracted wires (runs/release_1_1.rst).
- Release 1.1: one clean-clone `make signoff` of 49795a9 built and signed off all four levels, with `--release` on each (runs/release_1_1.rst), and `make model` passed at that commit. All four levels pass the whole sign-off run, and the release's two pass their record check unchanged. The compact die is 19,043.6 um2 at 1.7000 to 1 with every pin group on its edge, its register skew 29.9 ps at SS, and its B ECO adds 17 cells inside the bank-arbitration region. The own checks pass on each: scan shift through all 17 chains, the four-state reset check (RTL, shared by both outlines), the Vt mix, the floorplan and scan targets with each outline's figures, the power feed points on each grid's M9 straps, the stage check's stop on a tightened bound, the timing models against the flat block, and each check's rejection of a bad input.
- The fast grade's slew at its cause: a 20% slew margin on the global route, derived from extracted against estimated slew on the second base, with repair rounds on the last global route; the third base reads no pin within 256 ps at global route and 291.8 ps at most after extraction, so the routed slew repair did not fire. The reset bypass is timed at its shift bound in the repair sessions (174 setup endpoints to repair at the clock tree against 487). `spc_fast` and `spc_fast_b` pass the whole sign-off run at 1.000 ns, and their own checks pass (runs/fast_layout.rst).
- Release 1.2 (its B levels superseded, above): one clean-clone `make signoff` of 0c85a67 built and signed off all six levels, the release's two with `--release`, the compact and fast levels with `--record` and then `signoff run --release` (runs/release_1_2.rst). The four levels of release 1.1 came out with release 1.1's figures, and the fast levels with those of their working build. All 42 own checks passed, the three layouts' own checks for each grade at its own period and bounds. Each B ECO's edit route ran in a session of its own (flow/route_session.tcl) and ended with no marker; none met DRT-1231.
- The four-state reset check reads every bit of each control output at the RTL's width (`SHADOW_ENTRIES`) and fails on an Icarus port-width warning (runs/xprop_width.rst). Before that commit it read 112 of the 128 replay flags, so the four-state check that releases 1.0 to 1.2 count as passed did not cover flags 112 to 127. At the mended bench it passed on both revisions' RTL (3,600 checks each), and its self-test rejected a skipped reset, an unknown flag 120 and a bench 16 entries short.

Open:
- CI's time with the fast grade's lane: a clean-clone `CI=true HOME=<empty> .ci/run` of a9860a8 on the otherwise idle machine passed 16 of 16 in 858 s (14 min 18 s), and one of a384c11 beside the fast B ECO's route in 1,214 s (20 min 14 s). Earlier, on an otherwise idle machine: a clean-clone `CI=true HOME=<empty> .ci/run` of 2658a9d passed 16 of 16 in 962 s (16 min 2 s), and the CI run of 815c96d when it landed passed in 1,018 s. Two clean-clone runs beside sign-off runs took 20 min 27 s (ccea947) and 20 min 41 s (3ac3cd1), so CI beside heavy jobs can run past the aim.
- Release 1.3: the one clean-clone `make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=1` that rebuilds all six levels with the B rule of a181354, and the release runs that follow it in the same script, have not been made (about five and a half hours). Until then the B levels are signed off in the working build only, without `--release`.

Known weaknesses:
- The B ECO's Vt step on the compact base swaps every region cell on a path within 10 ps of zero, 94 cells in the working build (136 in release 1.2) where fewer would meet the target, and `spc_compact_b` keeps hold at FF of +6.4 ps, just over the 6 ps that the block leaves for a top's flat timing. The step was not tuned.
- CI's time against its 20-minute aim: a clean-clone `CI=true HOME=<empty> .ci/run` of 49795a9 on the otherwise idle machine passed 14 of 14 in 973 s (16 min 13 s), package installation included. The one of 2e6c98d took 24 minutes beside sign-off runs, so CI beside heavy jobs can run past the aim.
- One control mutant survives in each level, the write queue's queue-full term (mutant 90), in release 1.2 and in the B levels' working build. In release 1.2's B revisions the control set that sign-off draws, and which of its members it sets aside by its rule, differed between runs of the same inputs (20 of 20 with mutant 90 set aside, 19 of 20 with it kept). No input reaches the queue-full term, because the base revision writes the head at the first edge after acceptance and the B revision grants a head that has waited four cycles since its acceptance, so the queue never holds more than five (doc/specification.rst).
- The compact's worst functional path, the walker vector input into the write queue's parity, keeps 13.0 ps at SS after 12 cells were swapped to SLVT on the routed layout. Its input buffer and wire from the north pins take about 110 ps of the path (runs/walker_path.rst), and no floorplan change was tried for it.
- Leaf padding to balance the west and east registers did not converge (568 buffers for 1.5 ps) and was taken out. The compact's skew target is met by the smaller tree, not by a balancing step, and the step that delays the group gates found 3 ps of offset and inserted nothing (runs/compact_clock.rst).
- The flow's stage check uses its own extraction, one RC corner for SS and FF, and reads hold a few ps better than sign-off.
- The timing models are corrected after `write_timing_model` for the SDC's derates and the reset bounds (doc/integration.rst), and output hold needs the margin that the notes state.
- The fast grade: hold at FF is +8.0 ps (`spc_fast`) and +7.7 ps (`spc_fast_b`) against the 6 ps that the block leaves for a top. The B ECO's grant drives the write queue through the base's repair buffers, and the routed ECO needed 4 cells outside the region to take their SLVT twin in place; the B level keeps +14.3 ps at SS. The global route's 20% slew margin rests on one base's comparison of estimated and extracted slew, and a scan flop's output net met it at 255.6 ps against 256 ps. The B grant kept only 87.9 ps on estimated wires before the ECO on this base against 213.5 ps on the second fast base: 74 ps of it is the slew round's second buffer in series on the grant's fan-out into the write queue, and the rest fewer SLVT cells on the path and a slower start register (runs/fast_layout.rst); why fewer of those cells are SLVT was not traced cell by cell.
- The edit route's retry (DRT-1231 in the first session, then a second session) has not run inside `make`: in release 1.2 and in the working build of the B rule's ECO no edit route met DRT-1231. It was tested on a copy of the second fast base only.
- The views have not been used in a top-level timing run. The block is flat, so flat timing across a hierarchy is the block's own timing.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench and reference model |
| model/ | Murphi models of the reconciliation protocol |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Tcl flow on Yosys and OpenROAD, one file per stage, the stage check, the B ECO and the views; flow/spc_compact.tcl holds the compact outline's settings and flow/spc_fast.tcl the fast grade's |
| scripts/ | the project's own checks, the sign-off driver and the CI driver |
| tests/ | the scan shift and four-state reset checks |
| signoff/ | sign-off configurations of the six levels, locked limits and open items |
| eco/ | the B revision's RTL change as a patch |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, layout pictures |

## Use

Tools: Yosys (with read_slang), OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. `make eco-rtl` needs `patch`, and `make model` needs Debian's rumur.

Every flow target takes `CONFIG=spc` (the default, into build/spc/), `CONFIG=spc_compact` (into build/spc_compact/) or `CONFIG=spc_fast` (the 1.0 GHz grade, into build/spc_fast/). The release and the fast grade run OpenROAD on 8 threads on cores 7 to 14 and the compact outline on 7 threads on cores 0 to 6 (`CPUS` moves them).

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement |
| `make route gds` | clock tree, routing, fill and GDS, each stage timed in both modes |
| `make eco-rtl` | the B revision's RTL: eco/spc_b.patch applied to a copy in build/spc_b/rtl |
| `make eco-synth eco` | the B netlist from the patched RTL, and the B layout as an ECO on the routed base, into build/CONFIG_b/ |
| `make views-all` | hand-off views of the base and its B revision, one corner a session, and the pin orders compared |
| `make signoff` | the three layouts (release, compact, fast grade), each with its B revision and views, then all six levels signed off and checked (about five hours, outside CI); `SIGNOFF_FLAGS=--record` records the compact and fast levels' figures, and the release's are checked against theirs; `SIGNOFF_RELEASE=1` adds the release bars: `--release` on the release's levels, and a release run of each compact and fast level after its recorded run |
| `make check-views` | each timing model against the flat routed block (`check-views-b` for the B revision) |
| `make clock-report` | insertion, skew and SRAM clock lead at SS, TT and FF, with sign-off's parasitics |
| `make path-classes` | the endpoints that fail setup at SS by class, with the cell and wire delay of each class's worst path, on a stage's database in both modes (`CLASS_STAGE=4_cts` by default) |
| `make leakage` | leakage at SS of the routed layout with sign-off's parasitics |
| `make eco-timing` | the write grant's slack on the base and on the B layout, with sign-off's extracted wires |
| `make check-scan` | scan shift simulation of the routed netlist through every chain |
| `make check-xprop` | four-state simulation in Icarus: no control output unknown after reset, every bit of each output at the RTL's width; the compile fails on a port-width warning |
| `make ci` | the CI run: sign-off's function checks on both revisions, both outlines' flows through global placement beside each other with their checks, `signoff run --early` on each and on the fast grade's floorplan, the compact's outline goal and the own checks |
| `make model` | the Murphi models (outside CI) |

Measurement scripts: `scripts/cts_unrepaired.tcl` (the clock stage without its timing repair, for a trial's class table), `scripts/region_budget.tcl` (cell area by region and tracks at the array's cuts), `scripts/congestion_map.tcl` with `scripts/congestion_image.py` (global-route map), `scripts/path_stages.tcl` (one path stage by stage), `scripts/net_slew.tcl` with `scripts/slew_ratio.py` (each net's worst load slew on a stage's estimate against extraction).

The test command is `make ci`, which `.ci/run` calls.
