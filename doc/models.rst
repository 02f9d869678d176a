Reconciliation models
=====================

The reconciler must never acknowledge an invalidate while a store that used the revoked permission can still write. We check this with two Murphi models, run by rumur. The message model follows the messages between the store buffer, the SPC and the walker, with no notion of time, and checks the drain sets, the pending and member bits and the walker's rules for fills. The pipeline model steps the block one clock edge at a time, with the edges of ``interface.rst``, and checks that the window of three edges and the release rule close every timing gap.

Both models live in ``model/``, and ``model/Makefile`` generates, compiles and runs every configuration.

Property
--------

When a walker request is accepted, a ghost bit marks every store that holds a permit read from the word the request replaces. An invalidate marks the stores on its slot whose sub-page is in its mask. A fill that gives the slot to another page marks every store on the slot. A store holds a permit from the edge at which its lookup read a permitting word until the store buffer drains it or sends its lookup again.

When the walker takes the acknowledgment of the request, every marked store must have been drained or replayed, or be uncommitted with its flag seen and passed. Two assertions report the failure:

* ``acknowledged while a revoked store is committed and undrained``
* ``acknowledged while a revoked store can still commit``

A store counts as drained once the store buffer has sent the drain (in the pipeline model, presented it in a cycle before the acknowledgment's cycle).

Each run also checks:

* that a commit always finds its shadow entry uncommitted, and a result always finds its store waiting;
* in the message model, that a flag of the current lookup never reaches a store that holds no permission;
* that acknowledgments come in order, each request once, and only for complete requests, and that no request is accepted beyond the owed limit or the queue depth;
* that member bits sit only on committed entries and pending bits only inside a window;
* rumur's deadlock check (its default, stuttering).

The liveness runs add that from every reachable state a state with no request owed can still be reached.

Message model
-------------

``model/spc_messages.m`` has one channel in each direction between the store buffer and the SPC for each store buffer entry, kept in order.

.. list-table::
   :header-rows: 1

   * - message
     - from, to
     - notes
   * - lookup
     - store buffer, SPC
     - a new store, or the replay of a flagged one
   * - result
     - SPC, store buffer
     - PERMIT, FAULT, MISS or REPLAY (bank conflict, chosen freely)
   * - replay flag
     - SPC, store buffer
     - sent by the match for each selected uncommitted entry
   * - commit
     - store buffer, SPC
     - only for a store whose result was PERMIT and that has seen no flag
   * - drain
     - store buffer, SPC
     - a committed store, or a squashed uncommitted one
   * - fill, invalidate
     - walker, SPC
     - accepted into the write queue while fewer than two requests are owed
   * - acknowledgment
     - SPC, walker
     - the run of the oldest complete requests

The walker fills a slot only when it holds the slot invalid: the slot was never filled, or its all-ones invalidate has been acknowledged (then any page may be filled), or an invalidate of the slot has been sent and the fill is for the same page. It invalidates any slot that it has filled, with a mask of one sub-page or of all of them.

Several steps that have no observable order between them are taken together, which keeps the full-size run near one minute:

* a lookup is sent and answered in one step, so the store buffer waits for its drain to be applied before it uses the entry again;
* an invalidate is written and matched in one step, since a lookup in between would read the same invalid word;
* the window of a set runs out as soon as every flag of the set has reached the store buffer and no commit of a pending entry is still on its way, which is what R stands for here;
* the walker takes an acknowledgment as soon as the oldest request is complete, and the property is checked then, since a marked store can only leave the flagged state later.

Stale flags are told apart by a ghost bit that the store buffer clears on every flag of an entry when it sends a new lookup of that entry.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - slots
     - 2
   * - sub-pages
     - 2
   * - store buffer entries (shadow entries)
     - 2
   * - requests owed to the walker
     - 2
   * - vectors and masks
     - one sub-page, or all

Slots, sub-pages, entries and request numbers are scalarsets, so rumur folds symmetric states. The model leaves out all timing, the bank arbitration (REPLAY is a free choice), parity, resets and the clear, and fills with an all-zero vector. A result of FAULT, MISS or REPLAY frees the entry, and the retry is a new lookup.

Pipeline model
--------------

``model/spc_pipeline.m`` has one rule, the clock edge. Its parameters are the inputs presented in the cycle before the edge, and the edge computes every register from the state before it. The block is modelled as the specification times it.

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - lookup captured
     - *t+1* for a lookup presented in cycle *t*
   * - slot read, bank conflict with the head's write, write-queue bypass
     - *t+2*
   * - result loaded, shadow allocated for PERMIT
     - *t+5*
   * - commit or drain applied
     - two edges after it is presented
   * - invalidate matched
     - *M = W+3*, seeing commits applied at *M*, before the drain applied at *M*
   * - replay flag loaded
     - *M+1*
   * - pending bits held
     - for commits applied up to *M_last+3* (window counter of R = 3)
   * - set released
     - *E ≥ M_last+5*, with no member bit in the state after *E−2*
   * - acknowledgment loaded
     - one edge after the run of oldest requests becomes complete

The queue head is granted at every edge at which the queue holds an entry, so a request is written one edge after it is accepted. The B revision, in which the head yields its bank to a lookup until it has waited four cycles since its acceptance, is a switch.

The store buffer presents at most one lookup a cycle (one pipe), for a free entry or for the replay of a blocked store at the same address. It may commit a permitted store in any cycle from its result's cycle up to and including the cycle in which the store's flag is high, and the store is blocked after that cycle. It ignores flags for committed stores and for stores still waiting for their result. It drains a committed store in any later cycle, and may squash an uncommitted store by draining it in any cycle. A result of FAULT, MISS or REPLAY frees the entry, and the retry is a new lookup. The walker presents a request only while ``walker_req_ready`` is high, under the rules of the message model.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - slots (banks 0 and 1)
     - 2, or 1 in the sub-page run
   * - sub-pages
     - 1, or 2 in the sub-page run
   * - shadow entries
     - 2
   * - write queue entries
     - 2
   * - requests owed (for 32)
     - 2
   * - lookup pipes
     - 1

The model leaves out the second and third lookup pipes and so the rotating priority among ports, two different slots in one bank, parity, resets, the clear and the ring. In the base revision a request spends one cycle in the queue, so the queue never holds two entries and a bypassed word always meets the head's bank conflict. The head-yield run covers a second entry and the bypass of both fills and invalidates. With one pipe and two store buffer entries no queued request has waited four cycles while a lookup names its bank, so the grant forced by the wait is not reached: a copy of the head-yield run with that as an assertion passed over the same 2,198,904 states.

Running
-------

``make -C model`` runs every configuration in the order of the table below and stops at the first unexpected result. Each run is a target of its own (``make -C model pipeline-window-2``). ``model/run.sh`` sets the constants given to it, checks that each was found, and generates, compiles (``cc -O2 -mcx16 ... -lpthread``) and runs the verifier under a limit of 300 s. A run that should pass must end with no error, and a run that should fail must stop on its named assertion. Runs that should pass use four threads, and runs that should fail use one, so that the search is breadth first and the trace a shortest one. The generated files and the logs with the traces go to ``build/model``.

Results
-------

Times are wall-clock seconds of the verifier alone on an AMD EPYC host, with rumur 2025.02.02 and gcc 12.4, on four threads for the runs that should pass and one for those that should fail. A full ``make -C model`` takes about ten and a half minutes, generation and compilation included. The head-yield row is from a whole ``make -C model`` run after the B rule counted each write's wait from its acceptance, beside layout jobs; every other run gave the result and state count of its row again.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - expected
     - result
     - states
     - seconds
   * - ``messages``
     - as above
     - pass
     - pass
     - 6,331,418
     - 66.0
   * - ``messages-liveness``
     - 1 slot, liveness
     - pass
     - pass
     - 231,202
     - 6.7
   * - ``messages-fill-over-valid``
     - fills need no invalid slot
     - fail
     - fail, can still commit
     - 2,050
     - 0.0
   * - ``messages-window-ignores-commits``
     - window ignores commits on their way
     - fail
     - fail, committed and undrained
     - 65,794
     - 1.7
   * - ``pipeline``
     - 2 slots, 1 sub-page, R = 3
     - pass
     - pass
     - 2,346,912
     - 115.4
   * - ``pipeline-subpages``
     - 1 slot, 2 sub-pages
     - pass
     - pass
     - 3,192,432
     - 148.1
   * - ``pipeline-liveness``
     - 1 slot, 1 sub-page, liveness
     - pass
     - pass
     - 72,838
     - 8.0
   * - ``pipeline-head-yields``
     - B revision
     - pass
     - pass
     - 2,198,904
     - 121.2
   * - ``pipeline-window-2``
     - R = 2
     - fail
     - fail, committed and undrained
     - 233,310
     - 37.5
   * - ``pipeline-match-before-commit``
     - match sees the state before the commit
     - fail
     - fail, committed and undrained
     - 303,738
     - 48.8
   * - ``pipeline-release-4``
     - release at *E ≥ M_last+4*
     - fail
     - fail, committed and undrained
     - 191,443
     - 30.2

R = 3 with the release at *M_last+5* passes, and either one edge less fails, so both numbers are tight.

Counterexamples
---------------

Each trace below is a shortest one and becomes a bench test. Edges are numbered from the first request.

Fill over a valid slot (message model)
  The walker fills slot A with sub-page 1 writable, and the fill is acknowledged. Store 1 looks up (A, 1) and gets PERMIT. The walker fills A with another page without invalidating it. The fill is written and acknowledged while the PERMIT is still on its way, so the store can commit after the walker has moved the slot.

Window closed under a crossing commit (message model)
  Store 1 gets PERMIT on (A, 1). The walker invalidates A with mask 1, and the match sets the pending bit and queues a flag behind the result. The store buffer takes the result and commits, then takes the flag and ignores it. The window runs out with the commit still on its way, the set is released, and the acknowledgment arrives while the store is committed and undrained.

Commit in the flag cycle with R = 2 (pipeline model)
  A fill is accepted at edge 1. Store 0 presents a lookup of slot 0 in cycle 1, the invalidate is accepted at edge 3, and the lookup reads the filled word at edge 3. The invalidate is written at W = 4, the store is allocated at edge 6 and sees PERMIT in cycle 6, and the match at M = 7 sets its pending bit. The flag is high in cycle 8 and the store commits in that cycle. The window runs out at edge 9, so the commit applied at edge 10 makes the store committed without membership. The set is released at edge 12 and the acknowledgment is seen in cycle 13 (W+9), before the store drains.

Commit applied at the match edge, match before commit (pipeline model)
  As above, but the invalidate is accepted at edge 4 and written at W = 5. The store sees PERMIT in cycle 6 and commits in cycle 6, so the commit is applied at edge 8, the match edge. A match that reads the entry before the commit finds it uncommitted and sets only its pending bit, and the commit, which reads the pending bits before the edge, does not join the set. The set is released at edge 13 and acknowledged in cycle 14 with the store undrained.

Release one edge early (pipeline model)
  As in the R = 2 case with R = 3. The commit presented in the flag cycle 8 is applied at edge 10 (M+3) and sets the member bit. A release allowed at *M_last+4* happens at edge 11, where the member OR still shows the state after edge 9, and the acknowledgment is seen in cycle 12.

Decisions
---------

The specification and the integration notes settle the order of the match against drains and allocations at its edge, the set switch on the state before the edge, and which flags the store buffer ignores, and both models follow them. The models fix the remaining points as follows.

* "No member after *E−2*" is read as the member OR of the state after edge *E−2*, held in a register. No member bit can be set after *M_last+3*, so the stricter reading (no member at any edge from *E−2* on) gives the same releases.
* The store buffer drains a store at least one cycle after presenting its commit (see below).
* A refused store frees its entry without a drain, and its retry is a new lookup. This allows more than the integration notes, which ask for a drain before the entry takes a new store, and so only widens the check.
* In the message model the store buffer waits until its drain has been applied before it looks up a new store in the entry, where the notes allow the next cycle. The pipeline model uses the next cycle.
* A refill of the same page revokes nothing by itself. Revocation is by invalidate, or, in the fill variant, by filling another page.
* Two owed requests stand for the 32 of the specification. The owed limit is reached in both models.

Remarks on the specification
----------------------------

No run at R = 3 found a failure. One point is still open in ``interface.rst``. A commit and a drain of one entry applied at the same edge have no stated outcome. If the commit's update won, the entry would stay committed after its store had left, and with a pending bit it would become a member that no later drain clears, holding its set open for good. The integration notes should forbid presenting a drain in the cycle of the store's commit (the models never do), or the specification should say that the drain wins.
