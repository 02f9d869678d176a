
# LIBRARIES
# Slow and fast corners are loaded together, so repair sees setup at SS and
# hold at FF. The SRAM has one typical view, used at both.
proc read_libraries {{corners {SS FF}}} {
  global tech_lef cell_lefs macro_lef macro_lib vt_flavors
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavor $vt_flavors {
      foreach lib [cell_libs $flavor $corner] {
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $macro_lib
  }
}

# PARASITICS
# M8 and M9 carry only power, but the drop analysis needs a resistance on them.
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc set_routing {} {
  global min_signal_layer max_signal_layer min_clock_layer
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  set_routing_layers -clock $min_clock_layer-$max_signal_layer
}

# STAGES
proc open_stage {name {sdc ""}} {
  global build_dir threads sdc_func
  if {$sdc eq ""} {
    set sdc $sdc_func
  }
  set_thread_count $threads
  read_libraries
  read_db $build_dir/$name.odb
  read_sdc $sdc
  reserve_region
  set_parasitics
  set_routing
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb.tmp
  file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

# REGION RESERVE
# A grade whose B ECO needs room on the paths through the bank arbiter sets
# region_reserve. The flow's repair sessions then read the arbiter's cells
# that much slower than the SDC's late derate, so the base keeps the room.
# The stage check and sign-off time the SDC as written.
proc reserve_region {} {
  global region_reserve
  if {![info exists region_reserve]} {
    return
  }
  set cells [get_cells u_bank_arbiter/*]
  set_timing_derate -late [expr {1.05 * $region_reserve}] -cell_delay $cells
  puts [format "region reserve: %d arbiter cells derated by %.3f late" [llength $cells] [expr {1.05 * $region_reserve}]]
}

# TEST-MODE RESET BYPASS
# Repair sessions leave test_mode free, so that the bypass gets repair, and
# so time it against the functional reset bound. A grade whose shift SDC
# bounds the bypass more loosely sets bypass_bound to that figure: paths
# from the reset inputs then take it, and those into the synchronizers'
# first stages, the only ones that the functional mode times, keep the
# functional bound. The stage check and sign-off time each mode's SDC.
proc time_bypass {} {
  global bypass_bound
  if {![info exists bypass_bound]} {
    return
  }
  set firsts [get_cells {u_core_reset_sync.meta$_DFF_P_ u_ring_reset_sync.meta$_DFF_P_}]
  if {[llength $firsts] != 2} {
    error "bypass bound: [llength $firsts] of the 2 synchronizer first stages found"
  }
  set resets [get_ports {rst_n ring_rst_n}]
  set_max_delay $bypass_bound -ignore_clock_latency -from $resets
  set_max_delay $::reset_bound -ignore_clock_latency -from $resets -to $firsts
  puts [format "bypass bound: reset inputs at %s ps, %s ps into the synchronizers" $bypass_bound $::reset_bound]
}

# PINS OF ANOTHER LAYOUT
# Every signal pin takes the shapes, layers and status of the pin of the same
# name in a reference database of the same outline. A port that the reference
# lacks, or one without shapes there, stops the stage.
proc copy_pins {reference} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set source_db [odb::dbDatabase_create]
  odb::read_db $source_db $reference
  set source [[$source_db getChip] getBlock]
  foreach side {xMin yMin xMax yMax} {
    if {[[$source getDieArea] $side] != [[$block getDieArea] $side]} {
      error "pin reference $reference has another outline"
    }
  }
  set copied 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set reference_bterm [$source findBTerm $name]
    if {$reference_bterm eq "NULL" || ![llength [$reference_bterm getBPins]]} {
      error "pin reference $reference has no pin $name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    foreach reference_bpin [$reference_bterm getBPins] {
      set bpin [odb::dbBPin_create $bterm]
      foreach box [$reference_bpin getBoxes] {
        set layer [$tech findLayer [[$box getTechLayer] getName]]
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      $bpin setPlacementStatus [$reference_bpin getPlacementStatus]
    }
    incr copied
  }
  odb::dbDatabase_destroy $source_db
  puts "pins: $copied copied from $reference"
}

# Master name of a leaf instance, without the library flavor suffix.
proc cell_type {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} type
  return $type
}

# One line of figures for runs/runs.csv, and the worst paths.
proc report_stage {name} {
  global build_dir
  set reports $build_dir/reports
  file mkdir $reports
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set buffers 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      incr buffers
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set setup_wns [worst_slack -max -corner SS]
  set setup_tns [total_negative_slack -max -corner SS]
  set hold_wns [worst_slack -min -corner FF]
  set figures [format "stage=%s setup_wns_ps=%.1f setup_tns_ps=%.0f hold_wns_ps=%.1f cells=%d buffers=%d slvt_pct=%.1f cell_area_um2=%.0f utilization_pct=%.1f" \
    $name $setup_wns $setup_tns $hold_wns $cells $buffers [expr {100.0 * $slvt / max($cells, 1)}] $cell_area $utilization]
  puts $figures
  set channel [open $reports/$name.figures w]
  puts $channel $figures
  close $channel
  report_checks -path_delay max -group_path_count 5 -corner SS -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -corner FF -digits 1 > $reports/$name.hold.rpt
  report_tns > $reports/$name.tns.rpt

  # A grade that plans its SLVT share stops the stage above it, and keeps the
  # database beside the stage's name for reading.
  global slvt_plan_pct
  if {[info exists slvt_plan_pct] && 100.0 * $slvt / max($cells, 1) > $slvt_plan_pct} {
    if {[file exists $build_dir/$name.odb]} {
      file rename -force $build_dir/$name.odb $build_dir/$name.stopped.odb
    }
    error [format "stage %s stopped: SLVT on %.1f%% of the cells, %s%% planned" $name [expr {100.0 * $slvt / $cells}] $slvt_plan_pct]
  }
}
