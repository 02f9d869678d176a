SPC specification
=================

The SPC is the stage-two sub-page write-permission cache of one core. The hypervisor splits each 4 KB guest page into 32 sub-pages of 128 bytes, each with one write bit. Each stage-two TLB entry carries a 12-bit slot pointer to its page's 32-bit vector in the SPC, and a walker fills and invalidates the slots. The SPC answers three store lookups a cycle with PERMIT, FAULT, MISS, REPLAY or PARITY at a fixed latency of five cycles. Its reconciler makes sure that no store which used a revoked permission outlives the acknowledgment of the invalidate that revoked it.

The block is flat, in ASAP7, clocked at 900 MHz (1.111 ns) at SS, 0.63 V, 100 C. The ports, the cycle timing and the outcomes are in doc/interface.rst, and the rules for the neighbours in doc/integration.rst. This note gives the structure, the budgets and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - contents
     - placed
   * - ``spc_lookup_in``
     - west input registers, pairwise slot compares, bank decode
     - west end of the central channel
   * - ``spc_bank_arbiter``
     - one grant per bank among three lookups and the walker write, rotating pointer per bank, write grant, clear sequencer
     - bank-arbitration region, middle of the central channel
   * - ``spc_bank`` (16)
     - ``spc_sram`` and the bank's clock gate, no register on the lookup path
     - two rows of eight macros
   * - ``spc_read_mux``
     - per-port AND-OR of the 16 banks' 34-bit words, read register
     - central channel
   * - ``spc_result``
     - parity check, sub-page bit select, bypass override, result code, east output registers
     - east of the array
   * - ``spc_write_queue``
     - walker port, eight-entry queue, bypass search, tags, owed count, in-order acknowledgment
     - north-east, under the walker pins
   * - ``spc_reconciler``
     - shadow of ``SHADOW_ENTRIES`` entries, commit and drain registers, invalidation match, replay flags, drain sets
     - east, beside the east pins
   * - ``spc_ring_node``
     - ring flits, CONFIG, the counter snapshot, both handshakes and the core-side counters
     - south-east, over the ring pins
   * - ``spc_sync``, ``spc_reset_sync``, ``spc_clock_gate``, ``spc_sram``
     - wrappers of the synchronizer, reset synchronizer, ICG cell and ``fakeram7_256x34``
     -

Lookup pipeline
---------------

Edges count from the edge that captures a lookup at the west pins.

.. list-table::
   :header-rows: 1

   * - edge
     - work before the edge
   * - 1
     - west input registers, with the three pairwise slot compares made from the pins
   * - 2
     - bank decode, arbitration, bypass search of the write queue, SRAM address, enable and write data into the macro
   * - 3
     - SRAM read, wire to the central channel, AND-OR of 16 banks for each port, read register
   * - 4
     - parity check, sub-page bit select, bypass override, result code
   * - 5
     - wire to the east edge, east output registers, shadow allocation of permitted stores

The macro's own input capture is the edge-2 stage, so ``spc_bank`` holds no register on the lookup path (finding R8). Deeper pipelining is not available, because the load-store unit schedules its replay slot on the five-cycle latency.

The write queue has eight entries, but in this revision it never holds more than one, because the head is written at the edge after its acceptance. In the B revision it never holds more than five, because a head that has waited four cycles since its acceptance is granted, and every entry behind a head that has not was accepted at one of the last four edges. Its full condition therefore never lowers ``walker_req_ready``, and a mutant of that term cannot be told apart at any port in either revision. For the same reason the B grant's six-entry term never decides a grant: whenever six entries wait, the head has waited four cycles.

Stage budgets
~~~~~~~~~~~~~

At SS the period of 1,111 ps leaves 1,078 ps after the setup uncertainty of 33 ps. Edge 3 is the critical stage.

.. list-table::
   :header-rows: 1

   * - edge 3 item
     - ps
   * - SRAM clock to output, 218 ps in the typical view plus 10% derate
     - 240
   * - wire from the macro pins to the central channel, up to 60 um, buffered
     - 90
   * - AND-OR of 16 banks (AND2 and two levels of OR4), with 5% derate
     - 130
   * - read register setup
     - 30
   * - total
     - 490

