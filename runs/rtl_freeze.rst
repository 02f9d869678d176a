RTL freeze
==========

The RTL is frozen at commit b3efbe4. Its last change was the ring node's snapshot fix for findings V1 and V2 of doc/design_review.rst. From here on an RTL change needs a reason from a report, a review finding or a failing test, and the B revision is a patch in eco/ that is applied to a copy.

The outline was fixed before the freeze and is given in doc/specification.rst: a die of 198.288 by 116.64 um and a core of 193.968 by 112.32 um inside a 2.16 um margin.

State at the freeze
-------------------

These figures come from the recorded sign-off run of the layout built from the frozen RTL (``runs/mesh_rebuild.rst``, recorded at 37cadb7). The bench and its reference model were extended afterwards, and CI runs the listed checks on every landing.

=======================  ======================================================
check                    result
=======================  ======================================================
bench                    12 runs pass on RTL and on the routed netlist
coverage                 100% of lines and 100% of branches, one exclusion
mutants                  28 of 30 caught (bar 26), 18 of 20 control (bar 14); 19 of 20 after the bench extension below
equivalence              RTL to synthesis to routed netlist, with scan_en at 0
crossings                6 of 6 items, 44 crossings
latency and throughput   5 cycles, 3.0 lookups and 1.0 walker writes a cycle
=======================  ======================================================

The one coverage exclusion is the write queue's bypass of a lookup to the queue head. In the base revision the head is written at the edge after acceptance, so the bypass never changes a result, and only the B revision reaches those lines (the reason is written in signoff/spc.toml).

Mutants that survived
---------------------

* A pending bit left set beside a member bit in a shadow entry. No port reads the pending bit of an entry that is already a member.
* The queue-full term of the write queue, which the base revision cannot reach with the queue's acceptance rule.
* The ring node's configuration-dirty flag held at 1, so the ring resends the same configuration without end. A resend of the same value changes no core state, so we found no port at which it shows.

A fourth survivor at the freeze, the core's configuration acknowledgment left out of the core reset, delays the resent configuration by one handshake round when the reset hits with the acknowledgment high. ``test=reset_core`` now catches it: it releases COUNT_CLEAR just after the first edge out of each of 24 minimum core resets with protocol errors applied, so a late copy leaves counts that ERRORS shows. Against that fault it failed 11 to 16 of the 24 resets on each of eight seeds.

Coverage has been part of CI since this freeze.
