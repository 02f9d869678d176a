source flow/spc_setup.tcl
set failures {}
set notes {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# True when two boxes, each {x1 y1 x2 y2}, overlap with positive area.
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# READ
# The design is a placed database or its DEF. The floorplan database gives the
# utilization that the outline was sized for.
set design_file $::env(CHECK_DATABASE)
set floorplan_file $build_dir/2_floorplan.odb
if {[info exists ::env(CHECK_FLOORPLAN)]} {
  set floorplan_file $::env(CHECK_FLOORPLAN)
}
foreach file [list $design_file $floorplan_file] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
if {[file extension $design_file] eq ".def"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  read_def $design_file
} else {
  read_db $design_file
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "no design in $design_file"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_block [[$floorplan_db getChip] getBlock]

# OUTLINE
# The die is 1.7 wide to 1 high. Its height is a whole number of 2.16 um
# steps (8 rows) and its width a whole number of sites, so the ratio can miss
# 1.7 by the width of a few sites: 0.005 is 0.8 um on a 195 um side.
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
puts [format "die %.3f x %.3f um, aspect %.4f" $width $height $aspect]
if {abs($aspect - 1.7) > 0.005} {
  fail [format "aspect %.4f, 1.7 +/- 0.005 expected" $aspect]
}
foreach side {xMin yMin xMax yMax} {
  if {[[$floorplan_block getDieArea] $side] != [$die $side] || [[$floorplan_block getCoreArea] $side] != [$core $side]} {
    fail "die or core $side differs from the floorplan database"
  }
}

# UTILIZATION
# Standard cells and macros over the core, at the floorplan, where the
# netlist is the synthesized one with its scan flops. Tap cells and fill are
# left out. The outline is sized once, so the figure moves with the RTL until
# it is frozen: 1 point either way is about 200 um2 of cells.
proc utilization {block} {
  global dbu
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
}
set floorplan_utilization [utilization $floorplan_block]
set placed_utilization [utilization $block]
puts [format "utilization %.2f%% at the floorplan, %.2f%% in %s" \
  $floorplan_utilization $placed_utilization [file tail $design_file]]
if {abs($floorplan_utilization - $utilization_target) > 1.0} {
  fail [format "utilization %.2f%% at the floorplan, %.1f +/- 1 expected" $floorplan_utilization $utilization_target]
}

# PIN SIDES
set sides {
  west {lookup*}
  east {result* replay_* commit_* drain_*}
  north {walker_*}
  south {ring_* scan_* clk rst_n ring_clk ring_rst_n test_mode}
}
set top_layer [[[$block getTech] findLayer $max_signal_layer] getRoutingLevel]
set macro_rows_top 0
set macro_rows_bottom [$die yMax]
set array_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set box [$inst getBBox]
    set array_east [expr {max($array_east, [$box xMax])}]
    if {[$box yMin] == [$core yMin]} {
      set macro_rows_top [expr {max($macro_rows_top, [$box yMax])}]
    } else {
      set macro_rows_bottom [expr {min($macro_rows_bottom, [$box yMin])}]
    }
  }
}
set east_third [expr {[$die xMax] * 2 / 3}]
set pin_count 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_pins
    continue
  }
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    if {$wanted ne ""} {
      break
    }
  }
  if {$wanted eq ""} {
    fail "pin $name has no side in the plan"
    continue
  }
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {![llength $boxes]} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex $boxes 0]
  set found ""
  if {[$box xMin] == [$die xMin]} {
    set found west
  } elseif {[$box xMax] == [$die xMax]} {
    set found east
  } elseif {[$box yMax] == [$die yMax]} {
    set found north
  } elseif {[$box yMin] == [$die yMin]} {
    set found south
  }
  if {$found ne $wanted} {
    fail "pin $name is on the [expr {$found eq {} ? {inside} : $found}] edge, $wanted expected"
    continue
  }
  if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
    fail "pin $name is on [[$box getTechLayer] getName], above $max_signal_layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Segments within each edge follow the units behind the pins.
  if {[string match lookup* $name] && ($y < $macro_rows_top || $y > $macro_rows_bottom)} {
    fail "pin $name is outside the central channel"
  }
  if {([string match walker_* $name] || [string match ring_* $name]) && $x < $east_third} {
    fail "pin $name is west of the east third"
  }
  if {$wanted eq "south" && ![string match ring_* $name] && ($x < $array_east || $x > $east_third)} {
    fail "pin $name is outside the middle of the south edge"
  }
  incr pin_count
}
puts "signal pins on their sides: $pin_count of [expr {[llength [$block getBTerms]] - $supply_pins}]"

