# CONGESTION AT GLOBAL ROUTE
# Global route with the flow's layer settings on one database, then the
# demand and capacity of each routing cell, horizontal and vertical layers
# apart, as a table for scripts/congestion_image.py. Demand counts the route
# guides over a cell. Capacity is the tracks through it less the macros (M2
# to M4) and the supply straps, before the router's layer adjustment.
source flow/spc_setup.tcl
source flow/lib.tcl
set_thread_count $::env(MAP_THREADS)
read_libraries
read_db $::env(MAP_DATABASE)
set_parasitics
set_routing
set adjustment 0.25
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $adjustment
global_route -congestion_iterations 50 -allow_congestion -verbose

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set cell [expr {[lindex $xs 1] - [lindex $xs 0]}]
set columns [llength $xs]
set rows [llength $ys]

# LAYERS
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set pitch [$layer getPitch]
  set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
  dict set layers $name [list $direction $pitch [expr {double($cell) / $pitch}]]
}

proc cells_of {box} {
  global cell columns rows
  set x1 [expr {max(0, [$box xMin] / $cell)}]
  set y1 [expr {max(0, [$box yMin] / $cell)}]
  set x2 [expr {min($columns - 1, ([$box xMax] - 1) / $cell)}]
  set y2 [expr {min($rows - 1, ([$box yMax] - 1) / $cell)}]
  return [list $x1 $y1 $x2 $y2]
}

# CAPACITY
array set capacity {}
for {set x 0} {$x < $columns} {incr x} {
  for {set y 0} {$y < $rows} {incr y} {
    foreach direction {h v} {
      set capacity($x,$y,$direction) 0.0
    }
    foreach {name entry} $layers {
      set capacity($x,$y,$name) [lindex $entry 2]
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [cells_of [$inst getBBox]] x1 y1 x2 y2
  for {set x $x1} {$x <= $x2} {incr x} {
    for {set y $y1} {$y <= $y2} {incr y} {
      foreach name {M2 M3 M4} {
        set capacity($x,$y,$name) 0.0
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set name [[$box getTechLayer] getName]
      if {![dict exists $layers $name]} {
        continue
      }
      lassign [dict get $layers $name] direction pitch
      set width [expr {$direction eq "h" ? [$box getDY] : [$box getDX]}]
      set lost [expr {($width + $pitch) / double($pitch)}]
      lassign [cells_of $box] x1 y1 x2 y2
      for {set x $x1} {$x <= $x2} {incr x} {
        for {set y $y1} {$y <= $y2} {incr y} {
          set capacity($x,$y,$name) [expr {max(0.0, $capacity($x,$y,$name) - $lost)}]
        }
      }
    }
  }
}
for {set x 0} {$x < $columns} {incr x} {
  for {set y 0} {$y < $rows} {incr y} {
    foreach {name entry} $layers {
      set direction [lindex $entry 0]
      set capacity($x,$y,$direction) [expr {$capacity($x,$y,$direction) + $capacity($x,$y,$name)}]
    }
  }
}

# DEMAND
array set demand {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {![dict exists $layers $name]} {
      continue
    }
    set direction [lindex [dict get $layers $name] 0]
    lassign [cells_of [$guide getBox]] x1 y1 x2 y2
    for {set x $x1} {$x <= $x2} {incr x} {
      for {set y $y1} {$y <= $y2} {incr y} {
        if {[info exists demand($x,$y,$direction)]} {
          set demand($x,$y,$direction) [expr {$demand($x,$y,$direction) + 1}]
        } else {
          set demand($x,$y,$direction) 1
        }
      }
    }
  }
}

set channel [open $::env(MAP_TABLE) w]
puts $channel "# cell_um [expr {$cell / double([$block getDbUnitsPerMicron])}] columns $columns rows $rows"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $channel "macro [cells_of [$inst getBBox]]"
  }
}
for {set x 0} {$x < $columns} {incr x} {
  for {set y 0} {$y < $rows} {incr y} {
    set line [list $x $y]
    foreach direction {h v} {
      set used [expr {[info exists demand($x,$y,$direction)] ? $demand($x,$y,$direction) : 0}]
      lappend line $used [format %.1f $capacity($x,$y,$direction)]
    }
    puts $channel $line
  }
}
close $channel
puts "congestion table: $::env(MAP_TABLE)"