The SRAM clock pins are clocked 60 to 100 ps ahead of the register mean. That adds to the edge-3 slack and takes the same amount from the edge-2 address path, which has the time to give. It also gives the SRAM inputs their 50 ps of hold with fewer buffers.

The west inputs arrive 400 ps after the clock, which leaves about 650 ps for the three 12-bit slot compares ahead of the input registers. The east and north ports have 445 and 555 ps of the cycle outside the block, so their registers stand near the pins.

Size
----

The size is set by the shadow. Each entry holds 23 flip-flops (slot, sub-page, state, two pending and two member bits) and a 12-bit compare with a 32-to-1 bit select. Instances count every standard cell of the placed design (logic, buffers, clock gates, taps, spares and tie cells, without fill), plus the 16 macros. Each entry costs about 250 cells, and at 112 entries the design placed at about 41,000 cells. ``SHADOW_ENTRIES`` is therefore 128, the top of the accepted range of 80 to 128 and the size nearest the planned 48,000 instances (44,566 cells placed and 48,130 after the clock tree, runs/shadow_entries.rst).

Memories
--------

The slot store is 16 banks of ``fakeram7_256x34`` (8.93 by 42 um, all pins on the west edge in M4). A word holds 32 vector bits, a valid bit and an even parity bit. The view is typical only, so it is derated by 10% early and late. The macro needs 50 ps of setup and hold on every input at every corner.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - drives
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - all logic but the ring node, 16 bank clock gates, one clock gate for each group of eight shadow entries
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - the ring node's ring side

The two clocks are asynchronous. The only crossings are two request and acknowledge handshakes (configuration to the core, counter snapshot to the ring), whose request and acknowledge pass through two-flop synchronizers while the data is held stable, and the configuration-valid flag. Setup uncertainty is 33 ps and hold uncertainty 8 ps in both modes, with 5% OCV on cells and nets and 10% on the macros.

Every flip-flop has a synchronous reset or none, because ASAP7's scan flip-flop has no asynchronous reset. Each reset input enters a ``spc_reset_sync``, which ``test_mode`` bypasses.

Scan
~~~~

Scan is full and mux-D, with 16 chains on ``clk`` and one on ``ring_clk``, stitched by placement after the flip-flops have been swapped for their scan twins. No chain crosses a clock domain, so no lockup latch is needed, and no chain ends on a synchronizer's first stage. ``shift`` runs both clocks at 10 ns with ``scan_en`` and ``test_mode`` at 1, and ``func`` holds both at 0.

The core flip-flops are cut into 16 strips of equal count from west to east, one for each chain, so the chains differ by at most one flip-flop. Once the clock tree is built, each chain is stitched again leaf by leaf, with the leaves in falling order of clock arrival and the flip-flops of a leaf likewise. A shift path then never captures later than it launches. With a serpentine order inside the strip, half the neighbours sat on different leaves, up to 60 ps apart.

Hold is repaired with a margin of 20 ps on functional paths, because the worst of them moved by about 9 ps between the global-route estimate and extraction. Shift paths run over a few microns of wire between flip-flops on one leaf or on a leaf clocked no later, so they are repaired to 10 ps. At zero skew their hold slack is about 19.5 ps at FF, so a single 20 ps margin had given almost every one of them a buffer (runs/hold_repair.rst).

Floorplan
---------

The outline is a rectangle 1.7 times as wide as it is high, sized for 52% utilization at the floorplan, counting standard cells and macros over the core.

* The macros stand in two rows of eight, one along the north core edge and one along the south, in the western two thirds. Their pins face each other in pairs (R0 and MY alternating), and each pair shares a vertical channel for the bank logic and the hold buffers.
* The central channel between the rows carries the lookup flow from west to east, with the bank-arbitration region at its middle.
* East of the array are the result stage and the reconciler beside the east pins, the write queue in the north-east under the walker pins, and the ring node in the south-east.
* Signals route on M1 to M7. M8 and M9 carry power only.

