B revision layout ECO
=====================

This record is of the B ECO up to commit dc053fe, whose arbiter counted only the refusals of the present head; runs/eco_b_wait.rst records the ECO that counts each write's wait from its acceptance, which replaced it. In the ECO recorded here, the B revision's write grant yields to lookups of the head's bank unless the queue holds six or more entries or the head has been refused four times. Its layout is a functional ECO on the routed base database, inside the bank-arbitration region, with the base's clock tree left as it is. This record is of the run on the rebuilt base of the release (flow 5bbb12d, ECO at 2640b57), from a fresh clone, followed by the whole sign-off run of ``signoff/spc_b.toml``.

Commands::

    make eco-synth eco
    make signoff SIGNOFF_FLAGS=--record
    make eco-timing

Patch
-----

``flow/eco_b.tcl`` finds its connection points from the arbiter's ports, not from the flow's instance numbers. The grant driver is the gate that every bank write enable's AOI21 reads, and each bank's head match and "no lookup" term come from the cones of ``bank_write[b]`` and ``bank_read[b]``. Every net that it takes is checked by evaluating its cone against the expected function of the port nets (``flow/eco_query.tcl``). On the rebuilt base, bank 4's read gate splits its request terms, so that bank gets an AND3 of the three per-port terms.

* The old AND of queue count and clearing stays and becomes ``head_pending``.
* The new grant is an OA31: the three yield terms OR-ed, AND-ed with ``head_pending``. The bank match takes an AOI22 and a NAND3 into it, and queue depth and refusal count join at the third NAND3.
* The final gate is built three times. One copy drives the write queue alone, since its path on into the entries is the longest, one drives the bank write enables, and one the blocked terms.
* ``head_refusals`` sits on three of the four spare scan flops, chosen by shared clock leaf. SDFHx1 has only QN, so the counter logic reads each bit inverted. Scan input, enable and chain connections stay as they were.

Synthesis had folded the grant into each bank's blocked term as ``clearing || (queue_count != 0 && head bank)``, so 16 gates read the queue count beside the grant. The first patch left them alone, and equiv failed on 115 registers and 144 SRAM inputs downstream of ``bank_read`` (pointers, read-mux selects, clock gates, ``granted2``). The queue count reaches the arbiter only through the grant, so each of those gates now takes the new grant in its place.

==========================  =====  ==============================================
cells                       count  kinds
==========================  =====  ==============================================
added                       17     AOI22 8, NAND3 3, OA31 3, AOI211, NOR3, XOR2
spares taken                15     SDFH 3, NOR2 5, INV 3, AND3 2, XOR2 2
resized                     37     arbiter gates on the grant cone, one step up
moved                       20     resized cells, by legalization in the region
removed                     0      no tie cell lost all its loads
nets rerouted               301    sign-off's count, against the base's wires
==========================  =====  ==============================================

The counts are sign-off's ``frozen`` figures. The script resized 40 cells, four of them its own new cells or taken spares, where sign-off counts 37 resized cells of the base; the difference of one was not traced. The script destroyed the wires of 158 nets, those of every new, taken or resized cell. The router then moved wires on 301 nets in all, the others being neighbours that it pushed aside. The 10,832 fill cells of the region were removed before the edits, and 10,663 were placed again after routing. Legalization moved only the new and resized cells, with every other cell locked.

Routing
-------

``global_route -start_incremental`` and ``-end_incremental`` around the edits gave the touched nets new guides, and ``detailed_route`` ran with every net's guides, as an incremental route does. It started from 330 violations and ended with none, in 18 minutes on 8 threads at 18.2 GB (peak 20.6 GB)::

    [INFO DRT-0199]   Number of violations = 330.
    [INFO DRT-0199]   Number of violations = 141.
    [INFO DRT-0199]   Number of violations = 139.
    [INFO DRT-0199]   Number of violations = 0.

