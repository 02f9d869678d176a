SPC interface
=============

The SPC answers up to three store lookups a cycle with a permission outcome, at a fixed latency of five cycles, while the walker fills and invalidates slots. This note gives everything that is seen at the ports and in the ring registers, with the cycle at which it is seen. Where two requests can meet on one slot, bank, store buffer entry or other resource, the outcome is given, or the order is stated to be free.

Cycles and edges
----------------

All core ports are sampled and driven on the rising edge of ``clk``. Cycle *t* is the time between edge *t* and edge *t+1*. An input presented in cycle *t* is captured at edge *t+1*. A registered output loaded at edge *t* is seen in cycle *t*.

Every port is registered inside the block, and no combinational path joins an input to an output. ``N`` below stands for ``SHADOW_ENTRIES`` (128 in this build, 80 to 128 allowed).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk``
     - scan chains of the core domain
   * - ``scan_ring_in``, ``scan_ring_out``
     - in, out
     - 1, 1
     - ``ring_clk``
     - scan chain of the ring domain
   * - ``lookupN_valid`` (N = 0, 1, 2)
     - in
     - 1
     - ``clk``
     - lookup request on store-address pipe N
   * - ``lookupN_slot``
     - in
     - 12
     - ``clk``
     - slot pointer from the stage-two TLB entry
   * - ``lookupN_subpage``
     - in
     - 5
     - ``clk``
     - sub-page index (line address bits 11:7)
   * - ``lookupN_sb_id``
     - in
     - 7
     - ``clk``
     - store buffer entry of the store
   * - ``resultN_valid``
     - out
     - 1
     - ``clk``
     - result of the lookup presented five cycles earlier on pipe N
   * - ``resultN_code``
     - out
     - 3
     - ``clk``
     - outcome, see `Result codes`_
   * - ``resultN_sb_id``
     - out
     - 7
     - ``clk``
     - the lookup's ``sb_id``, returned
   * - ``replay_valid``
     - out
     - 1
     - ``clk``
     - at least one bit of ``replay_mask`` is set
   * - ``replay_mask``
     - out
     - N
     - ``clk``
     - uncommitted stores to be replayed after an invalidation, by ``sb_id``
   * - ``commit_valid``
     - in
     - 3
     - ``clk``
     - up to three commit events a cycle
   * - ``commit_sb_id``
     - in
     - 21
     - ``clk``
     - bits ``7k+6:7k`` name the store of event k
   * - ``drain_valid``
     - in
     - 1
     - ``clk``
     - one store buffer entry freed
   * - ``drain_sb_id``
     - in
     - 7
     - ``clk``
     - the freed entry
   * - ``walker_req_valid``
     - in
     - 1
     - ``clk``
     - walker request
   * - ``walker_req_op``
     - in
     - 1
     - ``clk``
     - 0 fill, 1 invalidate
   * - ``walker_req_slot``
     - in
     - 12
     - ``clk``
     - slot to write
   * - ``walker_req_vector``
     - in
     - 32
     - ``clk``
     - fill: the write bits of the 32 sub-pages; invalidate: the mask of revoked sub-pages
   * - ``walker_req_ready``
     - out
     - 1
     - ``clk``
     - a request is accepted at an edge where valid and ready are both high
   * - ``walker_ack_valid``
     - out
     - 1
     - ``clk``
     - ``walker_ack_count`` is not zero
   * - ``walker_ack_count``
     - out
     - 6
     - ``clk``
     - number of the oldest outstanding requests completed, 0 to 32
   * - ``ring_in_valid``, ``ring_in_flit``
     - in
     - 1, 48
     - ``ring_clk``
     - flit arriving from the previous ring node
   * - ``ring_out_valid``, ``ring_out_flit``
     - out
     - 1, 48
     - ``ring_clk``
     - flit to the next ring node
   * - ``ring_node_id``
     - in
     - 7
     - static
     - this node's ring address, tied at the chip level

Slot store
----------