The outline was derived from the synthesis at 128 shadow entries. The cells after the scan swap take about 5,500 um2 and the macros 6,001 um2, so 52% needs a core of about 22,100 um2. With the core height a multiple of the 2.16 um row pair, so that both macro rows sit on rows and their M4 pins on tracks, the core is 193.968 by 112.32 um (21,786 um2) inside a 2.16 um margin, and the die is 198.288 by 116.64 um, 1.700 to 1. Placement reads 52.8% on it. The outline is fixed from here on.

Each pair of facing macros shares an 8.64 um pin channel, and every macro keeps a 1.08 um halo. The central channel between the rows is about 26 um high, enough for the three read buses of 34 bits each and the address and write buses on M2 to M4.

Clock tree
~~~~~~~~~~

The ``clk`` tree is built to the registers with the bank clock gates taken off it, and the gates then hang on four channel buffers, one for each pin channel. Each channel buffer is fed from the tree net that measures nearest 85 ps ahead of the register mean at SS, out of the eight whose arrival and wire predict it best. On the routed design of the release the SRAM clock pins lead the register mean by 74.6 to 90.4 ps at SS, and the register skew is 65.8 ps at SS, with 285.9 ps of mean insertion (``make clock-report``, runs/release_1_0.rst). ``ring_clk`` has its own tree of 155 sinks.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps, sparse M7 straps and an M8 and M9 mesh of 1.6 um straps at a pitch of 7.2 um for each rail pair. The sign-off extraction gives M8 and M9 0.4 ohm a square, so the mesh spreads the current from the bumps: at a pitch of 21.6 um the static VDD drop of the first routed layout was 2.25%, 12 to 13 mV of it already within 10 um of a bump. M6 and M8 both run horizontally, so the M7 straps join the mesh to the lower grid, with connections from M6 to M7, M7 to M8 and M8 to M9 at cut pitches that keep the via spacing rules (finding R4). The M7 straps take about a tenth of the M7 tracks. The macros get their own grid over them.

The static drop must stay within 2% on each rail, with 1.8 mW added for each macro. The chip's own drop to the block's pins comes on top of this, so the 2% is the block's share of the chip's budget.

The block is fed only where the chip's bumps land on its M9 straps, not along the whole length of every strap, because a grid fed everywhere shows almost no drop. We assume bumps on a 50 um grid for each rail, with VDD and VSS staggered by 25 um and a VSS bump on the block's lower left corner. Each bump whose 16 um pad lies over the block feeds every M9 strap of its rail whose centre line lies under the pad, at up to three points spread over the part of the pad on the strap; eight VDD and fifteen VSS bumps reach a strap. The feed points are listed under ``power.sources`` in the sign-off configuration, generated from the floorplan's straps by flow/power_sources.tcl, and ``make check-power-sources`` compares the two.

Compact derivative
------------------

``spc_compact`` lays the same netlist out again in a smaller outline, for a slot in the core floorplan with less room, and ``spc_compact_b`` is the B ECO on that layout. Only the floorplan, pins, grid, placement, clock tree and routing differ from the release. Their settings are in flow/spc_compact.tcl, which the flow reads after its own when ``SPC_CONFIG`` (``make CONFIG=spc_compact``) names it.

Outline
~~~~~~~

The die must be at most 85% of the release's 23,128.3 um2, that is 19,659 um2, at 1.7 to 1. The release's grid stands. The die height is a multiple of 2.16 um, so that the core (inside the same 2.16 um margin) is a whole number of row pairs and both macro rows sit on rows and M4 tracks (45 tracks of 48 nm). The width is 1.7 times that, 3.672 um a step, which is 68 sites of 54 nm. A die of m steps is therefore 3.672m by 2.16m um, or 7.932m² um2, and m = 49 is the largest under the limit.

