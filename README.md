# SPC: stage-two sub-page write-permission cache

The SPC answers three store lookups a cycle with PERMIT, FAULT, MISS, REPLAY or PARITY, at a fixed latency of five cycles, from a 4,096-slot store of 32-bit sub-page write vectors that a walker fills and invalidates. Its reconciler keeps a shadow of the store buffer's 128 entries, flags uncommitted stores that used a revoked sub-page for replay, and holds the walker's acknowledgment of an invalidate until the committed stores that used it have drained. It is one flat block per core in ASAP7 at 900 MHz (1.111 ns at SS, 0.63 V, 100 C), with 16 SRAM macros.

![routed SPC](runs/spc_final.png)

The routed layout is signed off: the whole sign-off run (`signoff run signoff/spc.toml`, both modes, SS, TT and FF, extracted parasitics) on the database that `make` builds at commit 41067bd, with the RTL frozen at b3efbe4 and the bench of 92c8407, ended **SIGNOFF PASS** with 29 checks passed and nothing pending. A second run with `--record` on a clean tree at 92c8407 gave the same figures and wrote runs/signoff.csv (runs/signoff_pass.rst, runs/signoff_pass.txt). Every figure below comes from that run unless the row says otherwise. The B revision's RTL change is written and passes its bench runs; its layout is not built yet.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 1.111 ns, 5% OCV, 33 ps uncertainty | slack >= 0 | +34.9 ps (func), +24.2 ps (shift) | sign-off run |
| hold at FF and TT, 8 ps uncertainty | slack >= 0 | +7.8 ps at FF, +16.0 ps at TT | sign-off run |
| lookup latency | 5 cycles | 5 cycles, every outcome | bench `+test=workload`, sign-off goals |
| lookups per cycle, no conflicts | 3.0 | 3.000 | bench `+test=workload`, sign-off goals |
| walker writes per cycle | 1.0 | 1.000 | bench `+test=workload`, sign-off goals |
| instances | about 48,000 | 51,645 standard cells without fill (47,427 in sign-off's count, without taps and tie cells), plus 16 macros | flow report and sign-off run |
| utilization at the floorplan | 52% | 52.85% (55.4% routed, without fill) | `scripts/check_floorplan.tcl` |
| aspect | 1.7 | 1.700 (die 198.288 x 116.64 um) | `scripts/check_floorplan.tcl`, sign-off run |
| SRAM clock lead at SS | 60 to 100 ps ahead of the register mean | 74.2 to 90.5 ps | `make clock-report` |
| clock pin slew at TT | 60 ps | 23.6 ps at registers, 36.2 ps at SRAMs | `make clock-report` |
| SLVT share | at most 28% | 0.35% (181 cells) | `scripts/check_vt.tcl` |
| static IR drop | 2% per rail | 0.98% VDD (6.8 mV), 0.82% VSS | sign-off run |
| slew, capacitance, fanout | Liberty limits | pass | sign-off run |
| DRC, LVS, routing | clean | 0 markers beyond a stock block, LVS clean, 0 router markers | sign-off run |
| coverage | 90% lines and branches | 100% and 100%, with the bypass path excluded | sign-off run |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | sign-off run |
| power, workload at TT | | 60.4 mW (42.7 mW in the macros) | sign-off run |

Timing through the SRAMs uses the macro's typical view with 10% derates, so those paths are estimates.

## Status

Closed:
- Specification, interface, integration notes and design review (doc/), protocol models (model/), RTL, testbench and reference model. The RTL is frozen at b3efbe4 (runs/rtl_freeze.rst), after the fix for findings V1 and V2 of the design review.
- Constraints for `func` and `shift`, and the flow from RTL to a routed, filled GDS at full size, with hand-off views (`make views`: abstract LEF, netlists, SPEF, SDC and a timing model for each corner).
- The whole sign-off run passes. Own checks pass: scan shift through all 17 chains on the routed netlist, four-state reset check, Vt mix, floorplan and scan targets, power feed points on the M9 straps, and each check's rejection of a bad input.

Open:
- The B revision: its RTL change (eco/spc_b.patch, `make eco-rtl`) passes the 12 bench runs with `+revision=b` at 100% line and branch coverage and runs in CI (runs/eco_b_rtl.rst). The ECO script on the routed base database, its proof against the patched RTL and the sign-off of `signoff/spc_b.toml` are not done.
- The hand-off views were written but not used in a top-level timing run.

Known weaknesses:
- Three mutants survive: a pending bit left set beside a member bit (no port reads it), the write queue's queue-full term (unreachable in the base revision), and the ring node's configuration-dirty flag held at 1 (a resend of the same value changes no state that we found at a port).
- The worst setup path in shift mode is the test-mode reset bypass from `rst_n` into an SRAM address pin (+24.2 ps against a 1.111 ns bound). The flow repairs with the functional constraints, where `test_mode` is 0, so it does not see that path.
- 5,000 hold buffers, most of them on scan shift paths, take the cell count about 8% over the planned 48,000.

The block is flat, so flat timing across a hierarchy is the block's own timing.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench and reference model |
| model/ | Murphi models of the reconciliation protocol |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Tcl flow on Yosys and OpenROAD, one file per stage |
| scripts/ | the project's own checks and the CI driver |
| tests/ | the four-state reset check |
| signoff/ | sign-off configurations (spc and spc_b), locked limits and open items |
| eco/ | the B revision's RTL change as a patch |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, layout pictures |

## Use

Tools: Yosys (with read_slang), OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. `make model` needs Debian's rumur.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into build/spc/ |
| `make route gds` | clock tree, routing, fill and GDS |
| `make eco-rtl` | the B revision's RTL: eco/spc_b.patch applied to a copy in build/spc_b/rtl |
| `make views` | hand-off views of the routed block, one corner a session |
| `make signoff` | the whole sign-off run and the own checks on a full rebuild (hours, outside CI) |
| `make clock-report` | insertion, skew and SRAM clock lead at SS, TT and FF after `make signoff` |
| `make check-scan` | scan shift simulation of the routed netlist through every chain |
| `make ci` | the CI run: `signoff run --only lock,design,bench,coverage,mutants,goals`, the same function checks of the B revision, the flow through global placement with its checks, `signoff run --early` and the own checks |
| `make check-xprop` | four-state simulation in Icarus: no control output unknown after reset |
| `make model` | the Murphi models (outside CI) |

The test command is `make ci`, which `.ci/run` calls.
