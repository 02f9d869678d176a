# SPC: stage-two sub-page write-permission cache

The SPC answers three store lookups a cycle with PERMIT, FAULT, MISS, REPLAY or PARITY, at a fixed latency of five cycles, from a 4,096-slot store of 32-bit sub-page write vectors that a walker fills and invalidates. Its reconciler keeps a shadow of the store buffer's 128 entries, flags uncommitted stores that used a revoked sub-page for replay, and holds the walker's acknowledgment of an invalidate until the committed stores that used it have drained. It is one flat block per core in ASAP7 at 900 MHz (1.111 ns at SS, 0.63 V, 100 C), with 16 SRAM macros. Two revisions are delivered: the base `spc`, and `spc_b`, whose walker write yields its bank to lookups unless the write queue holds six or more entries or the write has waited four cycles. `spc_b` is a functional ECO on the routed base database.

![routed SPC](runs/spc_final.png)

**Release 1.0**, at commit 020764c. In a fresh clone of that commit with an empty build folder, one uninterrupted `make signoff SIGNOFF_FLAGS=--record` built the base from RTL and the B ECO to GDS, wrote the views of both, and ended **SIGNOFF PASS** for `spc` and for `spc_b`, with all 17 own checks passing (1 hour 54 minutes). `signoff run --release` then passed on each (runs/release_1_0.rst). The recorded figures (runs/signoff.csv) came out identical to those of the earlier runs of the same build inputs. Later commits change only this README and the release record. Every figure below comes from those runs unless the row says otherwise.

**Compact derivative, in progress.** `spc_compact` and `spc_compact_b` lay the same netlist out again in a 179.928 x 105.84 um outline (19,043.6 um2, 82.3% of the release), with their settings in flow/spc_compact.tcl (`make CONFIG=spc_compact ...`). The outline was fixed at its first global route, which had no overflow and timed within a few ps of the release's (runs/compact_floorplan.rst). Its clock tree is in runs/compact_clock.rst. It is not signed off yet.

## Targets and results

