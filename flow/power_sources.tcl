# Writes the power.sources lists of signoff/spc.toml from the M9 straps of
# the floorplan database (CHECK_DATABASE), so that the feed points follow
# the mesh.
#
# The chip's bumps sit on a 50 um grid for each rail, VDD and VSS staggered
# by 25 um, with a VSS bump on the block's lower left corner (die origin).
# Each bump whose 16 um pad lies over an M9 strap of its rail feeds that
# strap under the pad, at up to three points spread evenly over the part of
# the pad that lies on the strap. A strap counts as under the pad when its
# centre line lies within the pad.
#
# Usage: CHECK_DATABASE=build/spc/2_floorplan.odb openroad -no_init -exit flow/power_sources.tcl

set bump_pitch 50.0
set pad_half 8.0
set offsets {VDD {25.0 25.0} VSS {0.0 0.0}}

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [expr {[$die xMax] / 1000.0}]
set die_y [expr {[$die yMax] / 1000.0}]

proc fmt {value} {
  return [format %.2f $value]
}

set failed 0
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] \
        [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }
  if {[llength $straps] == 0} {
    puts "FAIL $net has no M9 strap"
    set failed 1
    continue
  }
  lassign [dict get $offsets $net] x0 y0
  set points {}
  for {set bx $x0} {$bx - $pad_half < $die_x} {set bx [expr {$bx + $bump_pitch}]} {
    for {set by $y0} {$by - $pad_half < $die_y} {set by [expr {$by + $bump_pitch}]} {
      foreach strap [lsort -real -index 0 $straps] {
        lassign $strap sx0 sx1 sy0 sy1
        set centre [expr {($sx0 + $sx1) / 2.0}]
        if {$centre < $bx - $pad_half || $centre > $bx + $pad_half} {
          continue
        }
        # Source boxes are as tall as the strap is wide, so the points stay
        # that far inside the overlap.
        set half [expr {($sx1 - $sx0) / 2.0}]
        set low [expr {max($by - $pad_half, $sy0) + $half}]
        set high [expr {min($by + $pad_half, $sy1) - $half}]
        if {$high < $low} {
          continue
        }
        set ys [list [expr {($low + $high) / 2.0}]]
        if {$high - $low >= 4.0} {
          set ys [list $low [expr {($low + $high) / 2.0}] $high]
        }
        foreach y $ys {
          lappend points "\[\"M9\", [fmt $centre], [fmt $y]\]"
        }
      }
    }
  }
  puts "sources.$net = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
  puts "# $net: [llength $points] feed points"
}
if {$failed} {
  exit 1
}
