source flow/spc_setup.tcl
source flow/lib.tcl

set_thread_count $threads
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# scan_replace fails on ASAP7, so each flop is rebuilt as its scan twin here
# with its data, clock and output nets kept. The scan inputs stay open until
# the chains are stitched by placement, ahead of the clock tree.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> type flavor]} {
    continue
  }
  if {![dict exists $scan_twins $type]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $type]_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops swapped in: $swapped"
read_sdc $sdc_func
set_parasitics

# OUTLINE
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# MACROS
# Two rows of eight along the north and south core edges, from the west edge.
# Going east, each pair is MY (pins east) then R0 (pins west), so the two pin
# edges face one channel, and the pair stands back to back with the next.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    dict set macros [$inst getName] $inst
  }
}
if {[dict size $macros] != 16} {
  error "expected 16 macros of $macro_master, found [dict size $macros]"
}
set master [$db findMaster $macro_master]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set channel [expr {round($pin_channel * $dbu)}]

# Rounds a distance from the core's west edge up to the site grid.
proc on_site {x} {
  global core site_width
  set offset [expr {$x - [$core xMin]}]
  return [expr {[$core xMin] + (($offset + $site_width - 1) / $site_width) * $site_width}]
}

set names [lsort -dictionary [dict keys $macros]]
set rows [list [expr {[$core yMax] - $macro_height}] [$core yMin]]
foreach y $rows {
  set x [$core xMin]
  for {set pair 0} {$pair < 4} {incr pair} {
    foreach orient {MY R0} {
      set inst [dict get $macros [lindex $names 0]]
      set names [lrange $names 1 end]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [on_site [expr {$x + $macro_width}]]
      if {$orient eq "MY"} {
        set x [on_site [expr {$x + $channel}]]
      }
    }
  }
}
set array_east [expr {$x / double($dbu)}]
set channel_south [expr {([$core yMin] + $macro_height) / double($dbu)}]
set channel_north [expr {([$core yMax] - $macro_height) / double($dbu)}]
puts [format "macro array: west edge to %.3f um, central channel %.3f to %.3f um" \
  $array_east $channel_south $channel_north]

# PINS
# West lookups enter the central channel. Results, replays, commits and drains
# sit along the east edge by the result stage and the reconciler. The walker
# is north over the write queue and the ring south-east over the ring node.
# Clock, reset, test and scan pins are south, just east of the macro rows.
set east_third [expr {$die_width * 2.0 / 3.0}]
set_io_pin_constraint -pin_names [get_ports lookup*] \
  -region left:[expr {$channel_south + 1}]-[expr {$channel_north - 1}]
set_io_pin_constraint -pin_names [get_ports {result* replay_* commit_* drain_*}] \
  -region right:*
set_io_pin_constraint -pin_names [get_ports walker_*] \
  -region top:$east_third-[expr {$die_width - 4}]
set_io_pin_constraint -pin_names [get_ports {scan_* clk rst_n test_mode}] \
  -region bottom:[expr {$array_east + 2}]-[expr {$east_third - 1}]
set_io_pin_constraint -pin_names [get_ports ring_*] \
  -region bottom:$east_third-[expr {$die_width - 4}]
place_pins -hor_layers M4 -ver_layers M5

# TAPS
# Rows within the halo of a macro are cut, which keeps cells clear of the
# macro edges and leaves the pin side free for access.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source flow/pdn.tcl

# BANK ARBITRATION REGION
# The arbiter keeps its own module, so its cells are found by their instance
# path. They are held to a region in the middle of the central channel, where
# the spare cells also go for the B revision.
set arbiter_cells {}
foreach inst [$block getInsts] {
  if {[string match *bank_arbiter*/* [$inst getName]]} {
    lappend arbiter_cells $inst
  }
}
if {![llength $arbiter_cells]} {
  error "no cells of the bank arbiter found"
}
set region_center [expr {([$core xMin] / double($dbu) + $array_east) / 2}]
set region_x1 [expr {round(($region_center - $arbiter_region_width / 2) * $dbu)}]
set region_x2 [expr {round(($region_center + $arbiter_region_width / 2) * $dbu)}]
set region_y1 [expr {round(($channel_south + $macro_halo) * $dbu)}]
set region_y2 [expr {round(($channel_north - $macro_halo) * $dbu)}]
set region [odb::dbRegion_create $block bank_arbitration]
odb::dbBox_create $region $region_x1 $region_y1 $region_x2 $region_y2
set group [odb::dbGroup_create $region bank_arbitration]
foreach inst $arbiter_cells {
  $group addInst $inst
}
puts "bank arbitration region: [llength $arbiter_cells] cells"

save_stage 2_floorplan
report_stage 2_floorplan