The slot store holds 4,096 slots of one word each. Slot *s* lives in bank ``s[3:0]``, row ``s[11:4]``. A word holds the 32-bit vector, a valid bit and an even parity bit over the other 33 bits, so the XOR of all 34 bits is 0 in a good word. After the clear that follows every core reset, every word is all zero (valid 0, parity 0).

Lookups
-------

A lookup presented in cycle *t* is captured at edge *t+1* (its edge 1). Its result is loaded at edge *t+5* and seen in cycle *t+5*, whatever the outcome. ``resultN_valid`` is high in cycle *t+5* exactly when ``lookupN_valid`` was high in cycle *t* and the lookup was accepted (see `Resets`_). ``resultN_sb_id`` returns the lookup's ``sb_id``. When ``resultN_valid`` is low, ``resultN_code`` and ``resultN_sb_id`` are 0.

The lookup reads its slot at its edge 2 (*t+2*). The word it sees is the youngest of the following that holds its slot:

1. a walker request that was accepted at or before its edge 1 and had not been written into the slot store before edge 2 (the write-queue bypass, youngest first);
2. the slot store's word as it stands after every write made at or before edge *t+1*.

Result codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - name
     - condition, first match wins
   * - 3
     - REPLAY
     - the lookup was not granted a read (clear, bank conflict, walker write to its bank)
   * - 4
     - PARITY
     - the word came from the slot store and its 34 bits have odd parity
   * - 2
     - MISS
     - the word's valid bit is 0 (an invalidate in the queue gives a word with valid 0)
   * - 0
     - PERMIT
     - valid is 1 and vector bit ``subpage`` is 1
   * - 1
     - FAULT
     - valid is 1 and vector bit ``subpage`` is 0

Codes 5 to 7 are never returned. A word taken from the write queue has no parity check.

Bank arbitration
~~~~~~~~~~~~~~~~

The arbitration for lookups with edge 1 at *t+1* is made in cycle *t+1*, for reads at edge *t+2*. In the same cycle the write queue's head is considered for a write at that same edge.

* While the clear runs, no lookup is granted.
* In this revision the queue's head is always granted when the queue holds an entry and the clear is not running. Every lookup to the head's bank then returns REPLAY.
* Otherwise, in each bank *b* that has lookups, bank *b* keeps a rotating pointer *p(b)* in {0, 1, 2}, reset to 0. The winning port is the first port in the order *p(b)*, *p(b)+1*, *p(b)+2* (modulo 3) that has a lookup to bank *b*. Every lookup in the bank that names the winner's slot is granted, so lookups to one slot share one read. Lookups in the bank to any other slot return REPLAY.
* When at least one lookup to bank *b* returned REPLAY because of another lookup, *p(b)* becomes the winner plus one, modulo 3. Otherwise *p(b)* is unchanged. A refusal because of the walker write does not move the pointer. *p(b)* is updated at edge *t+2* and used by the arbitration of the next cycle.

With no two different slots in one bank and no walker write to a bank that is looked up, all three lookups are granted every cycle.

B revision
~~~~~~~~~~

In the B revision the head yields to lookups. The head is granted when the queue holds an entry, the clear is not running, and either no lookup with edge 1 at *t+1* names the head's bank, or the queue holds six or more entries, or the head was accepted at edge *t−3* or earlier, that is, it has waited four cycles since its acceptance, whatever stood ahead of it in the queue. A request accepted at edge *a* is therefore written at edge *a+5* at the latest, four edges after the base revision writes it. Everything else is unchanged.

Walker port and write queue
---------------------------

A request is accepted at an edge where ``walker_req_valid`` and ``walker_req_ready`` are both high. It enters the write queue of eight entries at that edge. The queue writes its head into the slot store one entry a cycle, at the first edge after acceptance at which the head is granted, and frees the entry at that edge. A fill writes ``{parity, 1, vector}``. An invalidate writes the all-zero word. When parity injection is armed (see `Ring registers`_), the next write of either kind is made with its parity bit inverted, and the arm is spent.