.. list-table::
   :header-rows: 1

   * - figure
     - ``spc``
     - ``spc_compact``
   * - die
     - 198.288 x 116.64 um, 23,128.3 um2
     - 179.928 x 105.84 um, 19,043.6 um2 (82.3%)
   * - core
     - 193.968 x 112.32 um, 21,786 um2
     - 175.608 x 101.52 um, 17,828 um2
   * - central channel height
     - 28.32 um
     - 17.52 um
   * - east region width
     - 87.73 um
     - 69.37 um
   * - utilization at the floorplan
     - 52%
     - 64.6%
   * - bank-arbitration region
     - 16.2 x 26.16 um
     - 21.6 x 15.36 um

Utilization counts standard cells and macros over the core, as for the release, so the same cells and SRAMs give 64.6% in the smaller core. The floorplan check holds each configuration to its own figure, within one point.

Regions
~~~~~~~

The macro array keeps its 106 um width, its two rows and its 8.64 um pin channels, so the whole loss falls on the east region and the central channel. The cell area that each region holds in the detailed placement of each outline (taps and fill left out) is below, from ``scripts/region_budget.tcl``.

.. list-table::
   :header-rows: 1

   * - region
     - ``spc`` room
     - ``spc`` cells
     - ``spc_compact`` room
     - ``spc_compact`` cells
   * - east of the array
     - 9,854 um2
     - 4,018 um2 (40.8%)
     - 7,042 um2
     - 3,746 um2 (53.2%)
   * - central channel
     - 3,009 um2
     - 907 um2 (30.2%)
     - 1,861 um2
     - 854 um2 (45.9%)
   * - bank arbitration, part of the channel
     - 424 um2
     - 109 um2 (25.6%)
     - 332 um2
     - 109 um2 (32.7%)
   * - pin channels 1 to 4
     - 729 um2 each
     - 5 to 202 um2 (1 to 28%)
     - 729 um2 each
     - 65 to 277 um2 (9 to 38%)

The pin channels hold little of the logic, so the placer moves some of the east's logic into them. The bank-arbitration region is made wider (21.6 um) to keep most of its area in the lower channel, since it holds the 40 spares and the B revision's new cells.

Channel tracks
~~~~~~~~~~~~~~

Every bank's read data and every port's address and write data cross the array from west to east. The macros block M1 to M4 only, so a net crosses a north-south cut on M2 or M4 in the central channel, or on M6 anywhere. In the release's routed layout the cut between the third and fourth pin channels carried 548 wires in the channel (215 on M2, 300 on M4, 33 on M6) and 282 on M6 over the macro rows, for 791 nets whose pins lie on both sides. The compact channel has 365 M4 tracks and 240 free M6 tracks against 590 and 387 in the release, so the east-west buses must use M6 over the macro rows, where each cut has 1,136 free tracks after the straps (1,312 less 176). The M6 straps keep the release's 5.4 um pitch, since the rows' M6 is already more than the buses need.

Clock tree and routed timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact tree is built as the release's, and ``flow/clock_balance.tcl`` then measures the registers behind the group gates against the free ones. Two BUFx12 go ahead of the tree's roots, so the registers arrive about 24 ps later while the root nets stay available to the bank clock buffers, and the lead is aimed at 80 ps, the middle of its window. Without them the west pin channels' SRAMs led by only 53 ps. On the routed layout the register skew is 29.9 ps at SS and the SRAM lead 68.2 to 86.4 ps (runs/compact_clock.rst).

Extraction costs the compact layout more than the release on two long paths, the walker inputs into the write queue's parity and, in the B revision, the grant into the read-mux selects. Where ``setup_vt_margin`` is set (10 ps for the compact outline), the routed stage and the ECO's check give the cells on every path that ends within it at SS their SLVT twin, which keeps the footprint and the wires. The ECO's step touches only the cells that it may change.

Fast grade
----------

``spc_fast`` is the frozen RTL implemented at 1.000 ns for the chip's faster bin, and ``spc_fast_b`` is the B ECO on its routed base, by the release's script. The grade is a drop-in for ``spc`` and ``spc_b``: the same outline, pins, pin order, ports, SRAMs, modes, scan and five-cycle latency. Its settings are in flow/spc_fast.tcl (``make CONFIG=spc_fast``), and its constraints are constraints/spc_fast_func.sdc and spc_fast_shift.sdc, which set the grade's period, budgets and bounds and then read the release's SDC files.