| target | limit | spc | spc_b | source |
|---|---|---|---|---|
| setup at SS, 1.111 ns, 5% OCV, 33 ps uncertainty | slack >= 0 | +19.4 ps func, +38.9 ps shift | +19.2 ps func, +39.0 ps shift | sign-off run |
| hold at FF and TT, 8 ps uncertainty | slack >= 0, and 6 ps at FF inside the block | +8.4 ps at FF, +16.2 ps at TT | +8.3 ps at FF, +16.1 ps at TT | sign-off run |
| lookup latency | 5 cycles | 5 cycles, every outcome | 5 cycles, every outcome | bench `+test=workload`, sign-off goals |
| lookups per cycle, no conflicts | 3.0 | 3.000 | 3.000 | bench `+test=workload`, sign-off goals |
| walker writes per cycle | 1.0 | 1.000 | 1.000 | bench `+test=workload`, sign-off goals |
| instances | about 48,000 | 47,456 standard cells without fill (43,238 in sign-off's count, without taps and tie cells), plus 16 macros | 47,473 (43,255), plus 16 macros | `scripts/check_vt.tcl`, sign-off run |
| ECO size | at most 150 cells added, moves only in the bank-arbitration region | | 17 added, 15 spares used, 37 resized, 20 moved, all in the region | sign-off `frozen`, goal `cells_added` |
| outline | die 23,128.0 to 23,128.7 um2 | 23,128.3 um2 (198.288 x 116.64 um, aspect 1.700) | the same | sign-off goal `die_area_um2`, `scripts/check_floorplan.tcl` |
| utilization at the floorplan | 52% | 52.85% (54.05% routed, without fill) | 52.85% (54.08% routed) | `scripts/check_floorplan.tcl` |
| SRAM clock lead at SS | 60 to 100 ps ahead of the register mean | 74.6 to 90.4 ps | the base's tree, unchanged | `make clock-report` |
| clock pin slew at TT | 60 ps | 23.9 ps at registers, 36.2 ps at SRAMs | the same | `make clock-report` |
| SLVT share | at most 28% | 0.37% (177 cells) | 0.37% (177 cells) | `scripts/check_vt.tcl` |
| static IR drop | 2% per rail | 0.98% VDD (6.8 mV), 0.86% VSS | 0.98% VDD, 0.86% VSS | sign-off run |
| slew, capacitance, fanout | Liberty limits | pass | pass | sign-off run |
| DRC, LVS, routing | clean | 0 markers beyond a stock block, LVS clean, 0 router markers | the same | sign-off run |
| equivalence | netlist to synthesis and to RTL | pass | pass, against the patched RTL and its synthesis | sign-off `equiv`, `rtl` |
| coverage | 90% lines and branches | 100% and 100%, with the bypass path excluded | 100% and 100%, nothing excluded | sign-off run |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 20 of 20 | sign-off run |
| power, workload at TT | | 60.4 mW (42.7 mW in the macros) | 60.4 mW | sign-off run |

Timing through the SRAMs uses the macro's typical view with 10% derates, so those paths are estimates, and so are the SRAM share of power and drop.

## Status

Closed:
- Specification, interface, integration notes and design review (doc/), protocol models (model/), RTL, testbench and reference model. The RTL is frozen at b3efbe4 (runs/rtl_freeze.rst).
- Constraints for `func` and `shift`, and the flow from RTL to a routed, filled GDS at full size. From the clock tree on, every stage is timed in both modes at SS and FF and stops on negative slack in either (runs/mode_check.rst).
- Hold repair at its cause: the scan chains are stitched again by clock arrival once the tree is built, and shift paths are repaired to a margin of their own. The hold buffers fell from 5,071 to 859 (runs/hold_repair.rst).
- The B revision as a scripted ECO on the routed base (`make eco`, runs/eco_b.rst): 17 cells added and 15 spares used, nothing moved outside the bank-arbitration region, clock tree untouched, proved equivalent to the patched RTL's synthesis and to the patched RTL.
- Hand-off views of both revisions (`make views-all`): GDS, abstract LEF, Liberty for SS, TT and FF, netlists with and without supplies, SPEF, SDC for both modes and the pin order, with a check of each timing model against the flat routed block (doc/integration.rst).
- The whole sign-off run passes on both revisions, and so do the own checks: scan shift through all 17 chains on the routed netlist, the four-state reset check, the Vt mix, the floorplan and scan targets, the power feed points on the M9 straps, the stage check's stop on a tightened bound, the timing models against the flat block, and each check's rejection of a bad input.

Open: nothing is pending in signoff/pending.

Known weaknesses:
- One control mutant survives in the base, the write queue's queue-full term (mutant 90). No input reaches it, because the base revision writes the head at the first edge after acceptance and the B revision grants the head whenever six entries are queued, so the queue never holds seven (doc/specification.rst). In the B revision's run of release 1.0 the sign-off set the same mutant aside by its rule, without proof, and drew another, so it did not die there either: that run neither caught it nor counted it.
- The worst functional setup path, a walker vector input through the write queue's parity tree, lost 15 ps in the rebuild that removed the hold buffers (+34.9 to +19.4 ps), and the cause was not traced.
- The flow's stage check uses its own extraction, one RC corner for SS and FF, and reads hold a few ps better than sign-off.
- The leaf-level clock skew (about 69 ps over the registers at SS) was not reduced. The chain order takes it off the shift paths, but functional hold still sees it.
- The timing models are corrected after `write_timing_model` for the SDC's derates and the reset bounds (doc/integration.rst), and output hold needs the margin that the notes state.
- The views have not been used in a top-level timing run. The block is flat, so flat timing across a hierarchy is the block's own timing.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench and reference model |
| model/ | Murphi models of the reconciliation protocol |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Tcl flow on Yosys and OpenROAD, one file per stage, the stage check, the B ECO and the views |
| scripts/ | the project's own checks, the sign-off driver and the CI driver |
| tests/ | the scan shift and four-state reset checks |
| signoff/ | sign-off configurations (spc and spc_b), locked limits and open items |
| eco/ | the B revision's RTL change as a patch |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, layout pictures |

## Use

Tools: Yosys (with read_slang), OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. `make eco-rtl` needs `patch`, and `make model` needs Debian's rumur.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into build/spc/ |
| `make route gds` | clock tree, routing, fill and GDS, each stage timed in both modes |
| `make eco-rtl` | the B revision's RTL: eco/spc_b.patch applied to a copy in build/spc_b/rtl |
| `make eco-synth eco` | the B netlist from the patched RTL, and the B layout as an ECO on build/spc/6_final.odb |
| `make views-all` | hand-off views of both revisions, one corner a session, and the pin orders compared |
| `make signoff` | both revisions rebuilt, signed off and checked (hours, outside CI); `SIGNOFF_FLAGS=--record` records the figures |
| `make check-views` | each timing model against the flat routed block (`check-views-b` for spc_b) |
| `make clock-report` | insertion, skew and SRAM clock lead at SS, TT and FF after `make signoff` |
| `make eco-timing` | the write grant's slack on the base and on the B layout, with sign-off's extracted wires |
| `make check-scan` | scan shift simulation of the routed netlist through every chain |
| `make check-xprop` | four-state simulation in Icarus: no control output unknown after reset |
| `make ci` | the CI run: `signoff run --only lock,design,bench,coverage,mutants,goals` on both revisions, the flow through global placement with its checks, `signoff run --early` and the own checks |
| `make model` | the Murphi models (outside CI) |

The test command is `make ci`, which `.ci/run` calls.
