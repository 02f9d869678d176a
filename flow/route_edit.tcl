# ROUTE AFTER AN EDIT
# Detailed route of a routed block whose changed nets have lost their wires,
# then the fill and the saved stage. The edit's session writes the edited
# database, and the rest runs in new sessions (flow/route_session.tcl). The
# edit's session must not write the stage after this.
#
# A pin that the router finds no access to (DRT-1231) can sit on a net that
# the edit did not touch. Its wires go too, and the route runs once more in
# another new session. A second detailed_route in the session that stopped
# goes on from the stopped router's state and keeps its markers to the end,
# and that session would still hold the stopped router's memory (17 GB on
# the fast grade) beside the new one.
proc route_edit {report stage} {
  global build_dir threads
  set database $build_dir/${stage}_edit.odb
  write_db $database
  for {set session 1} {$session <= 2} {incr session} {
    flush stdout
    if {![catch {exec env ROUTE_DATABASE=$database ROUTE_REPORT=$report ROUTE_STAGE=$stage \
        ROUTE_BUILD_DIR=$build_dir ROUTE_THREADS=$threads \
        openroad -no_init -exit flow/route_session.tcl >@ stdout 2>@ stderr} message options]} {
      file delete $database
      return
    }
    lassign [dict get $options -errorcode] kind process code
    if {$kind ne "CHILDSTATUS" || $code != 3} {
      error "the edit's route failed: $message"
    }
  }
  error "pins still without access after two route sessions, edited database kept as $database"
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
