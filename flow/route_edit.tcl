# ROUTE AFTER AN EDIT
# Detailed route of a routed block whose changed nets have lost their wires.
# A pin that the router finds no access to (DRT-1231) can sit on a net that
# the edit did not touch. Its wires go too, and the route runs once more.
proc route_edit {report} {
  set block [ord::get_db_block]
  if {![catch {detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1} message]} {
    return
  }
  set pins [concat [regexp -all -inline {No access point for ([^ /]+)/([^ ]+)} $message] \
    [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $message]]
  if {![string match *DRT-1231* $message] || ![llength $pins]} {
    error $message
  }
  foreach {match inst_name pin} $pins {
    set net [[[$block findInst $inst_name] findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "route: DRT-1231 at $inst_name/$pin, net [$net getName] rerouted"
  }
  detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1
}
