SPC integration notes
=====================

The SPC is one flat hard block for each core, placed beside the store-address pipes on its west side and the store buffer on its east side. The chip carries 96 copies. This note lists what the neighbours must do for the block to behave as doc/interface.rst describes.

Clocks and resets
-----------------

* ``clk`` is the core clock at 1.111 ns. ``ring_clk`` is the register ring clock at 10 ns and has no phase relation to ``clk``. Both enter on the south edge.
* ``rst_n`` must stay low for at least 50 ns and 45 ``clk`` periods, and ``ring_rst_n`` for at least 40 ns, with both clocks running. The core minimum covers four ring periods, so that the ring has taken the last counter snapshot before the core can reload the holding register.
* The store buffer, the address pipes and the walker are reset with ``rst_n``. Nothing is owed across a core reset, and every store buffer entry starts free.
* The ring neighbours are reset with ``ring_rst_n``. A ring reset alone leaves the core side running.

Start of traffic
----------------

If a reset input rises between edges *n − 1* and *n* of its clock, a neighbour must send nothing before edge *n + 3*, the fourth edge after the rise. From that edge on every transfer is accepted. The two synchronizer stages and one stage of margin for a metastable first stage make up the three edges (finding R3).

After a core reset the block clears its slot store for 256 cycles. Lookups are answered with REPLAY during the clear, and ``walker_req_ready`` stays low. The walker must refill the slots that it needs after every core reset.

Store buffer rules
------------------

* A store is looked up on one pipe with its own ``sb_id``, which must be below ``SHADOW_ENTRIES``. A replayed lookup may be sent again at any time.
* A store may be committed from the cycle in which its PERMIT result is seen, and is committed exactly once, by one commit event.
* A store whose bit of ``replay_mask`` is high must not be committed in any later cycle. It may still be committed in the very cycle in which its flag is shown. The store buffer ignores a flag for a store that it has committed, and for an entry whose store is not waiting for commit.
* Each entry is reported on ``drain_valid`` when it is freed, committed or not. A new store may be looked up in that entry from the cycle after the drain is presented.

Walker rules
------------

* Requests are acknowledged in order. ``walker_ack_count`` may pay off several requests in one cycle, up to 32.
* A fill may target only an invalid slot, one that was never filled since the clear or whose last write was an invalidate. A fill over a valid slot would remove permissions that the reconciler never matched.
* Before a slot is given to another page, its old contents must be invalidated with an all-ones mask and that invalidate acknowledged. Otherwise a store that was permitted in the old page keeps a pointer that no later invalidate of the page can find.
* A partial invalidate leaves the slot invalid. The next fill writes the page's whole vector again.

The rules are the same in the B revision. Its write queue yields a bank to the lookups, so a fill is written, and acknowledged, up to four cycles later than in the base, and ``walker_req_ready`` falls more often under heavy lookup traffic. A walker that keeps to the rules above needs no change.

Ring
----

The ring node answers reads and writes addressed to ``ring_node_id`` and forwards every other flit two ring cycles after it arrives. ``ring_node_id`` is tied at the chip level and must not change while ``ring_rst_n`` is high.

Pin order
---------

Pins are placed by edge, in the groups below, on M4 on the west and east edges and on M5 on the north and south edges. Within an edge the pin placer chose the order, so it is not bus order, and the written order below is the one that binds.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``lookup0_*``, ``lookup1_*``, ``lookup2_*``
   * - east
     - ``result0_*`` to ``result2_*``, ``replay_valid``, ``replay_mask``, ``commit_*``, ``drain_*``
   * - north
     - ``walker_req_*``, ``walker_ack_*``
   * - south
     - ``ring_*``, ``scan_*``, ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``test_mode``

The written pin order of each revision is part of the hand-off views (``spc_pin_order.csv``, ``spc_b_pin_order.csv``), made by scripts/pin_order.tcl from the routed database. Each row gives the port, its direction, its edge, its place along the edge, the layer and the pin centre in um. West and east pins are counted from the south, north and south pins from the west. The base has 75 pins on the west edge, 54 on the north, 194 on the east and 145 on the south. The B revision must keep the base's order exactly (``[frozen] pin_order`` in signoff/spc_b.toml), and ``make views-all`` compares the two files.

Power feed points
-----------------

VDD and VSS are pins on the block's M9 straps (1.6 um wide, 7.2 um pitch for each rail pair), and the chip feeds them only from its bumps. We assume bumps on a 50 um grid for each rail, VDD and VSS staggered by 25 um, with a VSS bump on the block's lower left corner. Each bump whose 16 um pad lies over the block reaches the M9 straps of its rail under the pad, at up to three points on each strap. That gives 60 VDD points from eight bumps and 99 VSS points from fifteen. The points are listed under ``power.sources`` in signoff/spc.toml and signoff/spc_b.toml, generated from the floorplan by flow/power_sources.tcl. A chip whose bumps sit elsewhere must run the drop analysis again, because the 0.98% VDD drop of the sign-off run holds only for these points. The B revision has the same grid and the same points.

