Compact outline: budget from the release, judged at global route
=================================================================

The compact derivative must fit the same netlist into at most 19,659 um2 at 1.7 to 1. Before its first run we measured the release on a rebuild of its flow (the same build inputs as release 1.0, whose stage figures it repeated: +0.8 ps func and +4.1 ps shift at global route, +17.3 ps func on the routed layout with the flow's extraction), then derived the outline and the regions from those figures (doc/specification.rst, "Compact derivative").

Release measurements
--------------------

Cell area by region, ``scripts/region_budget.tcl`` on the detailed placement and on the routed layout (taps and fill left out):

====================  ========  ===================  ===================  =============
region                room um2  cells, placement     cells, routed        hold buffers
====================  ========  ===================  ===================  =============
east of the array     9,854     4,018 (40.8%)        4,308 (43.7%)        463
central channel       3,009     907 (30.2%)          991 (32.9%)          379
bank arbitration      424       109 (25.6%)          109 (25.6%)          0 (45 spares)
pin channel 1         729       5 (0.6%)             6 (0.8%)             1
pin channel 2         729       141 (19.3%)          143 (19.7%)          1
pin channel 3         729       202 (27.7%)          214 (29.3%)          1
pin channel 4         729       105 (14.5%)          115 (15.8%)          14
====================  ========  ===================  ===================  =============

Nets and horizontal tracks at the north-south cuts through the array. A net counts when its pins lie on both sides of the cut. Tracks are the channel's M4 and M6 and the M6 over both macro rows, with the tracks under a supply strap (and its spacing) counted apart. The wires are those of the routed layout, by layer::

    cut_um     nets     M2     M4 M6_chan M6_strap M6_rows M6_strap total_free
    28.711      366    679    590    443     56   1312    176   2113
    55.279      675    679    590    443     56   1312    176   2113
    81.847      791    679    590    443     56   1312    176   2113
    108.398     432    679    590    443     56   1312    176   2113
    cut_um   part         M2     M4     M6    all
    81.847   channel     215    300     33    548
    81.847   rows         21      8    282    311

At the cut between the third and fourth pin channels (81.8 um) the channel carried 548 wires (300 on M4, half its tracks) and M6 over the rows another 282, a quarter of what the rows offer. The release's global route (``scripts/congestion_map.tcl`` on its clock-tree database, with the flow's layer adjustment of 0.25) had no overflow and used 25.5% of M4 and 12.9% of M6. Its map, tiles of 2.3 um coloured by the worse of horizontal and vertical use (blue under 50%, green to 70%, yellow to 85%, orange to 100%):

.. image:: spc_congestion.png

Design
------

* Outline 179.928 x 105.84 um (m = 49 on the 3.672m x 2.16m um grid, 19,043.6 um2, 82.3% of the release).
* The macro array keeps its place, width and 8.64 um pin channels. The pin channels held 0.6 to 28% of their area in cells and their SRAM pins need the room, so narrowing them was not worth the risk at the pins. The central channel falls to 17.52 um, with 365 M4 and 240 free M6 tracks against 791 nets at the worst cut of the release, so the east-west buses have to take M6 over the macro rows. The rows have 1,136 free M6 tracks at each cut with the straps at the release's 5.4 um pitch, so the straps keep their pitch and the drop its margin.
* The bank-arbitration region goes from 16.2 to 21.6 um wide, since the channel is 10.8 um lower. It then has 332 um2 for the arbiter's 109 um2, and the spares and the B revision's cells.
* Pins keep their edges and segments, which the flow derives from the die and the array.

First compact run
-----------------

Placement put 3,746 um2 east of the array (53.2%), 854 um2 in the channel (45.9%) and 65 to 277 um2 in the pin channels. The global route of the clock-tree database, with the same script as for the release, had no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              330505        155232           46.97%             0 /  0 /  0
    M3              445277        200239           44.97%             0 /  0 /  0
    M4              343502        113739           33.11%             0 /  0 /  0
    M5              387707         71355           18.40%             0 /  0 /  0
    M6              310286         71085           22.91%             0 /  0 /  0
    M7              317978          4491            1.41%             0 /  0 /  0

.. image:: spc_compact_congestion.png

M6 carries 71,085 against 48,641 in the release, most of the rise over the macro rows, where the map shows the buses. Six tiles reach 85 to 100%, all in the central channel next to the second pin channel, where the read buses of the west banks meet the arbiter.

The flow's stage check at global route, after repair, in both modes:

===============================  ==========  ==========
stage check, global route        ``spc``     ``spc_compact``
===============================  ==========  ==========
func setup at SS                 +0.8 ps     +1.9 ps
shift setup at SS                +4.1 ps     +17.2 ps
hold at FF, both modes           +10.2 ps    +10.2 ps
hold buffers, clock stage        828         718
===============================  ==========  ==========

The outline routes and times as the release does, so it was fixed at this run. Its clock tree already carried the balance and root buffers of runs/compact_clock.rst, which change the tree only, and the floorplan was not touched after it.

Routed compact layout
---------------------

The same script on the routed compact layout (the run of runs/release_1_1.rst):

====================  ========  ===============  =============
region                room um2  cells, routed    hold buffers
====================  ========  ===============  =============
east of the array     7,042     4,015 (57.0%)    409
central channel       1,861     934 (50.2%)      328
bank arbitration      332       109 (32.7%)      0 (45 spares)
pin channel 1         729       71 (9.8%)        3
pin channel 2         729       257 (35.3%)      1
pin channel 3         729       295 (40.4%)      8
pin channel 4         729       228 (31.3%)      20
====================  ========  ===============  =============

::

    cut_um   part         M2     M4     M6    all
    55.279   channel     166    245    132    543
    55.279   rows         55     35    425    515
    81.847   channel     103    133     53    289
    81.847   rows         36     20    296    352

The busiest cut moved west, to the joint between the second and third pin channels, where 1,025 nets cross. The channel carries 543 wires there (245 of its 365 M4 tracks) and M6 over the rows another 425 of its 1,136, as planned. Detailed routing ended with no violations and the sign-off run's DRC, LVS and routing checks passed. The drop on the smaller grid was 0.93% on VDD and 0.96% on VSS, against 0.98% and 0.86% in the release.
