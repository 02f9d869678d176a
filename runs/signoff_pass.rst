Rebuild from the clock stage: SRAM clock lead and scan-input hold
=================================================================

This run rebuilt the block from the clock stage after two flow changes that answer what the previous rebuild left (``runs/mesh_rebuild.rst``): the SRAM clock pins stood only 48 to 86 ps ahead of the register mean at SS, against the planned 60 to 100, and the scan inputs kept +1.7 ps of hold at FF. It is the database that the repository builds. ``make signoff`` ended ``SIGNOFF PASS`` with 29 checks passed and every own check passed, and the recorded run on a clean tree at 92c8407 gave the same figures (``runs/signoff_pass.txt``). Flow at commit 41067bd, RTL frozen at b3efbe4, bench at 92c8407.

Commands::

    make gds
    make signoff
    make clock-report CLOCK_SPEF_DIR=build/signoff/full/parasitics
    signoff run signoff/spc.toml -j 8 --record --out build/signoff/record

Changes
-------

* SRAM clock taps. The tap search ranked taps by their predicted arrival plus 0.3 ps for each um of distance, and at the clock stage three channels came out 42 to 53 ps ahead with estimated wires. A tap's own wire changes the estimate once it is connected, so ``flow/cts.tcl`` now predicts each tap's arrival with the wire to the channel buffer, connects and measures the eight best, keeps the best measured, and sweeps the four channels twice. A scratch run of the clock stage gave 70.6 to 87.6 ps before this rebuild.
* Scan-input hold. The inputs' hold counts from the register nearest the mean arrival, which moved by up to 18 ps between the estimated and the extracted tree. Repair now sees ``scan_in[*]`` with a minimum input delay of -30 ps at the clock and route stages. This is a flow-only setting and the sign-off constraints are unchanged.

Clock arrivals
--------------

``make clock-report`` on the routed database with sign-off's extracted parasitics:

======  ===============  ==========  ==========  ===================  ================
corner  register mean    skew        pin slew    SRAM ahead of mean   SRAM pin slew
======  ===============  ==========  ==========  ===================  ================
SS      285.4 ps         68.9 ps     30.3 ps     74.2 to 90.5 ps      53.5 ps
TT      210.8 ps         51.6 ps     23.6 ps     51.4 to 66.8 ps      36.2 ps
FF      169.2 ps         41.8 ps     20.8 ps     38.4 to 53.3 ps      27.1 ps
======  ===============  ==========  ==========  ===================  ================

The ring clock tree has 155 sinks, 98.8 ps of mean insertion and 3.8 ps of skew at SS.

Figures
-------

=========================  ==================  ====================
figure                     previous rebuild    this run
=========================  ==================  ====================
SRAM lead at SS            48.2 to 86.2 ps     74.2 to 90.5 ps
setup at SS, func          +43.8 ps            +34.9 ps
setup at SS, shift         +7.3 ps             +24.2 ps
hold at FF                 +1.7 ps (scan_in)   +7.8 ps (lookup1_sb_id)
hold at TT                 +4.5 ps             +16.0 ps
static drop VDD, VSS       0.98%, 0.82%        0.98%, 0.82%
cells (sign-off count)     47,653              47,427
cell area                  6,095 um2           6,078 um2
power, workload at TT      60.4 mW             60.4 mW
mutants, control mutants   28/30, 18/20        28/30, 19/20
verdict                    SIGNOFF PASS        SIGNOFF PASS
=========================  ==================  ====================

The clock stage read +3.5 ps of setup with estimated wires, global route -31.0 ps before repair and +3.3 ps after it, with 93 hold buffers added there. Detailed routing converged to 0 violations in 36 minutes on 8 threads, and the slew stage swapped no driver. The worst setup path in shift mode is still the test-mode reset bypass from ``rst_n`` into an SRAM address, now at +24.2 ps. The worst hold is a lookup input port into its input register (+7.8 ps at FF), and the scan inputs are no longer among the worst.

The project's own checks passed on this database: the scan shift simulation through all 17 chains (5,762 scan flops), its rejection of a wrong chain length, the four-state reset check and its rejection of a skipped reset, the Vt mix (181 SLVT cells of 51,645, 0.35%), and the floorplan and scan targets (aspect 1.7000, 52.85% at the floorplan, 55.44% routed without fill).

Not checked here: the hand-off views (``make views``) were written but no top-level timing was run with them, and the SRAM timing is from the macro's typical view with 10% derates, so paths through the macros are estimates.
