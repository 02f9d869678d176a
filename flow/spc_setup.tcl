# DESIGN
# SPC_CONFIG names a layout of the same netlist. The release is spc, and a
# derivative's own settings follow the release's at the end of this file.
set design spc
set config spc
if {[info exists ::env(SPC_CONFIG)]} {
  set config $::env(SPC_CONFIG)
}
set build_dir build/$config
set rtl_files [lsort [glob rtl/*.sv]]
if {![info exists shadow_entries]} {
  set shadow_entries 128
}

# CONSTRAINTS
# Each mode's SDC. A speed grade names its own, which set the grade's period,
# budgets and bounds and then read these.
set sdc_func constraints/spc_func.sdc
set sdc_shift constraints/spc_shift.sdc

# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeram7_256x34
set macro_lef $platform/lef/$macro_master.lef
set macro_lib $lib_dir/$macro_master.lib

# LVT comes first, so synthesis maps to it and the flops and tree buffers are LVT.
# Placement repair may swap to RVT or SLVT.
set vt_flavors {L R SL}

# Liberty files of one flavor (L, R or SL) at one corner (SS, TT or FF).
proc cell_libs {flavor corner} {
  global lib_dir
  set vt ${flavor}VT
  return [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# CELL CHOICE
# DFFHQx4 has no scan twin, and the fractional and ICG/SDF cells are kept
# out of synthesis as the platform does. Scan flops come in by swap.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFHQN* DFFLQN*}
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_master TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# FLOORPLAN
# The outline is fixed. It is sized from the synthesis at 128 shadow entries,
# the size nearest the planned instance count: the cells after the scan swap
# and 6,001 um2 of SRAM make 52.8% of a 193.968 x 112.32 um core. The core
# height is a multiple of 2.16 um, so both macro rows sit on rows and on M4
# tracks.
set die_width 198.288
set die_height 116.64
set core_margin 2.16
set utilization_target 52.0

# Macro rows: pairs face each other across a pin channel and stand back to
# back with the next pair.
set pin_channel 8.64
set macro_halo 1.08

# Bank arbitration region, centred on the macro array in the central channel.
set arbiter_region_width 16.2

# POWER GRID
set rail_pitch 0.54
set m5_pitch 5.4
set m6_pitch 5.4
set m7_pitch 12.8
set m7_width 0.544
# The M8 and M9 mesh is the supply's spreading layer between the bumps: at
# 21.6 um the static VDD drop reached 2.25%, most of it along the straps
# within 20 um of a bump. At 7.2 um each rail has three times the straps.
set mesh_pitch 7.2
set mesh_width 1.6

# ROUTING
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4

# REPAIR MARGINS
# Slew and capacitance repair aim 10% under the library limits, since the
# extracted wires of long nets came out a few percent over the estimates.
# Hold is repaired 20 ps past zero: the routed block lost about 9 ps of hold
# between the global-route estimate and extraction.
set slew_margin 10
set cap_margin 10
set hold_margin 20

# PLACEMENT
set place_density 0.62
set threads 8

# CLOCK TREE
# The release's tree is the tool's alone. The SRAM clock pins are aimed this
# far ahead of the register mean at SS.
set clock_balance 0
set sram_lead 85

# DERIVATIVE
if {$config ne "spc"} {
  source flow/$config.tcl
}
