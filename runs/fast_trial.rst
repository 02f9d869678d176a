Fast grade: trial on the clock-tree database
============================================

The fast grade is the frozen RTL implemented at 1.000 ns in the release's outline, with the release's pins copied from its global placement (flow/spc_fast.tcl). Its synthesis gives the release's netlist byte for byte (``cmp`` of the two ``1_synth.v``), because the script maps for minimum delay and takes no period. The period enters at placement.

We placed it and built the clock tree with the release's flow and counted the failing setup endpoints by class on the clock-tree database with propagated clocks, in both modes, as the stage check times them (``flow/path_classes.tcl``, one corner loaded). A count at placement would have shown nothing: placement read +25.0 ps with ideal clocks and its repair found no violation.

Commands, on the working tree of commit 764b368 (its flow files as committed)::

    make CONFIG=spc_fast CPUS=7-14 cts
    SPC_CONFIG=spc_fast UNREPAIRED_DIR=<dir with a copy of 3_place.odb> openroad -no_init -exit scripts/cts_unrepaired.tcl
    SPC_CONFIG=spc_fast CLASS_DATABASE=<dir>/4_cts.odb CLASS_MODE=func  openroad -no_init -exit flow/path_classes.tcl
    SPC_CONFIG=spc_fast CLASS_DATABASE=<dir>/4_cts.odb CLASS_MODE=shift openroad -no_init -exit flow/path_classes.tcl

``scripts/cts_unrepaired.tcl`` runs ``flow/cts.tcl`` as it stands with its setup and hold repair and its stage check left out, so the first table is the tree as built, before any timing fix. The second is the stage's own result, after its repair.

Before repair
-------------

Clock-tree database with the repair left out, SS, ``func``. Cell and wire are the worst path's data delay through cells and wires, from the launch pin to the endpoint:

==============================  ==========  =======  =========  =========  =====
class                           worst (ps)  failing  cell (ps)  wire (ps)  cells
==============================  ==========  =======  =========  =========  =====
west inputs                         +283.2        0      242.4       23.2      5
east inputs                         +310.9        0      187.2       16.2      4
east outputs                        +370.5        0       53.6        1.1      2
walker inputs to the parity          -45.0        8      399.1       60.5     10
SRAM address and write               +52.7        0      632.3       44.8     11
SRAM read                           +328.1        0      400.1       22.5      9
base write grant                    +116.4        0      661.4       34.1     10
B grant, estimated                   +75.4        -          -          -      -
reconciler match and drain           +75.7        0      672.9       19.0      9
ring crossing, clk to ring_clk      +805.3        0       63.8        0.4      2
ring crossing, ring_clk to clk      +813.3        0       79.0        0.7      3
reset inputs                        +599.7        0       47.4       15.3      1
==============================  ==========  =======  =========  =========  =====

The B grant does not exist on the base, so its row is the base grant less the 41 ps that the release's ECO cost. In ``shift`` every class but one keeps over 100 ps, and the reset bypass from ``rst_n`` into bank 12's SRAM address keeps +3.7 ps against the 1,111 ps bound (695.6 ps of cells and 60.0 ps of wire through 12 cells). SLVT: 164 of 46,813 cells (0.35%).

The walker inputs into the write queue's parity are the one failing class, 8 endpoints at -45.0 ps. The worst path runs from ``walker_req_vector[4]`` into ``entry_parity[6]``, with 399.1 ps in 10 cells and 60.5 ps in wires after the 500 ps outside the block. It is the release's path (runs/walker_path.rst), which kept +3.9 ps at the same stage at 1.111 ns, and loses about what the 111 ps of period less the 55 ps of its budget's cut predict (-52 ps). The B grant, the largest deficit that the plan expected, keeps +75.4 ps as estimated. Its base path in this placement has 661.4 ps of cells in 10 cells, against 800.0 ps in 13 cells on the release's clock-tree database.

The stage's repair sees more than this table. It times the functional SDC with ``test_mode`` left free, so that the test-mode bypass gets repair too, and so reads the bypass against the functional reset bound of 1,000 ps: 123 reset endpoints and the 8 walker endpoints fail in that view, the worst at -107.5 ps into bank 12's address (measured on the same database). Its log reads 139 endpoints and -108.5 ps with both corners loaded.

After the stage's repair
------------------------

The clock stage of ``make CONFIG=spc_fast cts`` (repeated to the digit by the make run of 764b368) resized 48 cells, 37 of them to SLVT, and swapped pins on 8, which cleared every setup endpoint::

    [INFO RSZ-0051] Resized 48 instances: 11 up, 0 up match, 0 down, 37 VT
    modes: stage=4_cts mode=func setup_SS_ps=4.5 hold_SS_ps=28.5 setup_FF_ps=184.2 hold_FF_ps=10.0
    modes: stage=4_cts mode=shift setup_SS_ps=114.7 hold_SS_ps=28.5 setup_FF_ps=535.0 hold_FF_ps=10.0

==============================  ===========  =======  ==========  =======
class                           before (ps)  failing  after (ps)  failing
==============================  ===========  =======  ==========  =======
walker inputs to the parity           -45.0        8        +4.8        0
SRAM address and write                +52.7        0      +161.5        0
SRAM read                            +328.1        0      +328.1        0
base write grant                     +116.4        0      +109.4        0
B grant, estimated                    +75.4        -       +68.4        -
reconciler match and drain            +75.7        0       +75.7        0
reset bypass in ``shift``              +3.7        0      +114.7        0
==============================  ===========  =======  ==========  =======

After repair the worst walker path has 344.8 ps of cells and 57.8 ps of wire in 9 cells. SLVT is 190 of 47,547 cells (0.40%), and hold repair added 734 buffers (672 with the 20 ps margin and 62 for the shift paths), against the release's 859 on its routed layout. Hold at FF reads +10.0 ps in both modes, above the 6 ps reserve.

Fixes
-----

The table justified only the first lever, Vt on the failing cones in repair, which the flow's repair already applies where slack is negative. It closed the walker class with 37 Vt swaps and no placement change, so the walker inputs were not buffered or moved (F3) and the write queue stays beside the bank-arbitration region. The SRAM lead is kept at the release's aim (85 ps, 72.1 to 89.4 ps at this stage): the read class has +328 ps and needs no lead, and the address class +161.5 ps after the lead. No RTL change was needed.

The routed stage may still cost the walker path its last picoseconds, as on the compact outline, so the grade sets ``setup_vt_margin`` to 10 ps for the Vt step on the extracted wires (flow/slew.tcl), and the route went ahead on this clock-tree database.
