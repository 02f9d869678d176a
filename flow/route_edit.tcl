# ROUTE AFTER AN EDIT
# Detailed route of a routed block whose changed nets have lost their wires.
# A pin that the router finds no access to (DRT-1231) can sit on a net that
# the edit did not touch. Its wires go too, and the route runs once more.
proc route_edit {report} {
  set block [ord::get_db_block]
  set command "detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1"
  set log [file rootname $report].log
  if {![catch {tee -file $log $command} message]} {
    check_route_markers $report
    return
  }
  set channel [open $log]
  set text "$message\n[read $channel]"
  close $channel
  set pins [concat [regexp -all -inline {No access point for ([^ /]+)/([^ ]+)} $text] \
    [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $text]]
  if {![string match *DRT-1231* $text] || ![llength $pins]} {
    error $message
  }
  foreach {match inst_name pin} $pins {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set net [[$inst findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "route: DRT-1231 at $inst_name/$pin, net [$net getName] rerouted"
  }
  detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1
  check_route_markers $report
}

# An edit's route that ends with markers stops the stage, since the router
# then stopped improving and sign-off's deck would read them.
proc check_route_markers {report} {
  if {![file exists $report]} {
    error "the edit's route wrote no marker report $report"
  }
  set channel [open $report]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "route: $markers markers after the edit ($report)"
  if {$markers} {
    error "the edit's route ended with $markers markers"
  }
}