Synthesis maps for minimum delay and takes no period, so the fast grade's own synthesis gives the release's netlist. The period enters from placement on, through repair and the stage check.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``spc``
     - ``spc_fast``
   * - ``clk`` period at SS, 0.63 V, 100 C
     - 1.111 ns
     - 1.000 ns
   * - setup and hold uncertainty, OCV
     - 33 and 8 ps, 5% (10% on the SRAMs)
     - the same
   * - hold at FF
     - at least 0, and 6 ps inside the block
     - the same
   * - west inputs (``lookup*``), external share
     - 400 ps
     - 361 ps
   * - east ports (``commit_*``, ``drain_*``, ``result*``, ``replay_*``)
     - 445 ps
     - 401 ps
   * - north ports (``walker_*``)
     - 555 ps
     - 500 ps
   * - ring and scan ports
     - 40% of their clock's period
     - the same
   * - ``ring_clk``, and both clocks in ``shift``
     - 10 ns
     - 10 ns
   * - outline
     - 198.288 x 116.64 um
     - the same, with the release's pins
   * - SRAM power in the drop and in power
     - 1.8 mW
     - 2.0 mW
   * - SLVT share
     - at most 28%
     - at most 28%, at most 20% planned in the flow

Each port budget keeps the release's share of the period, rounded up to the ps: 400, 445 and 555 of 1,111 ps give 360.04, 400.54 and 499.55 ps at 1,000 ps. The neighbours move to the faster clock with the block, so their share stays the same.

The SRAM figure is an energy. 1.8 mW at one access a cycle at 900 MHz is 2.0 pJ an access, so 2.0 mW a macro at 1.0 GHz. The drop must still stay within 2% on each rail.

Bounds in the SDC
~~~~~~~~~~~~~~~~~

The release bounds the ``clk`` and ``ring_clk`` handshakes and the reset inputs by one period of 1,111 ps in both modes. The fast grade sets each bound for what it protects:

.. list-table::
   :header-rows: 1

   * - bound
     - ``func``
     - ``shift``
     - reason
   * - ``crossing_bound``, handshake request and data between ``clk`` and ``ring_clk``
     - 1,000 ps
     - 1,000 ps
     - The data must settle before the request is seen across the crossing, which takes at least one core period.
   * - ``reset_bound``, ``rst_n`` and ``ring_rst_n``
     - 1,000 ps
     - 1,111 ps
     - In ``func`` the inputs reach only the first stage of each reset synchronizer and are bounded like any other asynchronous input. In ``shift`` the test-mode bypass carries them to the registers and the SRAM address pins, and the shift capture needs them settled within the 10 ns period less the 40% that the tester takes. The release's 1,111 ps is kept there, since no bound may be easier than the release's.

The flow's repair sessions after the clock tree leave ``test_mode`` free, so that the bypass gets repair, and would then time it against the functional 1,000 ps. On the second fast base's clock-tree database that view had 805 reset endpoints within 120 ps of the bound and 16 failing, where none fails at 1,111 ps. The fast flow therefore gives the reset inputs the shift mode's 1,111 ps in those sessions (``bypass_bound``) and keeps 1,000 ps into the two synchronizers' first stages, which are the only endpoints that ``func`` times.

The stage check's self-test (``make CONFIG=spc_fast check-modes-selftest``) tightens the shift reset bound from 1,111 to 900 ps and the check must then stop the clock stage. The fast layout's bypass into bank 12's SRAM address takes about 996 ps at the clock tree (+114.9 ps against 1,111 ps, runs/fast_trial.rst), so the release's tightened 1,000 ps would still pass.

SRAM clock lead
~~~~~~~~~~~~~~~

