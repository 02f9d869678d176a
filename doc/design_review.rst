SPC design review
=================

The plan was reviewed before design work by reading it against the requirements, in three parts: ordinary operation, limits and errors and mode changes, and the budgets. A second reading added the cases S1 to S4. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Bench runs are named by their ``+test`` argument (tb/spc_tb.sv), and the protocol models by their files under model/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A store reads a slot just before its invalidate is written, is flagged while uncommitted, and is committed blind in the flag's own cycle. The commit arrives after the match, joins no drain set, and the walker is acknowledged while the store can still write a revoked sub-page.
     - high
     - Pending and member bits for each of two drain sets. A commit on a pending entry joins that set. Each set holds its pending bits for R = 3 edges after its last match and is released only when that window has ended and no member remains.
     - ``test=invalidate`` sweeps the commit from two cycles before to five after the flag's capture. The pipeline model passes with R = 3 and fails with R = 2.
   * - R2
     - After power-up, a core reset or scan shift, a lookup to an unfilled slot reads an arbitrary word, and a quarter of random words have valid set and good parity.
     - high
     - A 256-cycle clear of all banks after every core reset, with the walker held off and lookups answered with REPLAY.
     - ``test=reset`` looks up all 4,096 slots after a core reset in mid-traffic and expects REPLAY during the clear and MISS after it. The gate simulations of the sign-off run start from random and all-ones memories.
   * - R3
     - A lookup or ring flit presented in the cycle in which a reset synchronizer releases is cleared in the input register and never answered.
     - high
     - Each domain accepts transfers from the fourth edge of its clock after its reset input rises, and the integration notes require the neighbours to wait for it.
     - ``test=reset`` releases each reset at stepped phases and presents a lookup and a ring flit in the first accepted cycle.
   * - R4
     - M6 and M8 both run horizontally and the plan had no M7 straps, so the M8 and M9 mesh was an island.
     - high
     - Sparse M7 straps with M6 to M7, M7 to M8 and M8 to M9 connections at cut pitches that keep the via spacing rules.
     - ``check_power_grid`` on VDD and VSS in the floorplan stage, and the grid and ir checks of the sign-off run.
   * - R5
     - An invalidate held for 300 cycles by a committed store while fills arrive one a cycle leaves an acknowledgment debt that never shrinks and grows with each wait.
     - medium
     - ``walker_ack_count`` pays off up to 32 requests in one cycle, and ``walker_req_ready`` falls while 32 requests are owed.
     - ``test=drain_hold`` holds a committed store for hundreds of cycles under sustained fills and checks that every request is acknowledged once, in order, with at most 32 owed.
   * - R6
     - Three ports look up one slot in one cycle, all in one bank, and two replay every cycle.
     - medium
     - Lookups that name the same slot share one read. A conflict is two different slots in one bank, or a lookup against the walker write's bank.
     - ``test=conflict`` runs three same-slot lookups a cycle for 1,000 cycles and a mixed phase, and checks the rotating pointer.
   * - R7
     - A core reset alone returns the core's copy of the configuration to its defaults while the ring keeps returning the old value.
     - medium
     - A core-side configuration-valid flag, cleared by the core reset and synchronized into the ring, which resends the configuration while it sees the flag low.
     - ``test=reset`` writes a non-default configuration, pulses ``rst_n`` alone at its minimum length at stepped phases, and checks the core's behaviour against the ring registers.
   * - R8
     - Input registers in each bank would make the lookup six cycles.
     - medium
     - No register on the lookup path in ``spc_bank``. The macro's own input capture is the edge-2 stage.
     - Every bench run asserts a latency of exactly five cycles for every outcome, and ``test=workload`` prints the measured figure.
   * - R9
     - In the base revision the write always wins, so synthesis can fold the write grant into the queue head, and the B change would need logic outside the bank-arbitration region.
     - medium
     - The grant is a real signal out of ``spc_bank_arbiter``, which synthesis keeps as its own module. The queue pop, the fill completion and the match trigger follow it.
     - The synthesized netlist keeps ``u_bank_arbiter`` as a module. The B-revision ECO run checks with [frozen] that its changes stay in the region.
   * - S1
     - A commit lands on the match edge. The match sees an uncommitted entry and sets only its pending bit, the commit sees no pending bit, and the committed store belongs to no set.
     - high
     - The match sees each entry's state after the commits applied at its edge, so a store committed on the match edge becomes a member directly.
     - ``test=invalidate`` includes the commit at the match edge. The pipeline model has a variant in which the match sees the old state, and it fails.
   * - S2
     - A fill over a valid slot removes a permission without any match, and a slot reused for another page leaves stores whose pointers no later invalidate can find.
     - high
     - A fill may target only an invalid slot, and a slot is given to another page only after an acknowledged all-ones invalidate. The rule is the walker's, in the integration notes.
     - The bench's walker keeps the rule and asserts it on its own stimulus. The message model gives a counterexample when the rule is switched off.
   * - S3
     - After a ring reset alone, the core stays armed for parity injection while the ring registers read it as off.
     - medium
     - The ring sends its full configuration once after every ring reset, as well as whenever it sees the core's flag low.
     - ``test=reset`` arms injection, pulses ``ring_rst_n`` alone and checks that the next fill has good parity.
   * - S4
     - A core reset of 5 ns while the ring is capturing a snapshot lets the core reload the holding register under the ring's capture flops.
     - medium
     - The core reset lasts at least 50 ns and 45 clock periods, four ring periods and more, so the ring has finished with the old acknowledgment before the core can reload. The claim that any length is recovered was removed.
     - ``test=reset`` pulses ``rst_n`` at its minimum length at stepped phases during snapshot transfers and reads ERRORS back.

