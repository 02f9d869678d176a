Rebuild with the snapshot fix and the denser mesh
=================================================

This run rebuilt the block from synthesis after the ring node's snapshot fix (findings V1 and V2, commit b3efbe4) and three flow changes aimed at the open items of the first routed pass (``runs/route_first.rst``). It gave the first ``SIGNOFF PASS``, with no pending item. Flow at commit 69d18ef, sign-off recorded at 37cadb7.

Commands::

    make gds
    make signoff
    signoff run signoff/spc.toml -j 8 --record --out build/signoff/record

Changes
-------

* Static drop. The sign-off grid solver gives M8 and M9 0.4 ohm a square, and the first layout's VDD map showed 12 to 13 mV of drop already within 10 um of a bump, against 15.7 mV at the worst point. The drop was in the spreading along the 21.6 um mesh, not in the lower layers, so the M8 and M9 pitch went to 7.2 um with the same 1.6 um straps (M8 allows at most 2.0 um, and straps over 1.805 um need two cuts a via). The feed points now come from the floorplan's straps (``flow/power_sources.tcl``): each bump feeds every strap of its rail under its 16 um pad.
* Slew. ``repair_design`` aims 10% under the slew and capacitance limits at every stage, so the long net that ended 1.3% over the limit at FF is split before detailed routing.
* Hold. Repair aims 20 ps past zero in place of 10, since the first layout lost about 9 ps between the global-route estimate and extraction.

Results
-------

=========================  ==================  ====================
figure                     first routed pass   this run
=========================  ==================  ====================
static VDD drop            2.25% (15.7 mV)     0.98% (6.8 mV)
static VSS drop            under 2%            0.82% (5.8 mV)
worst slew at FF           324.3 ps            under 320 ps
setup at SS, func          +41.8 ps            +43.8 ps
setup at SS, shift         +125.6 ps           +7.3 ps
hold at FF                 +0.7 ps             +1.7 ps
cells without fill         48,162              47,653 (sign-off count)
cell area                  5,817 um2           6,095 um2
power, workload at TT      60.1 mW             60.4 mW
verdict                    SIGNOFF OPEN        SIGNOFF PASS
=========================  ==================  ====================

Hold repair at the clock stage found 3,721 endpoints under the 20 ps margin and inserted 5,198 hold buffers, most of them on scan shift paths, which the flow times with ``scan_en`` free. Setup at SS after the tree fell from +59 ps in the first pass to +9.5 ps, and global route read -48.5 ps before repair and +2.2 ps after. Detailed routing converged to 0 violations in 38 minutes on 8 threads. The slew stage swapped no driver.

VDD drop by 20 um tile (mV, north at the top, west on the left)::

      6.4   5.7   6.3   6.3   5.2   3.2   4.9   2.9   1.9   1.8
      5.9   5.9   6.8   5.6   5.2   4.4   2.7   2.3   2.1   2.9
      4.4   4.8   5.0   4.3   4.7   4.0   2.6   2.3   2.4   3.9
      5.2   3.3   3.6   3.9   5.6   4.3   2.7   2.3   2.1   3.1
      4.4   4.2   5.5   5.3   4.9   3.2   1.9   2.6   1.6   2.8
      3.5   3.5   4.0   5.5   2.4   1.6   0.9   1.4   1.0   0.8

What was still wrong
--------------------

* The worst setup path in shift mode is ``rst_n`` through the test-mode reset bypass into an SRAM address pin of bank 12, bounded by the 1.111 ns ``set_max_delay`` (+7.3 ps). The flow repairs with the functional constraints, in which ``test_mode`` is 0, so it does not see that path.
* The worst hold is again a scan input port (``scan_in[9]``) into the first flop of its chain, +1.7 ps at FF. Its reference is a register near the mean arrival, which moved by up to 18 ps between the estimated and the extracted tree, so the 20 ps margin did not reach it.
* ``make clock-report`` showed the SRAM clock pins 48.2 to 86.2 ps ahead of the register mean at SS, against the planned 60 to 100 ps. At the clock stage three of the four channels had found no tap nearer than 42 to 53 ps, because the tap search ranked taps with a fixed distance penalty.

The last two led to the next rebuild from the clock stage. This run's database was kept aside but is not the one the repository now builds.
