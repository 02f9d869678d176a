Compact clock tree: skew, SRAM lead and the two causes of the release's skew
============================================================================

The compact outline must hold the register skew of ``clk`` at SS to 50 ps (65.8 ps in the release), with the SRAM clock pins still 60 to 100 ps ahead of the register mean. The release's hold-repair record named two causes of its skew: the registers behind the shadow's group gates arrived about 20 ps before the free ones, and the free registers spread from 312 to 364 ps on the clock stage's estimate, the latest near the west and east pins.

What the compact tree showed
----------------------------

flow/clock_balance.tcl measures both groups right after ``clock_tree_synthesis``, on placement estimates with the clock wires on M5. On the compact placement the tool's tree came out nearly balanced::

    clock balance: 2944 registers behind 16 group gates, 2663 free
    clock balance before: gated mean 267.5 ps, free mean 270.5 ps (256.0 to 285.8), registers 256.0 to 285.8 ps, skew 29.7 ps

The gated registers trail the free ones by 3.0 ps, not 20, and the free spread is 29.8 ps against 52 ps in the release. The tree is shallower in the smaller core, and its H-tree for the group gates is as deep as the register tree. The script puts buffers ahead of the group gates only while the gated mean trails the free mean by more than 6 ps, so it put none here.

Leaf padding, tried and dropped
-------------------------------

Balancing the west and east registers was tried as padding at the leaves: every leaf whose earliest register arrived more than 20 ps before the latest got a buffer ahead of its own, for three rounds. It did not converge. The pads moved the latest arrival up each round, and 568 buffers took the skew from 29.7 to 28.2 ps::

    clock balance round 0: 204 leaves padded
    clock balance round 1: ... registers 257.8 to 293.5 ps, skew 35.7 ps
    clock balance round 1: 248 leaves padded
    clock balance round 2: ... registers 267.6 to 299.9 ps, skew 32.3 ps
    clock balance round 2: 116 leaves padded
    clock balance after: ... registers 277.1 to 305.2 ps, skew 28.2 ps

A buffer adds 15 to 25 ps at SS, as much as the window, and the spread inside one leaf is up to 10 ps, so a padded leaf overshot as often as it closed. The run was stopped in its repair step and the padding taken out of the flow.

SRAM lead
---------

With the release's tree steps unchanged, the SRAM clock pins of the west pin channels fell short of the lead (clock stage, estimates)::

    SS clk registers 5607: insertion 273.6 to 302.2 ps, mean 285.1 ps, skew 28.5 ps
    SS clk SRAM clock pins 16: 202.4 to 232.0 ps, 53.1 to 82.7 ps ahead of the register mean

The bank clock buffers of the two west channels already hung on the root's own nets, about 90 um from the root, and could get no earlier. The fix delays the registers instead: each tree root below the clock port gets a BUFx12 ahead of its loads, which moves every register by about 24 ps, and the root nets stay taps for the bank clock buffers. Named as tree buffers, the two new buffers' nets are taps too, so a channel can take the root net or the delayed one. With the lead aimed at 80 ps, the middle of the window, the channels took::

    sweep 1 bank_clock_buffer_0: tap clkbuf_root_delay_0_net, 11.3 ps from the target
    sweep 1 bank_clock_buffer_1: tap clkbuf_root_delay_1_net, 0.6 ps from the target

Results
-------

=====================================  ====================  =======================  =======================
figure, ``clk`` at SS                  ``spc``               ``spc_compact``, the     ``spc_compact``,
                                                             release's tree steps     root buffers
=====================================  ====================  =======================  =======================
register skew, clock stage estimate    68.5 ps               28.5 ps                  24.7 ps
register mean insertion, estimate      301.7 ps              285.1 ps                 308.6 ps
SRAM lead, estimate                    70.6 to 87.2 ps       53.1 to 82.7 ps          67.1 to 85.7 ps
clock buffers                          707                   not counted              678
hold buffers, clock stage              828                   not counted              718
=====================================  ====================  =======================  =======================

The release's column is its rebuild with the same inputs as release 1.0, whose routed figures with sign-off's parasitics were 65.8 ps of skew, 285.9 ps of mean insertion and a lead of 74.6 to 90.4 ps. The middle column is a clock stage that was superseded before its buffers were counted.

On the routed layout, with the parasitics that the sign-off run of ``spc_compact`` extracted (``make CONFIG=spc_compact clock-report``)::

    SS clk registers 5607: insertion 288.4 to 318.4 ps, mean 298.9 ps, skew 29.9 ps, clock pin slew up to 34.9 ps
    SS clk SRAM clock pins 16: 212.4 to 230.6 ps, 68.2 to 86.4 ps ahead of the register mean, slew up to 62.8 ps
    TT clk registers 5607: insertion 210.9 to 237.0 ps, mean 218.9 ps, skew 26.1 ps, clock pin slew up to 29.4 ps
    TT clk SRAM clock pins 16: 154.3 to 172.3 ps, 46.5 to 64.6 ps ahead of the register mean, slew up to 45.3 ps
    FF clk registers 5607: insertion 166.6 to 191.6 ps, mean 174.6 ps, skew 25.1 ps, clock pin slew up to 27.5 ps

=====================================  ====================  =======================
routed, sign-off parasitics, SS        ``spc``               ``spc_compact``
=====================================  ====================  =======================
register skew                          65.8 ps               29.9 ps
register mean insertion                285.9 ps              298.9 ps
SRAM lead                              74.6 to 90.4 ps       68.2 to 86.4 ps
hold buffers, routed                   859                   769
=====================================  ====================  =======================

The skew meets the 50 ps target with 20 ps to spare, and the lead stays inside its window at SS. Most of the gain over the release comes from the smaller core, which the plan had estimated at 48 ps for the free registers alone. The tool's tree in this core also balanced the gated registers, so neither of the release's two causes needed a fix here.

Not checked: the middle column of the first table was not carried to a routed layout, so the release's tree steps were judged on the compact outline at the clock stage only.
