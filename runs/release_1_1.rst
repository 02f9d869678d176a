Release 1.1 attempt: four levels from one make signoff
======================================================

Release 1.1 adds the compact outline, ``spc_compact`` and its B revision ``spc_compact_b``, beside the release's ``spc`` and ``spc_b``. It was to come from one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone, followed by ``signoff run --release`` on each level. That run did not complete, and release 1.1 is not made. This record gives what ran, what stopped it and how each level was then signed off.

The run
-------

A fresh clone of 9bef441, build/ a link to a new empty folder under /var/cache, started ``make signoff SIGNOFF_FLAGS=--record`` at 21:38. The release built on cores 7 to 14 and the compact outline on cores 0 to 6, side by side. Both came through synthesis, placement, the clock tree and global route with the stage figures of the earlier runs of the same inputs, to the decimal.

Two faults stopped it.

* The compact layout's routed stage check failed in the functional mode at SS::

      modes: stage=6_final mode=func setup_SS_ps=-3.3 hold_SS_ps=28.0 setup_FF_ps=220.0 hold_FF_ps=7.2
      FAIL 6_final func: negative slack (setup at SS)

  The failing path is the walker vector input into the write queue's parity, the release's worst path (runs/walker_path.rst), which had +1.9 ps at global route and lost 5.2 ps to extraction. The release's own path gained 16.5 ps there.
* Under ``make -j2``, each layout's make took its goals (GDS, ECO, views) in parallel. The views goal built the layout through its own sub-make while the layout's make queued the same recipes, so the ECO was started a second time beside the first on the release's B revision, and the compact's flow started again from the floorplan after its stop. The run was stopped at 23:04, once the release's base was routed and its first ECO had run well past placement. The second ECO was stopped by its process id within four minutes, before it wrote a database, but it had already truncated the first ECO's log, so the ECO's report lines of that run are lost. Commit 78a1116 runs the three goals one after another and makes the ECO's stamp wait for its base.

Continuation
------------

The release's levels were finished in the same clone by hand, with the recipes the Makefile gives: ``flow/eco_check.tcl`` on the B layout (func +17.1 ps, shift +36.9 ps at SS, hold +8.3 ps at FF, both PASS), then ``make CONFIG=spc eco views-all`` (GDS and views of both, pin orders equal) and a whole ``signoff run`` on each level, without ``--record``, so that the figures were checked against the recorded ones.

The compact layout's setup miss was fixed in the flow. ``flow/slew.tcl`` gives the cells on any path that ends within ``setup_vt_margin`` at SS their SLVT twin on the routed database, which keeps footprints, pins and wires. flow/spc_compact.tcl sets the margin to 10 ps. On the stopped routed database the step took two rounds::

    setup: round 0, worst -3.3 ps at SS
    setup: round 1, worst 14.4 ps at SS
    setup: 12 cells swapped to SLVT, worst 14.4 ps at SS
    modes: stage=6_final mode=func setup_SS_ps=14.4 hold_SS_ps=28.0 setup_FF_ps=223.4 hold_FF_ps=7.2
    modes: stage=6_final mode=shift setup_SS_ps=47.7 hold_SS_ps=28.0 setup_FF_ps=527.0 hold_FF_ps=7.2

This ran in the working build, on the routed database of the fresh clone's compact run, with ``slew.tcl`` started by hand in place of a rerun of the route, whose inputs had not changed. The B ECO, the views and the sign-off runs of the compact levels followed there with ``make`` and ``signoff run --record``.

B revision on the compact base
------------------------------

``make CONFIG=spc_compact eco`` ran ``flow/eco_b.tcl`` unchanged on a copy of the compact routed base. Its first run was killed by the kernel for memory in detailed routing (17 GB, beside three sign-off runs), and the second ran alone on its cores::

    grant: base mode=func corner=SS setup_ps=102.8 hold_ps=213.1
    eco: 17 cells added, 15 spares taken, 0 tie cells removed
    eco: 35 cells resized
    grant: eco mode=func corner=SS setup_ps=9.7 hold_ps=186.6
    grant: eco mode=shift corner=SS setup_ps=8898.7 hold_ps=186.6
    eco: 139 nets rerouted

The grant had +9.7 ps on estimates, but its stage check on the extracted wires stopped it at -32.6 ps at SS, from ``u_lookup_in.valid[1]`` through the new grant terms into ``u_read_mux.select[41]``. Extraction cost the path 42 ps against the estimate, and its slowest stages drive long nets (``u_bank_arbiter/_0970_`` NAND2x1 98.3 ps, ``eco_b_write_grant_blocked`` OA31x2 102.8 ps, ``_42438_`` INVx1 outside the region 106.9 ps). The release's B layout had +21.8 ps on the same path after routing. ``flow/eco_check.tcl`` now applies the same Vt step as the base flow, limited to the cells that the ECO may change (the arbiter's, the spares and its own). Run by hand on the stopped database, with the recipe's other step unchanged::

    setup: round 0, worst -32.6 ps at SS
    setup: round 1, worst 12.9 ps at SS
    setup: 136 cells of the region swapped to SLVT, worst 12.9 ps at SS
    modes: stage=6_final mode=func setup_SS_ps=12.9 hold_SS_ps=26.2 setup_FF_ps=223.3 hold_FF_ps=7.2
    modes: stage=6_final mode=shift setup_SS_ps=47.4 hold_SS_ps=26.2 setup_FF_ps=526.9 hold_FF_ps=7.2

The step swaps every region cell on every path within 10 ps, which took 136 cells where fewer would have met zero. It was not tuned.

Results
-------

=====================  ==============  ============  ===========  =================  ======================
level                  sign-off        setup at SS   hold at FF   record             own checks
=====================  ==============  ============  ===========  =================  ======================
``spc``                PASS, 29        +19.4 ps      +8.4 ps      18 of 18 checked   passed
``spc_b``              PASS, 30        +19.2 ps      +8.3 ps      18 of 18 checked   passed (16 for both)
``spc_compact``        PASS, 28        +13.0 ps      +7.0 ps      recorded           9 of 9 passed
``spc_compact_b``      PASS, 29        +12.5 ps      +6.4 ps      recorded           4 of 4 passed
=====================  ==============  ============  ===========  =================  ======================

The compact B's frozen check found 0 changes to ports, pins, pin order, outline, clock tree and placement outside the region, and its goal of ``cells_added`` read 17. ``make clock-report`` on the compact base gave 29.9 ps of register skew at SS and an SRAM lead of 68.2 to 86.4 ps. A clean-clone ``make ci`` of 2e6c98d passed (14 passed, 0 failed).

Not run: ``signoff run --release`` on any level, a clean-clone ``make signoff`` of the fixed Makefile, and ``make model`` for this release.
