B revision layout ECO (draft)
=============================

The B revision's write grant yields to lookups of the head's bank unless the queue holds six or more entries or the head has been refused four times. We build its layout as a functional ECO on the routed base database, inside the bank-arbitration region, with the base's clock tree left as it is. This draft records the first runs on the previous routed base (``/var/cache/spc-base-prev``, the database of the signed-off run). The patch is placed and proved, but the layout is not routed yet.

Commands::

    make eco-synth
    make eco ECO_BASE=/var/cache/spc-base-prev
    signoff run signoff/spc_b.toml --only equiv,rtl,frozen -D base=/var/cache/spc-base-prev --out build/eco_check

The check ran on the patched placement (``build/spc_b/5_eco_place.odb``, written before routing) through a copy of ``signoff/spc_b.toml`` whose ``files.odb`` named that database.

Patch
-----

``flow/eco_b.tcl`` finds its connection points from the arbiter's ports, not from the flow's instance numbers. The grant driver is the gate that every bank write enable's AOI21 reads, and each bank's head match and "no lookup" term come from the cones of ``bank_write[b]`` and ``bank_read[b]``. Every net that it takes is checked by evaluating its cone against the expected function of the port nets (``flow/eco_query.tcl``). Bank 4's read gate splits its request terms, so that bank gets an AND3 of the three per-port terms.

* The old AND of queue count and clearing stays and becomes ``head_pending``.
* The new grant is an OA31: the three yield terms OR-ed, AND-ed with ``head_pending``. The bank match takes an AOI22 and a NAND3 into it, and queue depth and refusal count join at the third NAND3.
* The final gate is built three times. One copy drives the write queue alone, since its path on into the entries is the longest, one drives the bank write enables, and one the blocked terms.
* ``head_refusals`` sits on three of the four spare scan flops, chosen by shared clock leaf. SDFHx1 has only QN, so the counter logic reads each bit inverted. Scan input, enable and chain connections stay as they were.

Synthesis had folded the grant into each bank's blocked term as ``clearing || (queue_count != 0 && head bank)``, so 16 gates read the queue count beside the grant. The first patch left them alone, and equiv failed on 115 registers and 144 SRAM inputs downstream of ``bank_read`` (pointers, read-mux selects, clock gates, ``granted2``). The queue count reaches the arbiter only through the grant, so each of those gates now takes the new grant in its place.

========================  =====  ==============================================
cells                     count  kinds
========================  =====  ==============================================
added                     17     AOI22 8, NAND3 3, OA31 3, AOI211, NOR3, XOR2
spares taken              15     SDFH 3, NOR2 5, INV 3, AND3 2, XOR2 2
resized (sign-off count)  35     arbiter gates on the grant cone, one step up
moved (sign-off count)    18     resized cells, by legalization in the region
removed                   0      no tie cell lost all its loads
nets rerouted (planned)   153    every net of a new, taken or resized cell
========================  =====  ==============================================

The region's 10,821 fill cells were removed before the edits. Legalization moved only the new and resized cells (15.3 um in all, 1.6 um at most), with every other cell locked.

Grant timing
------------

Both sides use placement estimates (``estimate_parasitics -placement``), since the patch's nets have no extracted wires before routing. The worst path through any grant copy, in ps:

=====  ======  =============  ============  ============  ===========
mode   corner  setup, base    setup, ECO    hold, base    hold, ECO
=====  ======  =============  ============  ============  ===========
func   SS      +104.0         +47.5         +288.3        +242.2
func   FF      +575.5         +525.5        +117.2        +102.7
shift  SS      +8993.0        +8936.5       +297.0        +242.2
shift  FF      +9464.5        +9414.5       +150.5        +113.9
=====  ======  =============  ============  ============  ===========

On the base with sign-off's extracted SS parasitics the same path read +62.6 ps, 41 ps under the estimate, so the ECO's +47.5 ps may come out near zero once routed. The worst paths now start at ``u_lookup_in.valid[0]`` and run through a bank's request term and the grant into ``u_bank_arbiter.pointer[44]`` (+47.5 ps) and ``u_write_queue.entry_vector[187]`` (+64.7 ps). The lookup side reaches the head match at about 620 ps, with the queue count, so the match must cross two gates ahead of the final one. The first mapping (a NAND and NOR tree into one AND3x2) read -73.0 ps. Splitting the final gate and sizing 35 region gates up one step gave +47.5 ps. Design-wide slack on the same estimates stayed at +2.1 ps setup and +0.7 ps hold, as on the base.

Checks
------

On the patched placement:

* equiv: pass, 6 of 6, against ``build/spc_b/1_synth.v`` (``scan_en`` held at 0).
* rtl: pass, 6 of 6.
* frozen: pass, 7 of 7. Placement passed only with ``except``: without it, the check failed on the 18 moved cells (for example ``u_bank_arbiter._0891_ (was 62.208 58.86 R0, is 62.208 58.59 MX)``). The clock tree showed 0 changes.

The base netlist from ``flow/synth.tcl`` with no ``RTL_DIR`` is byte-identical to the base's ``1_synth.v`` (cmp), and ``make eco-synth`` gives the same B netlist as a run by hand.

Routing (open)
--------------

Detailed routing has not finished. With every guide kept, track assignment covered the whole block's guides (220,459 vertical wires) and the router held 17.8 GB at 30% of its first pass, so we stopped it. With guides kept only on the 153 patched nets, track assignment took 1,128 wires, but memory grew the same way (13.8 GB at 20%, 18.1 GB at 90%). Pin access took 5 minutes on 3 threads. The first pass reported 329 violations at 90% when we stopped it, because the machine's free memory had fallen to 7 GB. We have not looked at the violations. A likely cause is that the patch's cells sit where fill was, under wires of untouched nets that cannot move without guides.

Not done: routed timing (``make eco-timing``), fill, GDS, and the routing, timing, DRC and LVS checks. ``build/spc_b/6_final.odb`` does not exist.

Pictures
--------

The region is outlined, spares and new cells are green. The ECO picture is the patched placement before routing.

.. image:: eco_b_region_base.png

.. image:: eco_b_region_eco.png

Generated by ``flow/image.py`` with the window ``43,42,68,75`` and the prefixes ``spare_`` (base) and ``eco_b_,spare_`` (ECO).