Hand-off views
--------------

``make views`` writes the views of the base revision into build/spc/views, ``make views-b`` those of the B revision into build/spc_b/views (after the ECO has written build/spc_b/6_final.odb), and ``make views-all`` both, with the pin order compared. The file names start with the revision (``spc`` or ``spc_b``), while the cell, the LEF macro and the netlist module are ``spc`` in both, so that either revision drops into the same instance.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - used for
   * - ``spc.gds``
     - copy of the routed, filled GDS
     - chip merge, DRC and LVS
   * - ``spc.lef``
     - abstract with the pins, the M9 supply straps and the obstructions
     - floorplan, placement and routing of the chip
   * - ``spc_pin_order.csv``
     - edge, order, layer and position of every pin
     - chip floorplan and the neighbours' pin plans
   * - ``spc_SS.lib``, ``spc_TT.lib``, ``spc_FF.lib``
     - timing model of each corner, with supplies as pg_pin
     - chip timing with the block as one cell
   * - ``spc.v``, ``spc_pg.v``
     - routed netlist, without and with supplies
     - flat chip timing, and chip LVS
   * - ``spc.spef``
     - extracted parasitics of the routed block
     - flat chip timing, at every corner
   * - ``spc_func.sdc``, ``spc_shift.sdc``
     - the block's constraints as read, for both modes
     - timing the block alone on its netlist and SPEF

Each timing model is written in a session of its own, one corner loaded, because with several corners the fast model takes the slow clock-to-output. The constraints are read without ``set_driving_cell`` for the model, so that the driver of the clock port is not counted into every arc.

The kit's extraction rules hold one process model, so there is no separate slow or fast RC, and one SPEF serves SS, TT and FF. The views' SPEF equals sign-off's extraction of the same database, apart from the date and the hierarchy divider.

OpenROAD's ``write_timing_model`` sets the SDC's derates aside, so its setup and hold values are nominal. On the base database of flow 41067bd they were 20 to 30 ps optimistic at SS against the flat block, at every input. flow/views.tcl times the block with and without the derates and moves each input's setup and hold values by the difference in its required times. The reset inputs, which are bounded by ``set_max_delay -ignore_clock_latency``, get the delay from the pin to the synchronizer plus its setup (68.0 ps rising at SS for ``rst_n``), so that the same bound at the chip holds them to the block's time. Without this the model gave ``rst_n`` 248 ps too much slack.

Clock latency at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets of spc_func.sdc count from the register nearest the mean clock arrival, which lies inside the block. A chip that times the block as one cell must count from the clock pin instead and add that register's arrival. The model's clock pins carry the earliest and latest arrival over all sinks (``min_clock_tree_path``, ``max_clock_tree_path``) for balancing the chip's tree. Figures from ``make views`` and ``make check-views`` on the base database of the release run (runs/release_1_0.rst), without a driver at the clock port for the model and with the BUFx4 driver of the SDC for the reference register:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` reference register, early to late
     - ``clk`` sinks in the model, rise
     - ``ring_clk`` reference register, early to late
     - ``ring_clk`` sinks in the model, rise
   * - SS
     - 268.5 to 306.1 ps
     - 152.6 to 272.3 ps
     - 83.2 to 96.6 ps
     - 77.5 to 84.8 ps
   * - TT
     - 190.2 to 216.7 ps
     - 117.8 to 207.3 ps
     - 61.8 to 71.5 ps
     - 58.5 to 64.2 ps
   * - FF
     - 155.6 to 176.8 ps
     - 97.3 to 169.8 ps
     - 49.6 to 57.1 ps
     - 47.7 to 52.6 ps

The earliest ``clk`` sink arrives well ahead of the registers, and the SRAM clock pins lead the register mean on purpose (doc/specification.rst). The chip's tree should therefore be balanced to the reference register's arrival, not to ``min_clock_tree_path``.

Checking the models
~~~~~~~~~~~~~~~~~~~

``make check-views`` compares each corner's model with the flat block. The flat block is the routed netlist with the views' SPEF and spc_func.sdc at that corner. The model is the Liberty cell in a one-instance wrapper with the same SDC, in which each port delay that counts from the reference register is moved by that register's arrival in the flat block (late for ``-max``, early for ``-min``). For every port the check compares the setup and hold slack, which covers the inputs' setup and hold and the outputs' clock-to-output. It fails on a port missing on either side, on a slack that is not a number, or on a difference beyond the tolerance. ``make check-views-selftest`` moves the setup values of ``lookup0_valid`` by 30 ps in a copy of the SS model and must see the check fail on that port.

