Walker path into the parity bits: 15 ps between 41067bd and 5bbb12d
===================================================================

The worst functional setup path at SS runs from a walker vector input through the write queue's parity tree into an ``entry_parity`` flop. It signed off at +34.9 ps with the flow of 41067bd and at +19.4 ps with the flow of 5bbb12d. Both were built again from empty build folders with ``make route``, the old one in a worktree of 41067bd, and the path was timed on every stage's database of each with ``scripts/path_stages.tcl``.

Cause
-----

The path did not get slower. The old flow repaired it harder after global route, against a port budget that counted from the wrong register.

In 41067bd, ``flow/route.tcl`` opened the clock stage's database with ``open_stage``, which reads the SDC before any parasitics are set. The register that ``at_mean_arrival`` picked there as the walker inputs' reference was ``u_read_mux.select[11]``, which the global-route estimate then clocked at 327.2 ps, 12 to 14 ps after the registers nearest the mean. Repair saw the walker path at -31.0 ps. It sized the OR3 that fans ``new_parity`` out to the entry multiplexers up from x1 to x2 and the inverter behind it from x1 to x2, both as SLVT. Since 2ba6fab the SDC is read after ``estimate_parasitics -global_routing`` and the reference is a register near the mean. Repair saw -19.7 ps and stopped after sizing the inverter up, as LVT, leaving the OR3 at x1.

