source flow/spc_setup.tcl
source flow/modes.tcl
if {[catch {check_modes 4_cts $::env(MODES_DIR)} message]} {
  puts "stopped: $message"
  exit 0
}
puts "not stopped"
exit 1
