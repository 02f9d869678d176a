B revision RTL
==============

The B revision changes only the bank arbiter: the queue head yields to a lookup of its bank unless the queue holds six or more entries or the head has been refused four times, and the refusal count is cleared when the head is written (doc/interface.rst, B revision). The frozen RTL stays as it is. ``eco/spc_b.patch`` adds a 3-bit refusal counter and the yield term to ``spc_bank_arbiter``, and ``make eco-rtl`` applies it to a copy in ``build/spc_b/rtl``. ``design_b.json`` runs the same 12 bench runs with ``+revision=b``, in which the reference model arbitrates as the B revision does.

Command::

    make eco-rtl
    signoff run signoff/spc_b.toml --only design,bench,coverage,mutants --out build/signoff/b-function

Results
-------

========================  =========================================
check                     result
========================  =========================================
bench, 12 runs            pass, 3.0 lookups and 1.0 writes a cycle, latency 5
coverage                  100% of lines and branches, no exclusion
mutants                   28 of 30, 19 of 20 control
========================  =========================================

The write queue's bypass, excluded from coverage in the base revision, is reached here, so ``signoff/spc_b.toml`` excludes nothing. The same B runs against the base RTL fail 9 of the 12 runs (for example ``result2_code: expected 0, seen 3`` in ``test=conflict``, where the base head takes a bank that a B head would yield), so the runs tell the revisions apart.

Not done: the layout. The ECO script on the routed base database, the proof of equivalence to the patched RTL and the sign-off of ``spc_b`` with its ``[frozen]`` table have not been run, so only the function group of ``signoff/spc_b.toml`` has been judged.
