# ROUTE SESSION
# One route of an edited database for flow/route_edit.tcl. The caller names
# the output folder, since spc_setup.tcl would set the base's. Exit code 3
# asks the caller for another session.
source flow/spc_setup.tcl
source flow/lib.tcl
source flow/route_edit.tcl
set build_dir $::env(ROUTE_BUILD_DIR)
set threads $::env(ROUTE_THREADS)
set database $::env(ROUTE_DATABASE)
set report $::env(ROUTE_REPORT)
set stage $::env(ROUTE_STAGE)
puts "route: session reads $database, writes $build_dir/$stage.odb"

set_thread_count $threads
read_db $database
set_routing
set block [ord::get_db_block]

# ROUTING
set command "detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1"
set log [file rootname $report].log
if {[catch {tee -file $log $command} message]} {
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
    puts "route: DRT-1231 at $inst_name/$pin, net [$net getName] rerouted in a new session"
  }
  write_db $database
  exit 3
}
check_route_markers $report

# FILL
filler_placement [concat {*}[lmap flavor $vt_flavors {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
check_placement -verbose
global_connect

save_stage $stage
write_def $build_dir/$stage.def