Findings from verification
--------------------------

These were found after the RTL was written, by the testbench and the protocol models, and are listed whether or not they are fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A core reset stops the counter snapshot handshake, so the ring keeps the last snapshot taken before the reset. An ERRORS read 20 to 31 ns after ``rst_n`` rises returned a protocol count that the core had last held 135.6 ns (13.6 ring periods) before the response, against the bound of 12 ring periods. A probe of 40 minimum-length core resets on each of three seeds broke the bound in 31 of 3,673 reads, and in 23 of 3,686 with ``test_mode`` set. A longer core reset makes the kept snapshot older still. Against the ring node before the fix, the snapshot phases of the bench failed 40 reads over 12 minimum core resets and 697 reads during and after core resets of 2 and 5 us.
     - low
     - Fixed in ``spc_ring_node``: while the ring sees the configuration-valid flag low, its snapshot is 0 (the core's reset values) and a capture on such an edge is dropped. The bound after a core reset is derived again in doc/interface.rst (Snapshot age): at most 11 ring periods.
     - ``test=reset_both`` (its snapshot phases, also run alone by ``+test=reset_snapshot``)
   * - V2
     - Found by reasoning while fixing V1. After a ring reset the ring captured, at its first edge out of reset, a request that the core had raised while the ring was in reset. The core loads the holding register when it raises the request, so after a long ring reset the first ERRORS reads return counts from about as long before as the ring reset lasted. Against the ring node before the fix, the bench's ring resets of 1 and 3 us each gave three failing reads, with counts about 1 us old.
     - low
     - Fixed in ``spc_ring_node``: after a ring reset the node acknowledges a request that it already sees without capturing it, and captures the next one. ERRORS and STATUS read 0 until then, within 8 ring periods of the first edge out of reset (doc/interface.rst).
     - ``test=reset_both`` (its snapshot phases, also run alone by ``+test=reset_snapshot``)

Compact derivative
------------------

The compact outline was reviewed by reading, against its budgets, before its first run. Each row names the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A 19 um central channel would carry about 606 nets at the cut between the third and fourth pin channels on about 650 M4 and M6 tracks, 94% full against 63% in the release.
     - high
     - Tracks budgeted at each cut with the nets of the release's routed layout, and M6 over both macro rows taken as routing for the east-west buses, with the straps at the release's pitch.
     - runs/compact_floorplan.rst: per-cut nets and tracks of the release, the first compact global route with no overflow and its congestion map.
   * - C2
     - The floorplan check held to the release's 52% fails on the compact outline, which the same netlist fills to about 62 to 65%.
     - medium
     - doc/specification.rst derives 64.6% for the compact. The check reads each configuration's own figure (``utilization_target``).
     - ``make CONFIG=spc_compact check-floorplan`` in CI and ``check-floorplan-final`` in ``make signoff``, and the check's selftest on a moved pin.
   * - C3
     - A smaller core alone was expected to leave about 62 ps of register skew against the 50 ps target.
     - medium
     - flow/clock_balance.tcl measures the gated and free registers after the tree and puts buffers ahead of the group gates while the gated mean trails the free mean by more than 6 ps. On the compact tree it found 3 ps and inserted none. Padding early leaves was tried and dropped, since it did not converge. Two buffers ahead of the tree's roots keep the SRAM lead.
     - runs/compact_clock.rst: ``make clock-report`` at SS, TT and FF on the compact routed layout with sign-off's parasitics, 29.9 ps of skew at SS.
   * - C4
     - The pin channels keep their area, so the east region and the central channel lose 24 and 32% of theirs, and the average density hides it.
     - medium
     - Regions sized from the cell area that the release places in each, the bank-arbitration region widened to 21.6 um.
     - runs/compact_floorplan.rst: per-region cell area and hold buffers of the release and of the compact placement.
   * - C5
     - An outline chosen by area alone leaves the core off the row and M4 track grid.
     - low
     - Outline 179.928 x 105.84 um, on the 3.672m x 2.16m um grid at m = 49.
     - The floorplan check's aspect and grid figures on the compact database and the sign-off goal ``die_area_um2``.

Fast grade
----------

The 1.0 GHz grade was reviewed by reading, against the release's layout and records, before its first run. Each row names the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A trial counted at placement misses the worst classes. The release's walker input path read +63.3 ps at placement and +19.4 ps at sign-off, so less its 56 ps cut it passes at placement and fails by about 37 ps at sign-off. With ideal clocks the register paths read about 29 ps too well (5% of 285.9 ps of insertion), and the SRAM address paths by the SRAM lead.
     - high
     - The failing endpoints are counted by class on the clock-tree database, with propagated clocks, in both modes, as the stage check times them (flow/path_classes.tcl).
     - runs/fast_trial.rst: the class table at the clock tree in both modes, with the cell and wire delay of each class's worst path.
   * - F2
     - constraints/spc_common.sdc bounded the handshakes and the reset inputs by 1,111 ps in both modes. The shift path from ``rst_n`` through the test-mode bypass into bank 12's SRAM address had +38.9 ps against it and missed 1,000 ps by 93.6 ps, so one period for every bound fails shift.
     - high
     - Each bound is set by the grade's SDC with its reason (doc/specification.rst): the handshakes at 1,000 ps, the reset inputs at 1,000 ps in ``func`` and at the release's 1,111 ps in ``shift``. The stage check's self-test tightens the fast grade's shift reset bound.
     - The stage check in ``shift`` on the fast clock-tree and routed databases, and ``make CONFIG=spc_fast check-modes-selftest``.
   * - F3
     - The B grant kept +21.8 ps after the release's ECO, about -89 ps at 1.0 ns. Moving the write queue under the north pins to shorten the walker inputs adds about 45 um, about 20 ps, to the grant.
     - medium
     - The slot registers and head select stay beside the bank-arbitration region, and the walker inputs are closed by buffering or by placing only the vector and parity registers.
     - runs/fast_trial.rst: the walker parity and the B grant side by side in each run, and the B ECO's grant line at SS on the fast base.
   * - F4
     - The B rule awaits approval, so a grade built only from the B RTL has no fast part if the base rule is kept.
     - medium
     - ``spc_fast`` is the base implemented at 1.0 GHz and ``spc_fast_b`` the release's ECO script on its routed base, with a [frozen] table and at most 150 cells added in the region.
     - Sign-off of both levels, the ECO's ``frozen`` and ``cells_added`` items, and each revision's testbench on each netlist.
   * - F5
     - The plan quoted 5,198 hold buffers from a layout before the chains were reordered. The release holds 859, and its worst hold is ``scan_ring_in`` into a synchronizer at +8.4 ps at FF. SLVT on a setup cone also shortens the short paths beside it.
     - low
     - The release's 859 buffers and functional hold are the baseline, and hold at FF is read against the 6 ps reserve after each Vt step.
     - Hold at FF in both modes after each Vt step in the fast grade's run records, and sign-off's hold at FF.
