# FAST GRADE
# The frozen RTL implemented at 1.000 ns in the release's outline, pins and
# floorplan: every setting of flow/spc_setup.tcl stands except those below.

# CONSTRAINTS
# The release's SDC files, read through the grade's own, which set the
# period, the port budgets and the bounds (doc/specification.rst).
set sdc_func constraints/spc_fast_func.sdc
set sdc_shift constraints/spc_fast_shift.sdc

# PINS
# The release's pins, shapes and layers, copied from its global placement
# (the Makefile makes it first), so the grade drops in where the release sits.
set pin_reference build/spc/3_place_gp.odb

# VT
# SLVT is limited to 28% of the instances. The flow stops a stage above 20%,
# so that late repairs and the B ECO keep room.
set slvt_plan_pct 20

# ROUTED SETUP
# As for the compact outline: the cells on paths that end within 10 ps at SS
# on the extracted wires take their SLVT twin, which keeps the routing.
set setup_vt_margin 10

# B ECO ROOM
# The B ECO puts four gates (the bank match's AND3, the head test, the yield
# NAND3 and the grant OA31, 155 ps) between the lookups' bank match and the
# arbiter's blocked terms. On the first fast base its worst grant path missed
# by 66.7 ps on estimated wires, and routing took another 42 ps from the
# compact's grant. That path holds 577 ps of the arbiter's cells, so the base
# is repaired with them read 20% slower.
set region_reserve 1.2