``walker_req_ready`` is a register. It is loaded at each edge with 1 exactly when, after that edge, the queue has a free entry, fewer than 32 accepted requests are still owed an acknowledgment, the core is out of reset and the clear is not running. A request is owed until the edge at which the ``walker_ack_count`` that pays it is loaded. The walker may lower ``walker_req_valid`` or change the request before it is accepted.

Completion and acknowledgment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fill is complete at the edge at which it is written. An invalidate is complete at the edge at which its drain set is released (see `Reconciler`_). Requests are acknowledged in the order in which they were accepted, each exactly once. When, at edge *e*, a run of the oldest outstanding requests has become complete, ``walker_ack_count`` is loaded with the length of that run at edge *e+1*, and ``walker_ack_valid`` with 1. Otherwise both are loaded with 0. At most 32 requests are ever owed.

Reconciler
----------

The reconciler keeps a shadow of the store buffer, one entry for each ``sb_id`` below N. Each entry holds a slot, a sub-page and a state (free, uncommitted, committed), and, for each of the two drain sets 0 and 1, a pending bit and a member bit.

Store events
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - applied at
     - effect
   * - lookup returns PERMIT
     - its edge 5
     - entry ``sb_id`` becomes uncommitted with the lookup's slot and sub-page, and its pending and member bits are cleared
   * - commit of entry *e* presented in cycle *c*
     - edge *c+2*
     - an uncommitted entry becomes committed, and for each set whose pending bit it has, the member bit is set and the pending bit cleared
   * - drain of entry *e* presented in cycle *d*
     - edge *d+2*
     - the entry becomes free, and all its pending and member bits are cleared

A commit of an entry that is not uncommitted is ignored and counted as a protocol error. A PERMIT for an ``sb_id`` of N or above allocates nothing and is counted as a protocol error. A drain of a free entry is ignored. When an allocation and a drain name one entry at one edge, the allocation wins. When a commit and a drain of one entry are applied at one edge, the drain wins and the entry is freed, and no protocol error is counted. When two commit events in one cycle name one entry, the later events in bit order are counted as protocol errors. A commit of an ``sb_id`` of N or above is a protocol error, and a drain of one is ignored. When two permitted lookups name one entry at one edge, the lower port number wins.

Invalidation match
~~~~~~~~~~~~~~~~~~

An invalidate written at edge *W* is matched at edge *M = W + 3*. By then every lookup that read the slot's old word has been allocated. The match joins the set that is open before edge *M*. It selects every entry whose slot equals the invalidate's slot and whose sub-page bit is set in the invalidate's mask. The match sees each entry's state after any commit applied at edge *M*, and before any drain or allocation applied at *M*. A drain or allocation at *M* still sets the entry's contents after the edge, but the replay flag of a selected uncommitted entry is raised all the same. Every invalidate joins a set, whether it selects an entry or not:

* a selected committed entry gets the set's member bit;
* a selected uncommitted entry gets the set's pending bit, and its bit of ``replay_mask`` is set for one cycle, loaded at edge *M+1*.

A drain applied at edge *M* clears the entry's bits after the match, so a drained store never holds a set open. ``replay_valid`` is the OR of ``replay_mask`` and is loaded with it.

The store buffer must commit no store after the cycle in which that store's ``replay_mask`` bit is high (see the integration notes). A store flagged at *M+1* can therefore still be committed in cycle *M+1*, which is applied at edge *M+3*. A set's pending bits are held for commits applied up to edge *M_last + 3*, where *M_last* is the edge of the last match into the set, and are cleared after those commits are applied. This window of three edges (R = 3) is the reason a commit that crosses its replay flag still delays the acknowledgment (finding R1).

Drain sets and release
~~~~~~~~~~~~~~~~~~~~~~

One set is open and the other closed, and set 0 is open after reset. At each edge:

