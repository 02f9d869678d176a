source flow/spc_setup.tcl
source flow/lib.tcl
source flow/modes.tcl
set ::clock_tree_built 1
open_stage 6_final

# SLEW ON EXTRACTED WIRES
# Estimates miss a few long nets by a few percent. Drivers of nets that come
# within 5% of the library's 320 ps slew limit on extracted wires take their
# SLVT twin, which has the same footprint and pins, so the routing stays.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef

set_max_transition [expr {0.95 * 320}] [current_design]
with_output_to_variable report {
  report_check_types -max_slew -violators
}
set drivers {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] 1
  }
}

# SETUP ON EXTRACTED WIRES
# A derivative whose routed paths come out short at SS sets setup_vt_margin.
# The logic cells on each path that ends within the margin take their SLVT
# twin, in rounds. The SDC is read again first, so that the port budgets
# count from the register that the stage check uses once the wires are in.
set setup_swaps {}
if {[info exists setup_vt_margin]} {
  read_sdc $sdc_func
  reserve_region
  set db [ord::get_db]
  for {set round 0} {$round < 4} {incr round} {
    puts [format "setup: round %d, worst %.1f ps at SS" $round [worst_slack -max -corner SS]]
    set swapped_now 0
    foreach end [find_timing_paths -path_delay max -corner SS -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_vt_margin] {
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|fakeram)} $master] || ![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
          continue
        }
        $inst swapMaster [$db findMaster $twin]
        dict set setup_swaps [$inst getName] $twin
        incr swapped_now
      }
    }
    if {!$swapped_now} {
      break
    }
  }
  puts [format "setup: %d cells swapped to SLVT, worst %.1f ps at SS" [dict size $setup_swaps] [worst_slack -max -corner SS]]
}

# The swaps go into a fresh copy of the routed database, because extraction
# drops the router's patches from the one in this session.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build_dir/6_final.odb
set routed_block [[$routed getChip] getBlock]
set swapped 0
foreach name [dict keys $drivers] {
  set inst [$routed_block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
    continue
  }
  $inst swapMaster [$routed findMaster $twin]
  puts "slew: $name $master to $twin"
  incr swapped
}
puts "slew: $swapped drivers swapped to SLVT"
dict for {name twin} $setup_swaps {
  [$routed_block findInst $name] swapMaster [$routed findMaster $twin]
}

odb::write_db $routed $build_dir/6_final.odb.tmp
file rename -force $build_dir/6_final.odb.tmp $build_dir/6_final.odb
odb::write_def $routed_block $build_dir/6_final.def

# SLEW AFTER THE SWAPS
# A wire whose own resistance makes the slew is not helped by a faster
# driver, so the layout is checked again against the library's limit, each
# corner in a session of its own (flow/slew_check.tcl). Pins still over it
# are repaired on the routed layout (flow/slew_repair.tcl) and the stage is
# timed again, and a second pass (SLEW_FINAL) stops on any pin still over it.
set over_corners {}
foreach corner {SS FF} {
  file delete $build_dir/slew_nets_$corner.txt
  exec env SLEW_CORNER=$corner openroad -no_init -exit flow/slew_check.tcl > $build_dir/logs/6_slew_check_$corner.log 2>@1
  if {[file exists $build_dir/slew_nets_$corner.txt]} {
    lappend over_corners $corner
  }
}
puts "slew: pins over the limit at: [expr {[llength $over_corners] ? $over_corners : {no corner}}]"
if {[llength $over_corners] && ![info exists ::env(SLEW_FINAL)]} {
  puts "slew: repair follows (flow/slew_repair.tcl)"
  exit 0
}
if {[llength $over_corners]} {
  file rename -force $build_dir/6_final.odb $build_dir/6_final.stopped.odb
  error "stage 6_final stopped: pins over the slew limit at $over_corners"
}
check_modes 6_final