The tolerance is 8 ps, from two effects that the model cannot carry:

* The model's clock pin holds the clock net as one capacitance (16.2 fF), where the flat block's driver sees the extracted net. The driver came out 7.0 ps faster in the wrapper at SS, and that moves every clocked port alike.
* The setup and hold values are scalar, so the input slew at a port counts only through the port's capacitance (under 1 ps with the SDC's BUFx4).

At hold of an output the check allows, on top of the 8 ps, the spread between the earliest and latest nominal arrival at that output in the flat block. The model has one clock-to-output arc, the latest, so it cannot show the earliest arrival. On the release database the spread reaches 23.9 ps at SS, 16.6 ps at TT and 12.4 ps at FF (``scan_out[3]``), and a chip timed with the model must keep that much hold margin at the block's outputs.

Results of ``make check-views`` on the base database of the release run (model less flat block, in ps, over 464 setup and 462 hold slacks of the 468 ports):

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - verdict
   * - SS
     - -1.4 to +5.8
     - +0.3 to +18.8
     - PASS
   * - TT
     - -0.3 to +4.0
     - -3.4 to +15.5
     - PASS
   * - FF
     - -1.5 to +4.1
     - -3.8 to +12.4
     - PASS

The largest hold differences are at scan outputs, inside their allowed spread. Every one of the 468 ports was found on both sides. The clock ports are compared as clocks and ``scan_en`` and ``test_mode`` as constants, and the two reset inputs have no hold check. The self-test's damaged model failed with ``FAIL port lookup0_valid setup slack: flat block 445.1 ps, model 416.0 ps, -29.1 ps beyond 8.0``.

B revision
----------

The B revision (``spc_b``) is an ECO on the routed base database. Its write grant yields to the lookups of the same bank unless the queue holds six or more entries or the head has waited four cycles since its acceptance, whatever stood ahead of it (doc/interface.rst), so each request is written at most four cycles later than in the base. The ports, the pins and their order, the outline, the supply grid and the clock tree are those of the base, held so by ``[frozen]`` in signoff/spc_b.toml, so the LEF, the pin order and the power feed points are interchangeable. Only the timing models, the netlists, the SPEF and the GDS differ, and they must be taken from build/spc_b/views.

``make views-b`` and ``make check-views-b`` ran on the B layout of the release run. Its pin order file equals the base's, and its models agree with its flat block as closely as the base's do (model less flat block, in ps):

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - verdict
   * - SS
     - -1.4 to +5.8
     - +0.3 to +18.7
     - PASS
   * - TT
     - -0.3 to +4.0
     - -3.4 to +15.6
     - PASS
   * - FF
     - -1.5 to +4.1
     - -3.8 to +12.4
     - PASS

The clock latency at the ports is the base's to within 0.2 ps, since the clock tree is the same. The write grant's own timing changes inside the block, and the worst slacks of both revisions stay within 0.2 ps of each other (runs/eco_b.rst).

Compact outline
---------------

``spc_compact`` and ``spc_compact_b`` are the same netlist and B change in a 179.928 x 105.84 um outline, for a slot with less room. Everything above holds for them except the items below, and their views come from build/spc_compact/views and build/spc_compact_b/views (``make CONFIG=spc_compact views-all``).

* The LEF's size and the pin positions differ. The pins keep their edges and groups, with 75 on the west edge, 54 on the north, 194 on the east and 145 on the south, but their order and places along each edge are those of ``spc_compact_pin_order.csv``. The release's pin order does not apply.
* The M9 straps keep their 7.2 um pitch, but fewer bumps land on the smaller block. Under the same bump grid it is fed at 54 VDD and 90 VSS points (signoff/spc_compact.toml), and its static drop was 0.93% on VDD and 0.96% on VSS.
* The clock latency is higher. The register mean at SS is 298.9 ps against 285.9 ps, because two buffers ahead of the tree's roots keep the west SRAMs' lead (runs/compact_clock.rst), while the skew over the registers falls from 65.8 to 29.9 ps. The chip's tree must be balanced to the compact model's own reference register.
* The timing models were checked against the flat compact block as for the release (``make CONFIG=spc_compact check-views``). All 926 slacks of the 468 ports were within the 8 ps tolerance at each corner, the worst setup difference +6.2 ps at SS (``scan_out[11]``) and the worst hold difference +15.2 ps at ``walker_req_ready``, inside its allowed spread. The check's self-test rejected the damaged model.