No pin lost its access point (DRT-1231), so the second route that the script keeps for that case did not run. A first attempt kept guides only on the patched nets, and its router was stopped at 90% of its first pass with 329 violations, so that approach was dropped. ``make eco`` took 24 minutes in all.

Grant timing
------------

Before routing, on placement estimates for both sides (``estimate_parasitics -placement``), the worst path through any copy of the grant, in ps:

=====  ======  =============  ============  ============  ===========
mode   corner  setup, base    setup, ECO    hold, base    hold, ECO
=====  ======  =============  ============  ============  ===========
func   SS      +103.6         +33.3         +289.8        +241.1
func   FF      +575.3         +519.2        +117.6        +103.1
shift  SS      +8992.6        +8922.3       +289.8        +241.1
shift  FF      +9464.3        +9408.2       +117.6        +103.1
=====  ======  =============  ============  ============  ===========

The base's worst grant path ran from the queue count into the write queue's entries. The ECO's runs from a write-queue slot register through the lookup side's bank match into the arbiter's pointer registers, because the head's match now waits for the lookups' requests. Splitting the final gate three ways and sizing the region's gates up one step is what kept it positive. The shift figures are against the 10 ns shift clock.

With sign-off's extracted parasitics of each layout (``make eco-timing``, the SS and FF extractions read for their corners, with the SDC's derates):

=====  ======  =============  ============  ============  ===========
mode   corner  setup, base    setup, ECO    hold, base    hold, ECO
=====  ======  =============  ============  ============  ===========
func   SS      +62.9          +21.8         +306.0        +247.2
func   FF      +544.1         +501.6        +154.6        +123.1
shift  SS      +8951.9        +8910.8       +306.0        +247.2
shift  FF      +9433.1        +9390.6       +154.6        +123.1
=====  ======  =============  ============  ============  ===========

The grant lost 41 ps of setup at SS against the base (70 ps on the estimates) and keeps +21.8 ps. It is not the block's worst path, which stays the walker input into the write queue's parity tree in both revisions.

The routed patch was extracted in a session of its own and both modes were timed on it (``flow/eco_check.tcl``)::

    modes: stage=6_final mode=func setup_SS_ps=17.1 hold_SS_ps=29.3 setup_FF_ps=228.3 hold_FF_ps=8.3
    modes: stage=6_final mode=shift setup_SS_ps=36.9 hold_SS_ps=29.3 setup_FF_ps=502.9 hold_FF_ps=8.3

Sign-off
--------

The whole sign-off run of ``signoff/spc_b.toml`` (both modes, SS, TT and FF, extracted parasitics) on this layout is in runs/release_1_0.rst. ``equiv`` compares the ECO's netlist with ``build/spc_b/1_synth.v``, the patched RTL through the base's synthesis script, and ``rtl`` with the patched RTL. ``[frozen]`` keeps ports, pins, pin order, outline, clock tree and placement against ``build/spc/6_final.odb``, with the arbiter's cells and the spares excepted, and found 0 changes outside them.

==============================  ====================  ====================
figure                          spc                   spc_b
==============================  ====================  ====================
setup at SS, func               +19.4 ps              +19.2 ps
setup at SS, shift              +38.9 ps              +39.0 ps
hold at FF, both modes          +8.4 ps               +8.3 ps
placed cells, sign-off count    43,238                43,255
cell area                       5,775.5 um2           5,780.5 um2
wire length                     349,980 um            350,244 um
==============================  ====================  ====================

Pictures
--------

The region is outlined, and spares and new cells are marked in green, on the routed base and on the routed B layout (``make image-eco``). ``make image-eco`` has since redrawn the B picture from the ECO of runs/eco_b_wait.rst; the base picture came out byte for byte as before.

.. image:: eco_b_region_base.png

.. image:: eco_b_region_eco.png

Not run: a timing run of the B views at a top. The shift-mode figures of the grant on placement estimates count from the 10 ns shift clock and say little. The reset-bypass path that binds shift mode does not pass through the grant.
