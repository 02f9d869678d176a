source flow/spc_setup.tcl
source flow/modes.tcl
if {[catch {check_modes 4_cts build/selftest/modes} message]} {
  puts "stopped: $message"
  exit 0
}
puts "not stopped"
exit 1
