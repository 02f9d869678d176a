
# MODE CHECK
# Repair sees the functional constraints with scan_en free, so each stage
# from the clock tree on is also timed in both sign-off modes, at SS and FF,
# in sessions of their own. A stage that leaves negative slack in either mode
# stops, and its database is kept beside the stage's name for reading.
proc check_modes {stage {stage_dir ""}} {
  global build_dir
  if {$stage_dir eq ""} {
    set stage_dir $build_dir
  }
  set logs $stage_dir/logs
  file mkdir $logs $stage_dir/reports
  set command "openroad -no_init -exit flow/mode_check.tcl"
  set script "CHECK_DIR=$stage_dir CHECK_STAGE=$stage CHECK_MODE=func $command > $logs/${stage}_func.log 2>&1 & job=\$!
    CHECK_DIR=$stage_dir CHECK_STAGE=$stage CHECK_MODE=shift $command > $logs/${stage}_shift.log 2>&1
    shift_status=\$?
    wait \$job
    exit \$((\$? | shift_status))"
  set status [catch {exec bash -c $script} message]
  foreach mode {func shift} {
    set channel [open $logs/${stage}_$mode.log]
    foreach line [split [read $channel] \n] {
      if {[regexp {^(modes:|FAIL|PASS)} $line]} {
        puts $line
      }
    }
    close $channel
  }
  if {$status} {
    file rename -force $stage_dir/$stage.odb $stage_dir/$stage.stopped.odb
    error "stage $stage stopped: negative slack or no result in a mode (see $logs/${stage}_func.log and ${stage}_shift.log)"
  }
}