# PINS OF THE RELEASE
# A grade that drops in where the release sits (pin_reference in its
# settings, or CHECK_PIN_REFERENCE) must have each signal pin's shapes and
# layers exactly as the release's database has them, and no other port.
if {[info exists ::env(CHECK_PIN_REFERENCE)]} {
  set pin_reference $::env(CHECK_PIN_REFERENCE)
}
if {[info exists pin_reference]} {
  if {![file readable $pin_reference]} {
    error "cannot read $pin_reference"
  }
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $pin_reference
  set reference_block [[$reference_db getChip] getBlock]
  proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return [lsort $shapes]
  }
  set compared 0
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    lappend names $name
    set reference_bterm [$reference_block findBTerm $name]
    if {$reference_bterm eq "NULL"} {
      fail "pin $name is not in the release's database $pin_reference"
      continue
    }
    set shapes [pin_shapes $bterm]
    if {![llength $shapes] || $shapes ne [pin_shapes $reference_bterm]} {
      fail "pin $name differs from the release's: $shapes, against [pin_shapes $reference_bterm]"
      continue
    }
    incr compared
  }
  foreach bterm [$reference_block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $names} {
      fail "pin [$bterm getName] of the release is missing"
    }
  }
  puts "signal pins equal to the release's ($pin_reference): $compared of [llength $names]"
}

# MACROS
# Two rows of eight on the north and south core edges in the western two
# thirds. Along each row the orientation alternates MY, R0, so a pair faces
# one pin channel and stands back to back with the next pair.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set channel [expr {round($pin_channel * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set rows {north {} south {}}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box yMax] == [$core yMax]} {
    dict lappend rows north $inst
  } elseif {[$box yMin] == [$core yMin]} {
    dict lappend rows south $inst
  } else {
    fail "macro [$inst getName] is on neither core edge"
  }
  if {[$box xMax] > [$core xMin] + [$core dx] * 2 / 3} {
    fail "macro [$inst getName] is east of the western two thirds"
  }
}
if {[llength $macros] != 16} {
  fail "[llength $macros] macros of $macro_master, 16 expected"
}
dict for {row members} $rows {
  if {[llength $members] != 8} {
    fail "$row row holds [llength $members] macros, 8 expected"
  }
  set members [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
  set previous ""
  foreach inst $members {
    set wanted [expr {$previous eq "" || [$previous getOrient] eq "R0" ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      fail "macro [$inst getName] is [$inst getOrient], $wanted expected in the $row row"
    }
    if {$previous ne ""} {
      set gap [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]
      if {$wanted eq "R0" && abs($gap - $channel) > $site_width} {
        fail [format "pin channel before macro %s is %.3f um, %.3f expected" [$inst getName] [um $gap] $pin_channel]
      }
      if {$wanted eq "MY" && ($gap < 0 || $gap > $site_width)} {
        fail [format "macro %s is %.3f um from its back to back neighbour" [$inst getName] [um $gap]]
      }
    }
    set previous $inst
  }
}

# KEEP-OUTS
# No standard cell comes within the halo of a macro.
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]] [$inst getName]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach {keepout name} $keepouts {
    if {[overlaps $box $keepout]} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] is inside the keep-out of $name"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells inside macro keep-outs"
}

