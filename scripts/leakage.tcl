source flow/spc_setup.tcl
source flow/lib.tcl
set corner $::env(LEAKAGE_CORNER)
read_libraries [list $corner]
read_db $::env(LEAKAGE_DATABASE)
read_spef $::env(LEAKAGE_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_func

# LEAKAGE
# Activity does not enter leakage, so the SDC's default activity serves.
report_power -corner $corner -digits 6