From the old flow's ``5_global_route_first.setup.rpt``::

                   18.8    0.4  327.2 ^ u_read_mux.select[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         555.0  882.2 v input external delay
        4    6.8   71.3   59.2 1282.4 v _73771_/Y (OR3x1_ASAP7_75t_L)
                                -31.0   slack (VIOLATED)

and from the current flow's::

                   23.0    1.5  313.6 ^ u_reconciler.g_group[15].u_group.g_entry[7].u_entry.slot[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                         555.0  868.6 v input external delay
                                -19.7   slack (VIOLATED)

After repair, ``5_global_route.setup.rpt`` reads the reference at 330.0 ps and the path at +3.3 ps in the old build, against 313.1 ps and +2.7 ps in the current one. Both repairs closed the path to about +3 ps in their own view. Timed at SS alone, as sign-off times it, both databases put the reference at 315.5 ps. The old repair had therefore worked to a budget 14.5 ps too tight and the current one to a budget 2.4 ps too loose. With the 0.6 ps between their end points, that makes the 17.5 ps seen at global route. Extraction then gave the current path 2.0 ps more than the old one (+19.1 ps against +17.1 ps), which leaves the 15.5 ps at sign-off.

Slack by stage
--------------

Worst walker path into the parity bits at SS. The placed stage has ideal clocks and no port buffers. The routed stage uses the slew stage's extraction and, separately, the SPEF of a ``signoff run --only slack`` on the same database. The two gave the same figures to 0.1 ps.

==================  =========  =========  ========================================
stage               41067bd    current    note
==================  =========  =========  ========================================
3_place             +63.3 ps   +63.3 ps   databases byte for byte the same
4_cts               +3.7 ps    +3.9 ps    same cells on the path
5_global_route      +17.8 ps   +0.3 ps    OR3 and inverter sized differently
6_final             +34.9 ps   +19.4 ps   same as sign-off
sign-off, func SS   +34.9 ps   +19.4 ps   ``--only slack``, 36 of 36 items pass
==================  =========  =========  ========================================

Where the 15 ps is
------------------

The routed path, part by part. The two builds end at different bits: ``walker_req_vector[0]`` into ``entry_parity[3]`` in 41067bd and ``walker_req_vector[13]`` into ``entry_parity[6]`` now. Figures are rounded to 0.1 ps.

==========================================  =========  =========  ============
part                                        41067bd    current    slack moved
==========================================  =========  =========  ============
launch reference arrival, late              284.2 ps   284.7 ps
capture clock arrival, early                255.5 ps   255.0 ps
capture less reference                      -28.7 ps   -29.7 ps   -1.0 ps
port and input buffer (BUFx2)               46.9 ps    46.7 ps    +0.2 ps
input buffer output wire                    63.9 ps    64.9 ps    -1.0 ps
parity tree, 4 levels                       184.1 ps   177.7 ps   +6.4 ps
select logic (OR3, INV, AO221, wires)       139.7 ps   159.9 ps   -20.2 ps
setup time                                  24.7 ps    24.8 ps    -0.1 ps
data path after the 555 ps budget           434.6 ps   449.1 ps   -14.5 ps
slack                                       +34.9 ps   +19.4 ps   -15.5 ps
==========================================  =========  =========  ============

The select logic carries all of it and more. Most of that is in two cells:

=====================  ==========================  ==========================
cell                   41067bd                     current
=====================  ==========================  ==========================
``_73771_`` (OR3)      OR3x2_SL, 44.5 ps, 45 ps    OR3x1_SL, 50.6 ps, 70 ps
``_73772_`` (INV)      INVx2_SL, 23.3 ps, 36 ps    INVx2_L, 34.2 ps, 48 ps
=====================  ==========================  ==========================

Delay and output slew at SS on the routed databases. Both builds came out of the clock stage with OR3x1_L and INVx1_SL. The AO221 and the wires of the select logic make up the last 3.3 ps.

The other suspects moved little or nothing:

* The input buffer is the same BUFx2 at the north edge (y = 114 um) in both, with 9 loads. Its net runs 119.0 um (41067bd) and 134.0 um (current) to the entry multiplexers and the first XOR at y = 46 to 65 um, mostly on M2 and M3, and puts 223 to 228 ps of slew on that XOR.
* The parity tree is 4 levels on the path, out of a 16-leaf cone, in both. The 6.4 ps is the difference between the two leaves that the worst bit enters.
* The clock terms differ by 1.0 ps. The register mean at SS is 266.5 ps and 267.1 ps.
* The scan order does not reach this path, which launches at a port. The capture flop's QN net holds a hold buffer and two gates over 5.3 um in 41067bd, and the SI of ``entry_vector[198]`` and two gates over 2.4 um now. No hold buffer lies on the path in either build.

Fix
---

Nothing needs fixing in the current flow. +19.4 ps is what the path has when repair works against the budget that sign-off applies, and the old +34.9 ps came from an over-repair that the flow no longer makes. The change that moved the figure is 2ba6fab's constraint order in ``flow/route.tcl``, not the scan order or the hold margins of the same commit.

If the path needs margin, the measured difference points to the cheapest step. OR3x2 at ``_73771_`` was worth about 6 ps in its own delay and 11 ps in the inverter behind it, part of the latter from the inverter's SLVT. Resizing that instance after global route would do it, but it was not tried.

For the compact layout, which rebuilds the floorplan and the clock tree, we would carry over the following.

* Keep the constraint order of the current ``flow/route.tcl`` and ``flow/cts.tcl``. Each stage reads the SDC only after its clock nets have parasitics. A flow that reads it in ``open_stage`` again will over-repair or under-repair every port path by the error in its reference register.
* Place the walker input buffers near the write queue, or add a repeater there. About 110 ps of the 449 ps after the budget is the BUFx2 and its wire from the north pins, and its slow edge also costs the first XOR 64 to 75 ps against 32 to 41 ps for the other three levels. A floorplan that brings the write queue to the north edge gets the same result.
* Do not expect the clock figure to carry over. Capture less reference is -29 to -32 ps at every stage from the tree on, and the nominal skew between the two registers is only 2 to 3 ps. The rest is the 5% early and late derates on 255 to 285 ps of insertion delay, with no reconvergence credit for the shared trunk (the report shows 0.0). This estimate comes from the reports, not from a run. A shorter tree should give back roughly 1 ps for every 10 ps of insertion delay.
* The chain order by clock arrival and the split hold margins can be carried over for hold. They do not affect this path.

How it was run
--------------

::

    PATH_DATABASE=build/spc/<stage>.odb openroad -no_init -exit scripts/path_stages.tcl
    PATH_DATABASE=build/spc/6_final.odb PATH_SPEF=<sign-off out>/parasitics/SS.spef openroad -no_init -exit scripts/path_stages.tcl
    signoff run signoff/spc.toml --only slack -j 4 --out <folder> -D database=build/spc/6_final.odb

The script loads SS only, as sign-off does. With FF loaded as well (``PATH_CORNERS="SS FF"``), the reference register is the one nearest the mean at both corners, and the routed path reads 17.3 ps, which is the flow's own stage check figure. The old build's sign-off run used its own ``signoff/spc.toml`` from the 41067bd worktree, which has no ``database`` entry, so the default build folder was read.

Not run or not checked
----------------------

* Only setup in func at SS was traced. The sign-off slack runs covered every mode and corner and passed on both builds, but the walker path's hold and its shift-mode figures were not examined.
* We did not rerun the old reference pick without parasitics. The register and its 327.2 ps come from the old flow's own report.
* No fix was tried. Neither the OR3 sizing nor a buffer move nor a change to the tree was run.
* The global-route databases hold no guides, so the wire lengths at that stage are half perimeters, not routed lengths. The placed stage compares only the netlist and placement, since clocks are ideal and the port buffers come in at the clock stage.
* Both sign-off runs were ``--only slack``. No whole sign-off was run on either build.
