yosys -import

if {[info exists ::env(SHADOW_ENTRIES)]} {
  set shadow_entries $::env(SHADOW_ENTRIES)
}
source flow/spc_setup.tcl
if {[info exists ::env(RTL_DIR)]} {
  set rtl_files [lsort [glob $::env(RTL_DIR)/*.sv]]
}
set output $::env(SYNTH_OUT)
set report_dir [file dirname $output]

# LIBRARIES
# Every flavor is read as black boxes, so instantiated cells resolve.
set map_libs [cell_libs L SS]
foreach flavor $vt_flavors {
  foreach lib [cell_libs $flavor SS] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
  }
}
read_liberty -overwrite -setattr liberty_cell -lib $macro_lib

# READ
read_slang -D SYNTHESIS --top $design -G SHADOW_ENTRIES=$shadow_entries \
  --keep-hierarchy --compat=vcs --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# The arbiter stays a module of its own, so the write grant remains a real
# net between it and the write queue for the B revision.
setattr -mod -set keep_hierarchy 1 spc_bank_arbiter*

# COARSE
synth -top $design -flatten -run :fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -run fine: -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# FLOPS
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex $map_libs end] {*}$dont_use_args
opt
setundef -zero

# LOGIC
# Mapped for delay with area recovery. No adder map: ABC builds the adders.
set constraint_file $report_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  {*}$lib_args {*}$dont_use_args -constr $constraint_file
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# CHECK AND WRITE
tee -o $report_dir/1_synth_check.txt check
check -assert -mapped
tee -o $report_dir/1_synth_stat.txt stat {*}$lib_args -liberty $macro_lib
write_verilog -noattr -noexpr -nohex -nodec $output