* If the closed set holds invalidations and can be released, its invalidations are complete at that edge, the set is emptied, and the open set becomes the closed one.
* If the closed set holds no invalidation and the open set holds one or more, the open set becomes the closed one. Both conditions are taken from the state before the edge, so an invalidate matched at *M* closes its set at *M + 1*, and one matched at *M + 1* still joins that set.

A set can be released at edge *E* when both *E ≥ M_last + 5* and no entry held its member bit after edge *E − 2*. An invalidate of a slot with no matching committed store is therefore acknowledged at *W + 9* at the earliest (release at *M + 5*, acknowledgment loaded at the next edge), and one held by a committed store is released two edges after that store's drain is applied.

Resets
------

Both resets are asynchronous, active low, and synchronized inside the block by two flip-flops, which ``test_mode`` bypasses. All state is cleared synchronously by the synchronized reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it covers
   * - ``rst_n``
     - 50 ns and 45 ``clk`` periods, with both clocks running
     - the synchronizer and the lookup pipeline, and at least four ``ring_clk`` periods, so the ring has finished with a snapshot acknowledgment before the core can reload the holding register
   * - ``ring_rst_n``
     - 40 ns (4 ``ring_clk`` periods), with both clocks running
     - the synchronizer, the ring pipeline, and the core side of the handshake seeing the request fall

Start of transfers
~~~~~~~~~~~~~~~~~~

If a reset input rises between edges *n − 1* and *n* of its clock, the domain accepts transfers from edge *n + 3* (the fourth edge) on. A lookup or ring flit presented in the cycle before that edge is accepted. Transfers presented while the domain is in reset, or before the fourth edge, may be dropped. Transfers made before the synchronized reset acts (the third edge after the fall of the reset input) are discarded by it: a lookup gets no result, a walker request is not acknowledged, a commit or drain is cleared with the shadow, and an answered CONFIG write may not reach the core copy. None is accepted after that while the domain is in reset. A dropped lookup gets no result, and a dropped commit or drain has no effect.

While ``rst_n`` is low, ``result*_valid``, ``replay_valid``, ``replay_mask``, ``walker_req_ready``, ``walker_ack_valid`` and ``walker_ack_count`` are 0 from the third edge after the fall on, because the reset synchronizer delays the assertion as well. While ``ring_rst_n`` is low, ``ring_out_valid`` is 0 likewise.

Clear after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~

The slot store powers up, and leaves scan shift, holding arbitrary words. A random word with valid set and good parity would grant permission (finding R2), so after every core reset a clear writes the all-zero word into row *r* of all 16 banks at the *(r+1)*-th edge at which the core is out of reset, for *r* = 0 to 255. The core is out of reset from edge *n + 2* (or *n + 3* when the first synchronizer stage misses edge *n*). Every lookup whose edge 2 falls during the clear returns REPLAY at the normal latency. ``walker_req_ready`` is loaded with 1 at the earliest at the last clear edge.

What each reset clears
~~~~~~~~~~~~~~~~~~~~~~

A core reset alone clears the lookup pipeline, the write queue and its owed count, the shadow and the drain sets, the error counters and the core copy of the configuration. The walker and the store buffer are reset with the core, so no acknowledgment is owed across a core reset. The ring domain keeps running and resends the configuration (see below).

A ring reset alone clears the ring node's registers, including the configuration register, and its side of the handshakes. The core keeps running. The ring node then sends its full configuration once, so the core copy returns to the reset values within the time given below.

Ring node
---------

Flits
~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:46
     - kind: 0 read request, 1 write request, 2 read response, 3 write response
   * - 45:39
     - node: the addressed node in a request, the answering node in a response
   * - 38:32
     - register address
   * - 31:0
     - data: write data, or read data in a response

A flit presented in ring cycle *t* is captured at ring edge *t+1* and leaves on ``ring_out`` in ring cycle *t+2*. ``ring_out_valid`` in cycle *t+2* equals ``ring_in_valid`` in cycle *t*. A request of kind 0 or 1 whose node equals ``ring_node_id`` is answered in that slot: the flit leaves as kind 2 or 3, with node ``ring_node_id``, the same address, and the data of the register after the request (a read returns the register, a write returns the register as written). Every other flit passes unchanged. A write takes effect at the edge at which its response is loaded.