At 1.0 ns edge 3 has 967 ps after the setup uncertainty against its 490 ps budget, so the SRAM read needs no lead at all. The lead comes out of the edge-2 address and write paths, which keep the rest. The release's window of 60 to 100 ps, aimed at 85 ps, still fits:

* The lower end serves the SRAM inputs' 50 ps of hold, which does not depend on the period.
* At the upper end the edge-2 paths give up 100 ps. On the fast clock-tree database they kept +161.5 ps with the SRAMs 72.1 to 89.4 ps ahead, and the read paths +328.1 ps (runs/fast_trial.rst), so 100 ps of lead leaves over 100 ps on each.

``make CONFIG=spc_fast clock-report`` reads the lead at SS, TT and FF on the routed layout.

Vt
~~

SLVT may take 28% of the instances. The flow plans for at most 20% and stops a stage above it (``slvt_plan_pct``), so that late repairs and the B ECO keep room. SLVT is used by slack, never by module: repair swaps a cell only on a failing path, and the routed step swaps the cells on paths that end within ``setup_vt_margin`` (10 ps) at SS on the extracted wires. An SLVT cell leaks about 6.3 times its LVT twin at SS, and it also shortens the short paths beside a setup cone, so hold at FF is read against the 6 ps reserve after each Vt step.

Room for the B revision
~~~~~~~~~~~~~~~~~~~~~~~

The B ECO puts four gates (about 155 ps) between the lookups' bank match and the arbiter's blocked terms, and only the region's cells may be added, moved or resized after the base is routed. At 1.0 ns the first fast base left the ECO's grant 66.7 ps short on estimated wires, and 216 region cells swapped to SLVT brought it only to -9.8 ps (runs/fast_layout.rst). The fast flow's repair sessions therefore read the arbiter's cells 20% slower than the SDC does (``region_reserve`` 1.2), so every base path through the arbiter keeps room for the ECO's gates. The write queue's slot registers and head select stay beside the region. The stage check and sign-off time the SDC as written.

The new grant also drives the write queue's entry vectors, through the grant buffers and the base's repair buffers behind them, and that path has few region cells. On the third fast base the routed ECO read -27.9 ps there after its region cells had taken their SLVT twin. Where the region leaves the routed ECO failing, the cells that the most failing paths share therefore take their SLVT twin in place, a few a round (``flow/eco_check.tcl``). None of them moves, so the placement and the routing outside the region stay as the base's. On that base 4 cells outside the region were swapped.

Slew before routing
~~~~~~~~~~~~~~~~~~~

Both slew failures of the first two fast bases came from nets that the global route's repair had passed on estimated wires. We compared every net's worst load slew on the second base's global route with the same net after extraction, at SS and at FF in sessions of their own. Of the 207 nets at 200 ps or more on the estimate, the worst came out 1.25 times higher after extraction, and the net that failed (``net57``, a BUFx24 with 123 loads over 38.7 um) read 284.9 ps estimated and 326.8 ps extracted at FF. The fast grade's repair on the global route therefore aims 20% under the 320 ps limit (``route_slew_margin``), since 320 / 1.25 = 256 ps. On the first base the failing net had 38 loads and 118 ps at the clock tree, and the timing repair at global route then removed a buffer and merged 89 loads onto its driver, after the slew repair had run (347 ps on the estimate at SS, 400.7 ps extracted). On the third base the repair that followed the timing repair still left ``net57`` at 287 ps at FF, because the last incremental route came after it and lengthened the net. The fast grade therefore repairs slew on the last global route in rounds, each followed by an incremental route, until a round changes nothing. The global route's slew is then reported against 256 ps at SS and at FF, each in a session of its own.

Routed slew
~~~~~~~~~~~

The routed stage checks slew against the library's 320 ps at SS and at FF, each corner in a session of its own, because with both corners loaded the fast corner's slew on a resistive wire read 294 ps where the fast corner alone reads 327 ps. A pin still over the limit after the Vt step has its net's far loads split onto a buffer of their own, placed among them, and routed incrementally (``flow/slew_repair.tcl``), and a second check stops the stage on any pin still over.
