Both modes timed after every stage from the clock tree on
=========================================================

Repair runs on the functional constraints with ``scan_en`` free, so before this change the shift-mode paths were seen only at sign-off. The worst of them, ``rst_n`` through the test-mode reset bypass into an SRAM address of bank 12, passes through the bank arbitration logic that the B revision changes. From the clock tree on, each stage is now timed in ``func`` and ``shift`` at SS and FF, in sessions of their own (``flow/mode_check.tcl``, called by ``check_modes`` in ``flow/modes.tcl``), and the stage stops on negative slack in either mode. Its database is renamed to ``NAME.stopped.odb``, so no later stage runs on it.

Commands::

    make route          # clock stage, global route, detailed route, slew stage
    make check-modes-selftest

What the check reads
--------------------

* The parasitics come first and the SDC second, because the SDC's port budgets count from the registers' mean clock arrival at the time it is read. The clock stage uses placement estimates with the clock wires on M5 as the stage does, global route its routing estimate, and the routed stage the SPEF of ``flow/slew.tcl``.
* In shift mode the SDC holds ``scan_en`` at 1. OpenSTA then passes no clock through an ICG, so the 16 bank gates and 16 shadow group gates would leave their registers and SRAMs untimed and out of the mean arrival. The check holds ``scan_en`` on the 5,762 scan flops' SE pins instead and leaves the clock gates free.
* Repair now runs with ``test_mode`` free as well as ``scan_en``, so it sees the reset bypass at the same 1,111 ps bound as the functional reset path.

Runs
----

The first run of the new clock and route stages (flow 2ba6fab) stopped at global route::

    modes: stage=5_global_route mode=func setup_SS_ps=0.8 hold_SS_ps=33.0 setup_FF_ps=199.6 hold_FF_ps=10.2
    modes: stage=5_global_route mode=shift setup_SS_ps=-26.4 hold_SS_ps=33.0 setup_FF_ps=460.6 hold_FF_ps=10.2
    FAIL 5_global_route shift: negative slack (setup at SS)
    Error: route.tcl, 50 stage 5_global_route stopped: negative slack or no result in a mode

The failing path was the reset bypass (arrival 1,087.4 ps against 1,061.0 required), which functional repair had never seen. With ``test_mode`` free in repair (8a4cea6), the fresh rebuild stopped there again at -10.6 ps, while repair read the same path at +6.0 ps. The difference was the reference of the port budgets: with the clock gates stopped, the shift SDC took its mean arrival from the 2,663 ungated registers only (329.7 ps against 313.1 ps). After the SE-pin change (5bbb12d) the same database read::

    modes: stage=5_global_route mode=func setup_SS_ps=0.8 hold_SS_ps=33.0 setup_FF_ps=199.6 hold_FF_ps=10.2
    PASS 5_global_route func
    modes: stage=5_global_route mode=shift setup_SS_ps=4.1 hold_SS_ps=33.0 setup_FF_ps=474.7 hold_FF_ps=10.2
    PASS 5_global_route shift

The stop on a tightened bound
-----------------------------

``make check-modes-selftest`` copies the clock stage's database and runs ``check_modes`` on it with the shift constraints' crossing bound cut from 1,111 to 1,000 ps. On the clock stage of 2ba6fab it stopped the stage as it should::

    modes: stage=4_cts mode=func setup_SS_ps=4.2 hold_SS_ps=32.7 setup_FF_ps=212.3 hold_FF_ps=10.8
    PASS 4_cts func
    modes: stage=4_cts mode=shift setup_SS_ps=-93.6 hold_SS_ps=32.7 setup_FF_ps=380.4 hold_FF_ps=10.8
    FAIL 4_cts shift: negative slack (setup at SS)
    stopped: stage 4_cts stopped: negative slack or no result in a mode

The worst shift path was again ``rst_n`` into ``g_bank[12]`` ``addr_in[2]`` (arrival 1,043.6 ps, required 950.0 ps).

Not covered
-----------

The check uses the flow's own extraction (one RCX corner for SS and FF) and no OCV beyond the SDC's derates, so it is an early warning and not the sign-off figure. On the previous signed-off layout it read +24.5 ps func and +19.1 ps shift at SS where sign-off read +34.9 ps and +24.2 ps, and +14.9 ps and +10.7 ps of hold at FF where sign-off read +7.8 ps.
