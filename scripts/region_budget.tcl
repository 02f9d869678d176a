# REGION AND CHANNEL BUDGET
# Cell area by floorplan region, and the nets and horizontal tracks at each
# north-south cut through the macro array, on one database.
read_db $::env(BUDGET_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# MACRO ROWS AND CHANNELS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set south_top 0
set north_bottom [$core yMax]
set array_east 0
set south_edges {}
foreach box $macros {
  set array_east [expr {max($array_east, [$box xMax])}]
  if {[$box yMin] == [$core yMin]} {
    set south_top [expr {max($south_top, [$box yMax])}]
    lappend south_edges [list [$box xMin] [$box xMax]]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set south_edges [lsort -integer -index 0 $south_edges]

# Pin channels are the gaps wider than a site between macros of a row, and
# the back-to-back joints are the cuts between them.
set pin_channels {}
set cuts {}
for {set index 1} {$index < [llength $south_edges]} {incr index} {
  set west [lindex $south_edges [expr {$index - 1}] 1]
  set east [lindex $south_edges $index 0]
  if {$east - $west > 1000} {
    lappend pin_channels [list $west $east]
  } else {
    lappend cuts [expr {($west + $east) / 2}]
  }
}
lappend cuts $array_east

set regions [list \
  east [list $array_east [$core yMin] [$core xMax] [$core yMax]] \
  central [list [$core xMin] $south_top $array_east $north_bottom]]
set index 1
foreach channel $pin_channels {
  lassign $channel west east
  lappend regions pin_channel_$index [list $west [$core yMin] $east $south_top]
  lappend regions pin_channel_$index [list $west $north_bottom $east [$core yMax]]
  incr index
}
set arbiter [$block findRegion bank_arbitration]
set arbiter_box [lindex [$arbiter getBoundaries] 0]
set arbiter_box [list [$arbiter_box xMin] [$arbiter_box yMin] [$arbiter_box xMax] [$arbiter_box yMax]]

proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
}

# CELL AREA BY REGION
# Fill and tap cells are left out. The bank-arbitration region is a part of
# the central channel and is also counted on its own.
set names [concat [lsort -unique [dict keys $regions]] bank_arbitration other]
foreach name $names {
  dict set area $name 0.0
  dict set hold $name 0
  dict set spares $name 0
  dict set room $name 0.0
}
foreach {name box} $regions {
  lassign $box x1 y1 x2 y2
  dict set room $name [expr {[dict get $room $name] + [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
}
lassign $arbiter_box x1 y1 x2 y2
dict set room bank_arbitration [expr {[um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set found other
  foreach {name region_box} $regions {
    if {[inside $x $y $region_box]} {
      set found $name
      break
    }
  }
  set places [list $found]
  if {[inside $x $y $arbiter_box]} {
    lappend places bank_arbitration
  }
  foreach place $places {
    dict set area $place [expr {[dict get $area $place] + $cell_area}]
    if {[string match hold* [$inst getName]]} {
      dict incr hold $place
    }
    if {[string match spare_* [$inst getName]]} {
      dict incr spares $place
    }
  }
}
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, array east edge %.3f um, central channel %.3f to %.3f um" \
  [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]] [um [$core dx]] [um [$core dy]] \
  [um $array_east] [um $south_top] [um $north_bottom]]
puts [format "%-18s %10s %10s %8s %6s %6s" region room_um2 cells_um2 density hold spares]
foreach name $names {
  set region_room [dict get $room $name]
  puts [format "%-18s %10.1f %10.1f %7.1f%% %6d %6d" $name $region_room [dict get $area $name] \
    [expr {$region_room > 0 ? 100.0 * [dict get $area $name] / $region_room : 0}] [dict get $hold $name] [dict get $spares $name]]
}

# TRACKS AT EACH CUT
# A net whose pins lie on both sides of a cut crosses it on a horizontal
# layer: M2 or M4 in the central channel, or M6 anywhere, since the macros
# block M1 to M4 only. Tracks under a supply strap, with its spacing, are
# counted apart.
proc tracks {layer y1 y2} {
  global block tech
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set count 0
  for {set pattern 0} {$pattern < [$grid getNumGridPatternsY]} {incr pattern} {
    lassign [$grid getGridPatternY $pattern] origin lines step
    for {set line 0} {$line < $lines} {incr line} {
      set y [expr {$origin + $line * $step}]
      if {$y >= $y1 && $y < $y2} {
        lappend count $y
      }
    }
  }
  return [lrange $count 1 end]
}

proc strapped {layer x ys} {
  global block tech
  set spacing [[$tech findLayer $layer] getSpacing]
  set blocked 0
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x && [$box xMax] >= $x} {
          lappend straps [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        }
      }
    }
  }
  foreach y $ys {
    foreach strap $straps {
      if {$y > [lindex $strap 0] && $y < [lindex $strap 1]} {
        incr blocked
        break
      }
    }
  }
  return $blocked
}

set halo [expr {round(1.08 * $dbu)}]
puts [format "%-8s %6s %6s %6s %6s %6s %6s %6s %6s" cut_um nets M2 M4 M6_chan M6_strap M6_rows M6_strap total_free]
foreach cut $cuts {
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set west 0
    set east 0
    foreach iterm [$net getITerms] {
      if {![[$iterm getInst] isPlaced]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      if {$x < $cut} { set west 1 } else { set east 1 }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      if {[$box xMin] < $cut} { set west 1 } else { set east 1 }
    }
    if {$west && $east} {
      incr crossing
    }
  }
  set m2 [tracks M2 [expr {$south_top + $halo}] [expr {$north_bottom - $halo}]]
  set m4 [tracks M4 $south_top $north_bottom]
  set m6_channel [tracks M6 $south_top $north_bottom]
  set m6_rows [concat [tracks M6 [$core yMin] $south_top] [tracks M6 $north_bottom [$core yMax]]]
  set channel_straps [strapped M6 $cut $m6_channel]
  set row_straps [strapped M6 $cut $m6_rows]
  set free [expr {[llength $m4] + [llength $m6_channel] - $channel_straps + [llength $m6_rows] - $row_straps}]
  puts [format "%-8.3f %6d %6d %6d %6d %6d %6d %6d %6d" [um $cut] $crossing [llength $m2] [llength $m4] \
    [llength $m6_channel] $channel_straps [llength $m6_rows] $row_straps $free]
}

# ROUTED WIRES AT EACH CUT
# On a routed database, the signal wires that cross each cut, by layer, in
# the central channel and over the macro rows.
set segments {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
      continue
    }
    if {$opcode ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      continue
    }
    set point [$decoder getPoint]
    set layer [[$decoder getLayer] getName]
    if {[llength $previous] && [lindex $previous 0] eq $layer && [lindex $previous 2] == [lindex $point 1]} {
      lappend segments [list $layer [lindex $previous 1] [lindex $point 0] [lindex $point 1]]
    }
    set previous [list $layer {*}[lrange $point 0 1]]
  }
}
if {[llength $segments]} {
  puts [format "%-8s %-8s %6s %6s %6s %6s" cut_um part M2 M4 M6 all]
  foreach cut $cuts {
    foreach part {channel rows} {
      set count {M2 0 M4 0 M6 0}
      foreach segment $segments {
        lassign $segment layer x1 x2 y
        if {$layer ni {M2 M4 M6} || min($x1, $x2) >= $cut || max($x1, $x2) <= $cut} {
          continue
        }
        set in_channel [expr {$y > $south_top && $y < $north_bottom}]
        if {($part eq "channel") == $in_channel} {
          dict incr count $layer
        }
      }
      puts [format "%-8.3f %-8s %6d %6d %6d %6d" [um $cut] $part [dict get $count M2] [dict get $count M4] [dict get $count M6] \
        [expr {[dict get $count M2] + [dict get $count M4] + [dict get $count M6]}]]
    }
  }
}