Ring registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x00
     - CONFIG
     - read and write
     - [0] INJECT_ARM, [1] COUNT_CLEAR, [31:2] read as 0
     - 0
   * - 0x01
     - ERRORS
     - read only
     - [15:0] parity errors, [31:16] protocol errors, from the snapshot
     - 0
   * - 0x02
     - STATUS
     - read only
     - [0] core configuration valid, [1] injection armed in the core, from the snapshot
     - 0

Writes to read-only and unused addresses are ignored, and unused addresses read as 0.

The core keeps a copy of CONFIG. A write to CONFIG is sent to the core by a request and acknowledge handshake, and reaches the core copy within 12 ``ring_clk`` periods of the write's response. A ring reset that acts at or before the edge at which the write's transfer would start cuts it, and the core copy keeps its earlier value until the resend. The ring also sends the full register when it sees the core's configuration-valid flag low (after a core reset), and once after every ring reset (finding R7 and the second review's third case). No other transfer is made, and writes that come closer together than one transfer can be merged (see `Configuration transfers`_).

* INJECT_ARM: when the core copy of this bit goes from 0 to 1, injection is armed. The next walker write is made with inverted parity and disarms it. A core copy that goes back to 0 disarms it too. After a core reset with INJECT_ARM at 1 in the ring, the resent configuration arms injection again.
* COUNT_CLEAR: while the core copy is 1, both error counters are held at 0.

The error counters are 16 bits and saturate. The parity counter adds the number of PARITY results loaded at an edge. The protocol counter adds the number of protocol errors applied at an edge. The ring refreshes its snapshot of the counters and of the STATUS bits continuously through a second handshake, so a read returns values that the core held no more than 12 ``ring_clk`` periods before the read's response, with one exception after a ring reset (below).

* While the ring node sees the core's configuration-valid flag low, its snapshot is 0, which is what the core holds in reset. A snapshot taken before a core reset is therefore never returned after it (finding V1).
* After a ring reset, ERRORS and STATUS read their reset value 0 until the ring node's first snapshot. The node takes that snapshot from a request raised after it left reset, never from one that it already sees then, since that one may have been loaded long before (finding V2). The first snapshot is taken within 8 ``ring_clk`` periods of the first ``ring_clk`` edge at which the ring domain is out of reset (edge *n + 2*, or *n + 3*, when ``ring_rst_n`` rises between edges *n − 1* and *n*).

Snapshot age
~~~~~~~~~~~~

The bound follows from the handshake. *P* is the ``ring_clk`` period (10 ns) and *c* the ``clk`` period (1.111 ns). A change that crosses into a domain is used by that domain's logic at the latest three of its periods after the change (one period to the first synchronizer stage, one to the second, one to the logic), with a setup window added when the first stage goes metastable.

