Four-state reset check at the RTL's width
=========================================

The four-state reset check (``make check-xprop``, tests/xprop/spc_xprop_tb.sv) simulates the RTL in Icarus with every data input unknown and fails if any control output is unknown in the 300 cycles after both resets are released. Up to commit dc053fe the bench connected ``replay_mask`` through a 112-bit wire, the width of the earlier 112-entry shadow, and checked those 112 bits. Icarus pads such a port connection with only a warning, so flags 112 to 127 (shadow groups 14 and 15) were never checked, in either revision, and every release record that counts the four-state check as passed (releases 1.0, 1.1 and 1.2) counts this 112-bit check.

What was run
------------

On the RTL of dc053fe and the B patch of that commit, Icarus Verilog 13.0, working build:

* The bench of dc053fe with one change, a force of ``dut.replay_mask[120]`` to unknown 200 ns into the run: ``XPROP PASS 3600 checks``, with the compile warning ``Port 33 (replay_mask) of module spc expects 128 bit(s), given 112``. The check could not see an unknown flag in the top group.
* The mended bench (this commit): the bench takes ``SHADOW_ENTRIES`` as a parameter, the make target passes the same figure to the RTL (``read_slang -G``) and to the bench (``iverilog -P``), every output is checked at its full width, and the compile fails on any Icarus port-width warning.

  - base RTL: ``XPROP PASS 3600 checks`` (12 outputs, 300 cycles);
  - B RTL (eco/spc_b.patch of dc053fe): ``XPROP PASS 3600 checks``;
  - self-test, each revision: ``+skip_reset`` gives ``XPROP FAIL 1500 of 3600 checks unknown``; ``+x_replay_top`` (flag ``SHADOW_ENTRIES-8``, 120, forced unknown at 200 ns) gives ``XPROP FAIL 215 of 3600 checks unknown``, its first line ``XPROP FAIL 200000 replay_mask (128 bits)``; the bench compiled with 112 entries against the 128-entry RTL stops at compile with ``XPROP FAIL port width``.

The layouts were not rebuilt for this: the check reads the RTL only. The sign-off lanes of ``make signoff`` run the check on both revisions and the self-test; CI runs the self-test.
