read_db $::env(PIN_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# EDGE AND POSITION OF EVERY PIN
set rows {}
set errors 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    puts "ERROR port [$bterm getName] has no pin"
    incr errors
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[$box xMin] == [$die xMin]} {
        set edge west
        set position $y
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set position $y
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set position $x
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set position $x
      } else {
        puts "ERROR port [$bterm getName] is not on the die edge"
        incr errors
        continue
      }
      lappend rows [list $edge $position [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
    }
  }
}

# ORDER ALONG EACH EDGE
# West and east count from the south, south and north from the west.
set channel [open $::env(PIN_ORDER).tmp w]
puts $channel "port,direction,edge,order,layer,x_um,y_um"
foreach edge {west north east south} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge position name direction layer x y
    puts $channel [format "%s,%s,%s,%d,%s,%.3f,%.3f" $name $direction $edge [incr order] $layer $x $y]
  }
  puts "pin order: $order pins on the $edge edge"
}
close $channel
if {$errors} {
  exit 1
}
file rename -force $::env(PIN_ORDER).tmp $::env(PIN_ORDER)