#. The core loads the holding register and raises the request at one ``clk`` edge *L*. The ring captures at a ``ring_clk`` edge *C* ≤ *L* + 3\ *P* and raises its acknowledgment at the same edge.
#. The core drops the request by *C* + 3\ *c*, the ring lowers its acknowledgment at an edge by *C* + 4\ *P* (3\ *P* + 3\ *c* rounded up to the edge grid), the core loads the next snapshot by *C* + 4\ *P* + 3\ *c*, and the ring captures it at an edge by *C* + 8\ *P*.
#. A read's response is loaded from the snapshot held before its edge, so a response at edge *t* ≤ *C* + 8\ *P* returns the values loaded at *L* ≥ *C* − 3\ *P*: at most 11\ *P* old. A count that the core loaded at *L* was held until *L*.
#. Core reset. The synchronized reset asserts at edge *R₀* and clears the request, the acknowledgment and the configuration-valid flag. The ring sees the flag low and zeroes its snapshot by *R₀* + 3\ *P*. A snapshot loaded at *L* < *R₀* is replaced either by the next capture or by that zeroing; the next load would have come by *C* + 4\ *P* + 3\ *c*, so a response before the zeroing is at most 10\ *P* + 3\ *c* after *L*. In every state of that handshake the ring raises its configuration request at an edge by *R₀* + 4\ *P*, and the core sees it by *R₀* + 4\ *P* + 3\ *c* (43.3 ns), before it leaves reset (the minimum core reset is 50 ns and 45 ``clk`` periods), so the core takes the configuration at its first edge out of reset, *E₀*, and the counters are still 0 at *E₀*. The ring sees the flag high by *E₀* + 3\ *P*; captures before that are dropped, and the first kept capture comes by *E₀* + 3\ *P* + 8\ *P*. A zero read up to then was held by the core at *E₀*: at most 11\ *P* old.
#. Ring reset. At the first edge out of reset, *X₁*, the ring acknowledges a request that it already sees without capturing it. The core drops the request by *X₁* + 3\ *c*, the ring lowers its acknowledgment at an edge by *X₁* + 4\ *P*, and the core raises a fresh request by *X₁* + 4\ *P* + 3\ *c*, which the ring captures by *X₁* + 8\ *P*.

The bench checks every ERRORS and STATUS read against the values that the core held in the 12 periods before the response, and the reads after a ring reset against this exception.

Configuration transfers
~~~~~~~~~~~~~~~~~~~~~~~

A transfer carries the CONFIG register as it stands at the ``ring_clk`` edge at which the transfer starts. Its timing follows from the same crossing rule as the snapshot age.

#. The ring starts a transfer at an edge *S* by loading the value and raising the request. The core takes the value and raises its acknowledgment by *S* + 3\ *c*, the ring lowers the request at an edge by *S* + 4\ *P*, the core lowers its acknowledgment by *S* + 4\ *P* + 3\ *c*, and the ring can start the next transfer at an edge by *S* + 8\ *P*.
#. A write whose response is loaded at edge *w* while no transfer runs starts one at *w* + *P*, and the core copy takes the written value by *w* + *P* + 3\ *c*. This holds even when the next write's response follows at *w* + 2\ *P*. A write answered at *w* + *P* joins the same transfer, and the core copy then sees only that later value.
#. A write at *w* while a transfer runs waits for it. That transfer started at *w* − *P* or earlier, so the next one starts by *w* + 7\ *P* and the core copy takes the value by *w* + 7\ *P* + 3\ *c*, inside the 12 periods above. All writes answered up to that start are merged into it, and the core copy takes only the last of them.
#. The transfer that carries the last write ends by *w* + 15\ *P*. The handshake is therefore idle from 15 ring periods after the response of the last CONFIG write (of any value) until the next write or reset.
#. A reset is followed by its resends instead. After a ring reset the resend starts by *X₁* + 4\ *P*, once the core has lowered an acknowledgment left from before the reset, and ends by *X₁* + 12\ *P*. After a core reset the ring starts its last resend by the edge at which it sees the flag high again, *E₀* + 3\ *P*, and that transfer ends by *E₀* + 11\ *P*. Both end within 20 ring periods of the rise of the reset input.

The bench writes CONFIG to 10 and, two ring periods later, back to 00, each time with the handshake idle, and checks that the error counters were cleared. A handshake that went on resending would carry the 10 only when one of its transfers happened to start in those two periods.

Scan
----

In ``test_mode`` the reset synchronizers are bypassed and ``rst_n`` and ``ring_rst_n`` reach the logic directly. With ``scan_en`` high, every flip-flop shifts from ``scan_in[k]`` to ``scan_out[k]`` on chain k (``clk``) or from ``scan_ring_in`` to ``scan_ring_out`` (``ring_clk``), and the clock gates pass the clock. The chains are stitched by the flow, so the RTL ties the scan outputs low. Functional mode holds ``scan_en`` and ``test_mode`` at 0.
