source flow/spc_setup.tcl
source flow/lib.tcl
set mode $::env(CHECK_MODE)
set failures {}
set_thread_count $threads
read_libraries
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
set sdc [set sdc_$mode]
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
if {[catch {tee -quiet -variable sdc_log "read_sdc $sdc"} message]} {
  puts "FAIL $mode: $sdc does not read: $message"
  exit 1
}
puts $sdc_log
foreach line [split $sdc_log \n] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
# Scan inputs stay open until the chains are stitched, ahead of the clock
# tree, and those open pins are the only endpoints allowed without a check.
# In shift mode OpenSTA passes no edge through a clock gate whose test enable
# is held at 1, so its registers look unclocked: endpoints are judged in func.
set report $build_dir/reports/gpl_check_$mode.txt
file mkdir [file dirname $report]
check_setup -verbose -unconstrained_endpoints > $report
set open_scan_inputs 0
set unconstrained {}
set open_pins {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    regsub -all {\\(.)} [$inst getName] {\1} name
    dict set open_pins $name/SI 1
  }
}
set channel [open $report]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
    continue
  }
  if {[dict exists $open_pins $pin_name]} {
    incr open_scan_inputs
    continue
  }
  lappend unconstrained $pin_name
}
close $channel
puts "note: $open_scan_inputs scan inputs open until the chains are stitched"
if {$mode eq "func"} {
  foreach pin_name $unconstrained {
    lappend failures "unconstrained endpoint: $pin_name"
  }
} else {
  puts "note: [llength $unconstrained] endpoints without a check in $mode are judged in func"
}

# MACROS
# Each macro is fixed inside the core, R0 or MY, on the M4 track grid so its
# pins meet the tracks, and overlaps no other macro.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 16} {
  lappend failures "illegal macro: [llength $macros] macros, 16 expected"
}
set track_pitch [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "illegal macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "illegal macro: $name is [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "illegal macro: $name is outside the core"
  }
  if {[$box yMin] % $track_pitch} {
    lappend failures "illegal macro: $name at y [$box yMin] is off the M4 track grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "illegal macro: $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Every supply pin of every instance is on a net of its own kind, and each
# supply net forms one grid. Cells are not on rows yet after global placement,
# so the grid is checked on its own shapes.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "unconnected supply: [expr {$open_supplies - 10}] more pins"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "unconnected supply: check_power_grid on $net: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $mode: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS $mode: constraints, endpoints, macros and supplies"
