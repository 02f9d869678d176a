# SPC: stage-two sub-page write-permission cache

The SPC answers three store lookups a cycle with PERMIT, FAULT, MISS, REPLAY or PARITY, at a fixed latency of five cycles, from a 4,096-slot store of 32-bit sub-page write vectors that a walker fills and invalidates. Its reconciler keeps a shadow of the store buffer's 128 entries, flags uncommitted stores that used a revoked sub-page for replay, and holds the walker's acknowledgment of an invalidate until the committed stores that used it have drained. It is one flat block per core in ASAP7 at 900 MHz (1.111 ns at SS, 0.63 V, 100 C), with 16 SRAM macros. Two revisions are delivered: the base `spc`, and `spc_b`, whose walker write yields its bank to lookups unless the write queue holds six or more entries or the write has waited four cycles since its acceptance. `spc_b` is a functional ECO on the routed base database.

![routed SPC](runs/spc_final.png)

**Compact derivative.** `spc_compact` lays the same netlist out again in a 179.928 x 105.84 um outline (19,043.6 um2, 82.3% of the release's die, 1.700 to 1), and `spc_compact_b` is the same B ECO on that layout. Their settings are in flow/spc_compact.tcl (`make CONFIG=spc_compact ...`). The outline was fixed at its first global route, which had no overflow and timed within a few ps of the release's (runs/compact_floorplan.rst).

![routed compact SPC](runs/spc_compact_final.png)

**Fast grade.** `spc_fast` is the same RTL implemented at 1.000 ns in the release's outline, with the release's pins, and `spc_fast_b` is the same B ECO on its routed base. Its constraints set the grade's period, port budgets (361, 401 and 500 ps) and bounds and then read the release's SDC files, and its settings are in flow/spc_fast.tcl (`make CONFIG=spc_fast ...`). Its flow repairs slew on the global route with a 20% margin and times the test-mode reset bypass at its own bound in the repair sessions (runs/fast_trial.rst, runs/fast_layout.rst).

**Release 1.3**, at commit 7e254f0: all six levels, with the B revision's wait counted from each write's acceptance. In a fresh clone of that commit with an empty build folder, one uninterrupted `make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=1` built the three layouts from RTL, each with its B ECO to GDS and the views of both revisions, and ended **SIGNOFF PASS** for all six levels with all 42 own checks passing (4 h 23 min). `spc` and `spc_b` ran with `--release`, which applies the release bars and checks their figures against runs/signoff.csv; the compact and fast levels ran with `--record` and then passed `signoff run --release` against the figures just recorded. The table below and runs/release_1_3.rst give that run's figures.

**Earlier releases.** Release 1.0 (020764c: `spc`, `spc_b`), 1.1 (49795a9: adds the compact levels) and 1.2 (0c85a67: adds the fast levels) are recorded in runs/release_1_0.rst, runs/release_1_1.rst and runs/release_1_2.rst. Their B levels count a write's wait only while it heads the queue, so a write queued behind another can wait more than four cycles, which the requirement does not allow; they are superseded by release 1.3's (runs/eco_b_wait.rst). The ECO of that rule runs at commit dc053fe. In release 1.3 the base levels came out with the figures of release 1.2's record (runs/release_1_2.rst), and the `--record` runs of the compact and fast bases left their rows of runs/signoff.csv unchanged.

## Targets and results

All six levels: release 1.3, at commit 7e254f0, from its one `make signoff` run and from `make clock-report` and `make leakage` on that run's databases with its parasitics (runs/release_1_3.rst).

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
| recorded figures | runs/signoff.csv | record check 18 of 18 | record check 18 of 18 | recorded, then record check 18 of 18 | recorded, then record check 18 of 18 | recorded, then record check 18 of 18 | recorded, then record check 18 of 18 | sign-off `record` |
| how it was signed off | one `make signoff` of one commit in a fresh clone, and `--release` | `--release` in the run | `--release` in the run | `--record` in the run, then `signoff run --release` | `--record` in the run, then `signoff run --release` | `--record` in the run, then `signoff run --release` | `--record` in the run, then `signoff run --release` | runs/release_1_3.rst |

Timing through the SRAMs uses the macro's typical view with 10% derates, so those paths are estimates, and so are the SRAM share of power and drop.

## Status

Closed:
- Specification, interface, integration notes and design review (doc/), protocol models (model/), RTL, testbench and reference model. The base RTL is frozen at b3efbe4 (runs/rtl_freeze.rst); the B revision is eco/spc_b.patch, in which each write's wait is counted from its acceptance.
- Constraints for `func` and `shift`, and the flow from RTL to a routed, filled GDS at full size for the three layouts. From the clock tree on, every stage is timed in both modes at SS and FF and stops on negative slack in either (runs/mode_check.rst).
- Hold repair at its cause (runs/hold_repair.rst), and the walker path's 15 ps between flows 41067bd and 5bbb12d traced to an over-repair in the old flow against a port budget counted from a register 14 ps late (runs/walker_path.rst).
- The B revision as a scripted ECO on each routed base (`make eco`): the acceptance history on four of the region's spare flops and the grant's compare (runs/eco_b_wait.rst), proved equivalent to the patched RTL's synthesis and to the patched RTL by sign-off.
- The compact outline: budget from the release's regions and channel tracks, outline on the 3.672m x 2.16m um grid at m = 49, first global route without overflow (runs/compact_floorplan.rst), register skew about 30 ps at SS with the SRAM lead kept by two root buffers (runs/compact_clock.rst), and the routed setup repaired by Vt on the extracted wires (runs/release_1_1.rst).
- The fast grade's slew at its cause: a 20% slew margin on the global route, derived from extracted against estimated slew, with repair rounds on the last global route, and the reset bypass timed at its shift bound in the repair sessions (runs/fast_layout.rst).
- Release 1.3 (runs/release_1_3.rst): one clean-clone `make signoff` of 7e254f0 built and signed off all six levels, `spc` and `spc_b` with `--release`, the compact and fast levels with `--record` and then `signoff run --release`. All 42 own checks passed in the same run: scan shift through the 17 chains of each routed netlist, the four-state reset check on each revision's RTL, the Vt mix, the floorplan and scan targets, the power feed points on each grid's M9 straps, the stage check's stop on a tightened bound, each level's timing models against its flat routed block, and each check's rejection of a bad input. `make model` passed whole at a181354 (all eleven runs gave their expected result); model/, rtl/, tb/ and eco/ have not changed since.
- The four-state reset check reads every bit of each control output at the RTL's width (`SHADOW_ENTRIES`) and fails on an Icarus port-width warning (runs/xprop_width.rst). The four-state check that releases 1.0 to 1.2 count as passed read 112 of the 128 replay flags.

Open:
- CI's time against its 20-minute aim: a clean-clone `CI=true HOME=<empty> .ci/run` of ab9a7e4 on the otherwise idle machine passed 16 of 16 in 876 s (14 min 36 s), one of a9860a8 in 858 s, and one of a384c11 beside the fast B ECO's route took 1,214 s (20 min 14 s), so CI beside heavy jobs can run past the aim.

Known weaknesses:
- Hold at FF is +6.4 ps on `spc_compact_b`, +7.0 ps on `spc_compact`, +7.7 ps on `spc_fast_b` and +8.0 to +8.4 ps on the others, against the 6 ps that the block leaves for a top's flat timing.
- `spc_b` keeps +29.8 ps in shift mode at SS against +38.9 ps on `spc`: the D gates of the four acceptance-history flops load the arbiter's reset net, which shift mode times at the reset bypass's bound.
- The B ECO's Vt step on the compact base swaps every region cell on a path within 10 ps of zero (94 cells) where fewer would meet the target. The step was not tuned.
- One control mutant survives in each level, the write queue's queue-full term (mutant 90). No input reaches it: the base revision writes the head at the first edge after acceptance and the B revision grants a head that has waited four cycles since its acceptance, so the queue never holds more than five (doc/specification.rst). Which members of the control set sign-off draws and sets aside by its rule has differed between runs of the same inputs (20 of 20 with mutant 90 set aside, 19 of 20 with it kept).
- The compact's worst functional path, the walker vector input into the write queue's parity, keeps 13.0 ps at SS after 12 cells were swapped to SLVT on the routed layout. Its input buffer and wire from the north pins take about 110 ps of the path (runs/walker_path.rst), and no floorplan change was tried for it.
- Leaf padding to balance the west and east registers did not converge (568 buffers for 1.5 ps) and was taken out. The compact's skew target is met by the smaller tree, not by a balancing step (runs/compact_clock.rst).
- The flow's stage check uses its own extraction, one RC corner for SS and FF, and reads hold a few ps better than sign-off.
- The timing models are corrected after `write_timing_model` for the SDC's derates and the reset bounds (doc/integration.rst), and output hold needs the margin that the notes state. The views have not been used in a top-level timing run; the block is flat, so flat timing across a hierarchy is the block's own timing.
- The fast grade: the B ECO's grant drives the write queue through the base's repair buffers, and the routed ECO needs 4 cells outside the region to take their SLVT twin in place. The global route's 20% slew margin rests on one base's comparison of estimated and extracted slew, and a scan flop's output net met it at 255.6 ps against 256 ps. Before the ECO the B grant keeps 87.9 ps on estimated wires on this base, against 213.5 ps on the second fast base: 74 ps of the difference is the slew round's second buffer in series on the grant's fan-out into the write queue, and the rest fewer SLVT cells on the path and a slower start register (runs/fast_layout.rst); why fewer of those cells are SLVT was not traced cell by cell.
- The edit route's retry (DRT-1231 in the first session, then a second session) has been tested only on a copy of the second fast base: no edit route inside `make` has met DRT-1231. In release 1.3 each of the three B ECOs routed its edit in one session and ended with no marker.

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
