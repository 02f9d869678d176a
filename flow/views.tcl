source flow/spc_setup.tcl
source flow/lib.tcl
set_thread_count $threads

# HAND-OFF VIEWS
# One corner a session (VIEW_CORNER), since with several corners loaded the
# fast timing model takes the slow clock-to-output and hides hold at the top.
# The abstract, the netlist, the SPEF and the SDC are written with SS.
set corner $::env(VIEW_CORNER)
set views $build_dir/views
file mkdir $views
read_libraries [list $corner]
read_db $build_dir/6_final.odb

# The timing model must not count the driving cell of the clock port into
# every arc, so the SDC is read without set_driving_cell.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/spc_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# PARASITICS
set spef $views/spc.spef
if {$corner eq "SS"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# VIEWS
write_timing_model -library_name spc_$corner $views/spc_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/spc.lef
  write_verilog $views/spc.v
  write_verilog -include_pwr_gnd $views/spc_pg.v
  write_sdc -no_timestamp $views/spc_func.sdc
}
puts "views: $corner written to $views"
