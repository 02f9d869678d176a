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

# TEST-MODE RESET BYPASS
# The shift SDC bounds the bypass at the release's 1,111 ps
# (constraints/spc_fast_shift.sdc), so the repair sessions time it there
# rather than at the functional 1,000 ps (flow/lib.tcl, time_bypass).
set bypass_bound 1111

# SLEW ON THE GLOBAL ROUTE
# The repair on the global route's wires aims 20% under the 320 ps limit, and
# runs again after the timing repair (flow/route.tcl). On the second base the
# extracted far-load slew of the nets that read 200 ps or more on those
# wires, at either corner, came out up to 1.25 times the estimate (a BUFx24
# with 123 loads: 284.9 ps estimated, 326.8 ps extracted at FF), and 320 /
# 1.25 = 256 ps. On the first base the timing repair removed a buffer and
# merged 89 loads onto one driver after the slew repair had run (347 ps on
# the estimate at SS, 400.7 ps extracted).
set route_slew_margin 20