# BANK ARBITRATION REGION
set region [$block findRegion bank_arbitration]
if {$region eq "NULL"} {
  fail "no bank arbitration region"
} else {
  set region_box [lindex [$region getBoundaries] 0]
  set outside 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] < [$region_box xMin] || [$box xMax] > [$region_box xMax] || [$box yMin] < [$region_box yMin] || [$box yMax] > [$region_box yMax]} {
        incr outside
      }
    }
  }
  if {$outside} {
    fail "$outside bank arbitration cells are outside their region"
  }
}

# ROUTING LAYERS
# Signals route on M1 to M7. M8 and M9 carry only the supplies.
if {$max_signal_layer ne "M7"} {
  fail "the flow routes signals up to $max_signal_layer"
}
if {[$block getMaxRoutingLayer] > $top_layer} {
  fail "the database allows routing up to level [$block getMaxRoutingLayer]"
}
set signal_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_layer} {
        fail "net [$net getName] has a special wire on [[$box getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr signal_wires
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} {
      fail "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}
if {!$signal_wires} {
  lappend notes "no signal wires yet, so only pins, settings and supply layers are checked"
}

# SCAN
# Every flop is a scan flop with its enable on scan_en through buffers only.
# Chains, once stitched, run from scan_in or scan_ring_in to the output of the
# same name, stay in one clock domain and never end on a synchronizer's first
# stage.

# Follows a net back through buffers to the port or output pin that drives it.
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Clock port behind a flop, through buffers, inverters and clock gates.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set source [source_of $net]
    if {[lindex $source 0] ne "pin"} {
      return [lindex $source 1]
    }
    set gate [[lindex $source 1] getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set scan_flops {}
set plain_flops 0
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF|^DHL|^DLL} $master]} {
    incr plain_flops
  }
  if {![string match SDF* $master]} {
    continue
  }
  lappend scan_flops $inst
  if {[source_of [[$inst findITerm SE] getNet]] ne {port scan_en}} {
    fail "scan flop [$inst getName] has its enable off scan_en"
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$plain_flops} {
  fail "$plain_flops flops have no scan"
}
puts "scan flops: [llength $scan_flops], with a scan input connected: $stitched"

if {!$stitched} {
  lappend notes "chains are not stitched yet (the stage before the clock tree)"
  if {[info exists ::env(REQUIRE_CHAINS)] && $::env(REQUIRE_CHAINS)} {
    fail "chains are not stitched"
  }
} else {
  set next_flop {}
  foreach inst $scan_flops {
    set source [source_of [[$inst findITerm SI] getNet]]
    dict set next_flop $source $inst
  }
  set chained 0
  set chain_domains {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_(in\[\d+\]|ring_in)$} $name]} {
      continue
    }
    set key [list port $name]
    set domain ""
    set last ""
    while {[dict exists $next_flop $key]} {
      set inst [dict get $next_flop $key]
      dict unset next_flop $key
      set flop_domain [clock_domain $inst]
      if {$domain eq ""} {
        set domain $flop_domain
      } elseif {$flop_domain ne $domain} {
        fail "chain from $name crosses from $domain to $flop_domain at [$inst getName]"
      }
      incr chained
      set last $inst
      set key [list pin [$inst findITerm QN]]
    }
    dict lappend chain_domains $domain $name
    if {$last ne "" && [string match *meta* [$last getName]]} {
      fail "chain from $name ends on the synchronizer stage [$last getName]"
    }
  }
  foreach {domain wanted} {clk 16 ring_clk 1} {
    set count [expr {[dict exists $chain_domains $domain] ? [llength [dict get $chain_domains $domain]] : 0}]
    if {$count != $wanted} {
      fail "$count chains on $domain, $wanted expected"
    }
  }
  if {$chained != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - $chained}] scan flops are on no chain"
  }
}

# VERDICT
foreach note $notes {
  puts "note: $note"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS floorplan and scan targets"
