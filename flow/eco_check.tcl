source flow/spc_setup.tcl
source flow/lib.tcl
source flow/modes.tcl
set build_dir build/spc_b
if {[info exists ::env(ECO_OUT)]} {
  set build_dir $::env(ECO_OUT)
}
if {[info exists ::env(ECO_THREADS)]} {
  set threads $::env(ECO_THREADS)
}

# EXTRACTION
# The patched database is extracted in a session of its own, as the base's
# is by flow/slew.tcl, and both modes are timed on it. A miss in either mode
# stops the ECO before its GDS is written.
set_thread_count $threads
read_libraries
read_db $build_dir/6_final.odb
set_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# SETUP ON EXTRACTED WIRES
# As in flow/slew.tcl, where setup_vt_margin is set: the cells that the ECO
# may change (the arbiter's, the spares and its own) take their SLVT twin
# first. Where the design still fails, the other logic cells of the failing
# paths take theirs in place, those on the most failing paths first. None of them moves, so the routing
# and the placement stay as they are. The swaps go into a fresh copy of the
# routed database.
proc vt_rounds {pattern margin} {
  set db [ord::get_db]
  set swaps {}
  for {set round 0} {$round < 4} {incr round} {
    puts [format "setup: round %d, worst %.1f ps at SS" $round [worst_slack -max -corner SS]]
    set swapped_now 0
    foreach end [find_timing_paths -path_delay max -corner SS -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![regexp $pattern $name] || [regexp {^(SDF|DFF|ICG|fakeram)} $master]
            || ![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
          continue
        }
        $inst swapMaster [$db findMaster $twin]
        dict set swaps $name $twin
        incr swapped_now
      }
    }
    if {!$swapped_now} {
      break
    }
  }
  return $swaps
}

# The failing paths after the ECO share the grant's stem, so the cells on
# the most failing paths go first, a few a round.
proc stem_rounds {pattern} {
  set db [ord::get_db]
  set swaps {}
  for {set round 0} {$round < 40} {incr round} {
    set ends [find_timing_paths -path_delay max -corner SS -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    if {![llength $ends]} {
      break
    }
    set counts {}
    foreach end $ends {
      set on_path {}
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [[$inst getMaster] getName]
        if {![regexp $pattern [$inst getName]] || [regexp {^(SDF|DFF|ICG|fakeram)} $master]
            || ![regexp {_ASAP7_75t_(L|R)$} $master]} {
          continue
        }
        dict set on_path [$inst getName] 1
      }
      foreach name [dict keys $on_path] {
        dict incr counts $name
      }
    }
    if {![dict size $counts]} {
      break
    }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $counts]
    puts [format "setup: round %d, worst %.1f ps at SS, %d failing endpoints" $round [worst_slack -max -corner SS] [llength $ends]]
    foreach {name count} [lrange $ranked 0 7] {
      set inst [[ord::get_db_block] findInst $name]
      regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin
      puts "setup: $name [[$inst getMaster] getName] to $twin, on $count failing paths"
      $inst swapMaster [$db findMaster $twin]
      dict set swaps $name $twin
    }
  }
  return $swaps
}

if {[info exists setup_vt_margin]} {
  read_spef $build_dir/6_final.spef
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set swaps [vt_rounds {^(u_bank_arbiter/|eco_b_|spare_)} $setup_vt_margin]
  puts [format "setup: %d cells of the region swapped to SLVT, worst %.1f ps at SS" [dict size $swaps] [worst_slack -max -corner SS]]
  if {[worst_slack -max -corner SS] < 0} {
    set outside [stem_rounds {^(?!u_bank_arbiter/|eco_b_|spare_)}]
    puts [format "setup: %d cells outside the region swapped to SLVT in place, worst %.1f ps at SS" [dict size $outside] [worst_slack -max -corner SS]]
    set swaps [dict merge $swaps $outside]
  }
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $build_dir/6_final.odb
  set routed_block [[$routed getChip] getBlock]
  dict for {name twin} $swaps {
    [$routed_block findInst $name] swapMaster [$routed findMaster $twin]
  }
  odb::write_db $routed $build_dir/6_final.odb.tmp
  file rename -force $build_dir/6_final.odb.tmp $build_dir/6_final.odb
  odb::write_def $routed_block $build_dir/6_final.def
}
check_modes 6_final $build_dir
