source flow/spc_setup.tcl
source flow/lib.tcl
open_stage 3_place_gp
set_dont_use $repair_dont_use
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Setup is repaired at SS with FF loaded too. Hold waits for the clock tree.
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect

save_stage 3_place
write_def $build_dir/3_place.def
report_stage 3_place
