Hold repair at its cause: scan order and margins
================================================

The signed-off layout of flow 41067bd carried 5,071 hold buffers, 4,978 of them from the clock stage and 93 from global route, about one for every scan flop and a tenth of the block's instances::

    [INFO RSZ-0046] Found 3718 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4978 hold buffers.

Cause
-----

We reran the clock stage of 41067bd up to the start of hold repair and read the hold slack of every scan flop's SI and D pin at FF, with the launch flop, both clock arrivals and whether the two flops share a leaf buffer (placement estimates, clock wires on M5, 20 ps margin as in repair).

=========================  ======  ============  ============  =========
pins                       count   under 20 ps   under 10 ps   negative
=========================  ======  ============  ============  =========
SI, same leaf as launch    2,911   1,251         0             0
SI, other leaf             2,851   2,043         564           398
D                          5,762   424           --            212
=========================  ======  ============  ============  =========

Two causes follow from the table.

* The margin. A shift path between flops on one leaf has about 19.6 ps of hold at FF with no skew (median of 4,497 SI pins within 2 ps of zero skew), because the SDFH clock-to-QN is short and the wire is about 2 um. The 20 ps repair margin sits just above that, so 3,294 of the 5,762 shift paths fell under it and got a buffer. The margin was set for the extraction shift of functional and port paths (the worst moved about 9 ps between the global-route estimate and extraction). A shift path between neighbours on one leaf does not move by that.
* The chain order. The chains were stitched before the tree in a serpentine through their strip, so half the neighbours sat on different leaves. Where the capture leaf was clocked 10 to 60 ps after the launch leaf, the path was negative (398 pins).

The tree's skew (68.9 ps over the registers at SS on the routed layout) enters only through the second cause. On the new clock stage's estimate the gated registers (2,944 behind the shadow group gates) arrive at 311.8 ps on average and the ungated ones (2,663) at 331.6 ps, and the ungated spread runs from 312 to 364 ps, the latest being the lookup and result pipeline registers near the west and east pins. Delaying the gated branches by 20 ps would take one buffer before each of the 16 group gates, and closing the ungated spread would need a rebuilt tree with a tighter sink clustering. Neither was tried, because the chain order takes the skew off the shift paths.

Fix
---

* ``flow/scan.tcl`` still cuts the flops into 16 strips of equal count and stitches them before the tree, so pins and balance stay. Once the tree is built, ``order_chains_by_clock`` stitches each chain again leaf by leaf, with the leaves in falling order of clock arrival and the flops of a leaf likewise, and keeps a synchronizer's first stage off the chain's end. A shift path then launches no earlier than it captures. It added 12.4 mm of scan wire over the 17 chains.
* ``flow/repair.tcl`` repairs every other path to the 20 ps margin with the SI pins set aside, then the shift paths to 10 ps.

Result
------

The clock stage of the rebuild (flow 5bbb12d, from a fresh clone)::

    scan chains ordered by clock arrival: 12399 um of scan wire added
    [INFO RSZ-0046] Found 416 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 767 hold buffers.
    [INFO RSZ-0046] Found 26 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 61 hold buffers.

The first pass is the functional one with the shift paths set aside, the second the shift paths at 10 ps. Global route then added 14 and 17, against 93 before. The sign-off figures below come from a whole sign-off run on the routed database of that rebuild, before the recorded run (every check passed but the record, whose figures had moved).

==================================  ====================  ====================
figure                              41067bd               5bbb12d
==================================  ====================  ====================
hold buffers, clock stage           4,978                 828
hold buffers, global route          93                    31
instances, flow count without fill  51,645                47,456
placed cells, sign-off count        47,427                43,238
cell area                           6,078.4 um2           5,775.5 um2
wire length                         338,245 um            349,980 um
setup at SS, func                   +34.9 ps              +19.4 ps
setup at SS, shift                  +24.2 ps              +38.9 ps
hold at FF, both modes              +7.8 ps               +8.4 ps
hold at TT                          +16.0 ps              +16.2 ps
power, workload at TT               60.4 mW               60.4 mW
==================================  ====================  ====================

* The worst hold at FF is now ``scan_ring_in`` into the first stage of the snapshot request synchronizer (+8.4 ps), a scan input into a flop that the ring chain starts on. A top that reads hold 4 to 6 ps worse than the block alone still leaves it positive. The previous worst, ``lookup1_sb_id[0]``, is no longer among the worst.
* The worst functional setup path is the same as before, a walker vector input through the write queue's parity tree, now at +19.4 ps. Why it lost 15 ps was not traced. It stays inside the bar, and the stage check read +0.8 ps for the functional mode at global route.
* The wire length grew by 11.7 mm, about the 12.4 mm of scan wire that the new chain order added.
* Shift mode gained 14.7 ps, since repair now sees the test-mode reset bypass (``runs/mode_check.rst``).

Not checked: the leaf-level skew was not reduced, and the cost of reducing it is an estimate from the clock stage, not a run.
