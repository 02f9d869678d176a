source flow/spc_setup.tcl
source flow/lib.tcl
package require json
set database $::env(PATH_DATABASE)
set stage [file rootname [file tail $database]]
if {[info exists ::env(PATH_STAGE)]} {
  set stage $::env(PATH_STAGE)
}
if {[info exists ::env(PATH_THREADS)]} {
  set threads $::env(PATH_THREADS)
}

# The slow corner alone is loaded, as sign-off times it. With FF loaded too,
# the port budget's reference register is the one nearest the mean at both
# corners, which put the walker inputs 2 ps later than sign-off does.
set corners {SS}
if {[info exists ::env(PATH_CORNERS)]} {
  set corners $::env(PATH_CORNERS)
}
set_thread_count $threads
read_libraries $corners
read_db $database
set_parasitics
set_routing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# The routed database takes the SPEF that the slew stage extracted beside it,
# or a sign-off run's SS file (PATH_SPEF).
switch -glob $stage {
  3_place* {
    estimate_parasitics -placement
  }
  4_cts {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  5_global_route {
    estimate_parasitics -global_routing
  }
  6_final {
    set spef [file dirname $database]/6_final.spef
    if {[info exists ::env(PATH_SPEF)]} {
      set spef $::env(PATH_SPEF)
    }
    read_spef $spef
    puts "parasitics: $spef"
  }
  default {
    error "no parasitics for stage $stage"
  }
}

# CONSTRAINTS
# Read once the clock nets have their parasitics, since the walker budget
# counts from the registers' mean arrival. The placed database has no tree.
if {![string match 3_place* $stage]} {
  set ::clock_tree_built 1
}
read_sdc $sdc_func
puts "constraints: $sdc_func, period $::core_period ps, walker budget $::north_budget ps"

# HELPERS
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [center [$iterm getBBox]]
  }
  foreach bterm [$net getBTerms] {
    lappend points [center [$bterm getBBox]]
  }
  return $points
}

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach point [net_points $net] {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Routed length where the database holds a wire, else the half perimeter.
# The wire's own length getter returns no number in Tcl, so the router's
# report is read back.
proc net_length {net} {
  if {[$net getWire] eq "NULL"} {
    return [list [half_perimeter $net] hpwl]
  }
  close [file tempfile scratch path_stages.csv]
  report_wire_length -net [list [$net getName]] -detailed_route -file $scratch
  set channel [open $scratch]
  set text [read $channel]
  close $channel
  file delete $scratch
  if {![regexp {drt: \S+ ([\d.]+)} $text -> length]} {
    error "no routed length for [$net getName]"
  }
  return [list $length routed]
}

# The database keeps the brackets of synthesized names escaped.
proc find_object {kind name} {
  global block
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [regsub -all {([][])} $name {\\\1}]]
  }
  if {$object eq "NULL"} {
    error "no [string tolower $kind] $name in the database"
  }
  return $object
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc net_summary {net} {
  lassign [net_length $net] length kind
  set scan_inputs {}
  foreach iterm [sinks $net] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend scan_inputs [plain [[$iterm getInst] getName]]
    }
  }
  return [list [llength [sinks $net]] [llength [$net getBTerms]] $length $kind $scan_inputs]
}

# Reports are read back through a scratch file: the JSON report bypasses
# with_output_to_variable, and its body cannot see a proc's variables.
proc report_text {args} {
  close [file tempfile scratch path_stages.rpt]
  {*}$args > $scratch
  set channel [open $scratch]
  set text [read $channel]
  close $channel
  file delete $scratch
  return $text
}

proc net_capacitance {name} {
  set report [report_text report_net -corner SS -digits 2 $name]
  if {[regexp {Total capacitance:\s+([\d.]+)} $report -> total]} {
    return $total
  }
  return ?
}

# Hold repair names its buffers hold*, whatever their master.
proc cell_group {cell inst} {
  if {[regexp {^X(N)?OR} $cell]} {
    return parity
  }
  if {[string match hold* $inst]} {
    return hold
  }
  return select
}

# WORST WALKER PATH INTO THE PARITY BITS
set walker_inputs [get_ports {walker_req_valid walker_req_op walker_req_slot[*] walker_req_vector[*]}]
set parity_flops [get_cells u_write_queue.entry_parity*]
set parity_data [get_pins -of_objects $parity_flops -filter "name == D"]
puts "stage: $stage $database"
puts "parity flops: [llength $parity_flops]"

set overall [lindex [find_timing_paths -path_delay max -corner SS -group_path_count 1 -sort_by_slack] 0]
puts [format "worst setup at SS: %.1f ps from %s to %s" [ps [$overall slack]] \
  [get_full_name [get_property $overall startpoint]] [get_full_name [get_property $overall endpoint]]]

puts "\nparity endpoints at SS:"
foreach end [find_timing_paths -from $walker_inputs -to $parity_data -path_delay max -corner SS -group_path_count 8 -endpoint_path_count 1] {
  puts [format "  %-44s slack %6.1f ps  arrival %7.1f ps" [get_full_name [[$end path] pin]] [ps [$end slack]] [ps [$end data_arrival_time]]]
}

puts ""
report_checks -path_delay max -corner SS -from $walker_inputs -to $parity_data \
  -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 1

# A path end is freed by the next report, so its figures are read at once.
set worst [lindex [find_timing_paths -from $walker_inputs -to $parity_data -path_delay max -corner SS] 0]
set setup [ps [$worst margin]]
set required [ps [$worst data_required_time]]
set slack [ps [$worst slack]]
set data_arrival [ps [$worst data_arrival_time]]
set text [report_text report_checks -path_delay max -corner SS -from $walker_inputs -to $parity_data \
  -format full_clock_expanded -fields {input_pins} -digits 3]
set json_text [report_text report_checks -path_delay max -corner SS -from $walker_inputs -to $parity_data \
  -format json]
set check [lindex [dict get [json::json2dict $json_text] checks] 0]

# The JSON report gives four significant figures, so the arrivals are taken
# from the text report, pin by pin.
set data_text [lindex [regexp -inline {input external delay\n(.*?)data arrival time} $text] 1]
set arrivals {}
foreach line [split $data_text \n] {
  if {[regexp {^\s*[-\d.]+\s+([-\d.]+)\s+[v^]\s+(\S+)\s+\(} $line -> time pin]} {
    dict set arrivals $pin $time
  }
}

proc arrival {entry} {
  global arrivals
  return [dict get $arrivals [dict get $entry pin]]
}

# LAUNCH AND CAPTURE CLOCKS
regexp {\n\s*[-\d.]+\s+([-\d.]+)\s+[v^] input external delay} $text -> external
set port_budget [expr {double($::north_budget)}]
set launch_clock [expr {$external - $port_budget}]
regexp {\n\s*([-\d.]+)\s+[-\d.]+\s+clock uncertainty} $text -> uncertainty
set period [expr {double($::core_period)}]
set capture_clock [expr {$required - $period - $uncertainty - [ps [dict get $check crpr]] + $setup}]
set mean [mean_clock_arrival clk SS]
set reference ""
foreach name [array names ::clock_arrival::chosen clk,*] {
  set reference [string range $name 4 end]
}

# STAGES OF THE DATA PATH
# Each row is a cell arc (driver pin) or the wire into the next pin. Wires
# are counted with the cell they drive, except the input buffer's output
# wire, which has a row of its own in the sums.
set entries [dict get $check source_path]
set port_entry [lindex $entries 0]
set previous [arrival $port_entry]
set sums [dict create port [expr {$previous - $external}] buffer 0.0 buffer_wire 0.0 parity 0.0 parity_wire 0.0 \
  select 0.0 select_wire 0.0 hold 0.0 hold_wire 0.0]
set parity_depth 0
set input_buffer ""
set after_buffer 0
set last_parity ""
set rows {}
set position [list [dict get $port_entry x] [dict get $port_entry y]]
foreach entry [lrange $entries 1 end] {
  set arrival [arrival $entry]
  set delay [expr {$arrival - $previous}]
  set previous $arrival
  set cell [regsub {_ASAP7_75t_} [dict get $entry cell] {_}]
  set group [cell_group $cell [dict get $entry instance]]
  set here [list [dict get $entry x] [dict get $entry y]]
  set distance [expr {1e6 * (abs([lindex $here 0] - [lindex $position 0]) + abs([lindex $here 1] - [lindex $position 1]))}]
  set position $here
  if {[dict exists $entry capacitance]} {
    if {$input_buffer eq "" && [regexp {^BUF} $cell] && $parity_depth == 0} {
      set input_buffer [dict get $entry instance]
      set group buffer
    }
    if {$group eq "parity"} {
      incr parity_depth
      set last_parity [dict get $entry instance]
    }
    dict set sums $group [expr {[dict get $sums $group] + $delay}]
    set net [find_object Net [dict get $entry net]]
    lassign [net_summary $net] fanout ports length kind scan_inputs
    lappend rows [format "  %-30s %-11s %-7s cell %6.1f  slew %6.1f  net %-12s fanout %2d  cap %6.2f fF  %s %.1f um" \
      [dict get $entry pin] $cell $group $delay [ps [dict get $entry slew]] [dict get $entry net] $fanout \
      [expr {1e15 * [dict get $entry capacitance]}] $kind $length]
    set after_buffer [expr {[dict get $entry instance] eq $input_buffer}]
  } else {
    set wire_group ${group}_wire
    if {$after_buffer} {
      set wire_group buffer_wire
    } elseif {[llength $rows] == 0} {
      set wire_group port
      set group port
    }
    dict set sums $wire_group [expr {[dict get $sums $wire_group] + $delay}]
    lappend rows [format "  %-30s %-11s %-7s wire %6.1f  slew %6.1f  %.1f um from the driver" \
      [dict get $entry pin] $cell $group $delay [ps [dict get $entry slew]] $distance]
  }
}

puts "\npath stages at SS (ps):"
puts [join $rows \n]

# PARITY TREE SHAPE
# The tree is walked back from the last exclusive-or on the path through
# every exclusive-or that feeds it.
proc tree_depth {inst} {
  set deepest 0
  set leaves 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne "" && [regexp {^X(N)?OR} [[$driver getMaster] getName]]} {
      lassign [tree_depth $driver] depth count
      set deepest [expr {max($deepest, $depth)}]
      incr leaves $count
    } else {
      incr leaves
    }
  }
  return [list [expr {$deepest + 1}] $leaves]
}
set tree_shape {0 0}
if {$last_parity ne ""} {
  set tree_shape [tree_depth [find_object Inst $last_parity]]
}

# INPUT BUFFER
set start [dict get $port_entry pin]
set port_net [[find_object BTerm $start] getNet]
puts "\ninput port $start:"
lassign [net_summary $port_net] fanout ports length kind
puts [format "  port net %s: %d sinks, %s %.1f um, %s fF" [$port_net getName] $fanout $kind $length [net_capacitance [$port_net getName]]]
if {$input_buffer ne ""} {
  set buffer [find_object Inst $input_buffer]
  set output [[$buffer findITerm Y] getNet]
  lassign [net_summary $output] fanout ports length kind
  lassign [center [$buffer getBBox]] buffer_x buffer_y
  puts [format "  input buffer %s (%s) at %.2f %.2f um" $input_buffer [[$buffer getMaster] getName] [um $buffer_x] [um $buffer_y]]
  puts [format "  buffer net %s: %d sinks, %s %.1f um, %s fF" [$output getName] $fanout $kind $length [net_capacitance [$output getName]]]
  if {$kind eq "routed"} {
    report_wire_length -net [list [$output getName]] -detailed_route -verbose
  }
  foreach iterm [sinks $output] {
    set inst [$iterm getInst]
    lassign [center [$iterm getBBox]] x y
    puts [format "    %-48s %-24s %7.2f %7.2f um" [plain [$inst getName]]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [um $x] [um $y]]
  }
} else {
  puts "  no input buffer"
}

# CAPTURE FLOP OUTPUT
# Launch is a port, so the capture flop's own QN load is off this path. It is
# reported for the scan order: an SI pin on QN means the chain leaves here.
set capture_name [regsub {/D$} [dict get $check endpoint] {}]
set capture [find_object Inst $capture_name]
lassign [center [$capture getBBox]] capture_x capture_y
puts [format "\ncapture flop %s (%s) at %.2f %.2f um" $capture_name [[$capture getMaster] getName] [um $capture_x] [um $capture_y]]
set output [[$capture findITerm QN] getNet]
lassign [net_summary $output] fanout ports length kind scan_inputs
puts [format "  QN net %s: %d sinks, %d ports, %s %.1f um, %s fF, scan inputs: %s" [$output getName] $fanout $ports \
  $kind $length [net_capacitance [$output getName]] [expr {[llength $scan_inputs] ? [join $scan_inputs] : "none"}]]
foreach iterm [sinks $output] {
  set inst [$iterm getInst]
  lassign [center [$iterm getBBox]] x y
  puts [format "    %-48s %-24s %7.2f %7.2f um" [plain [$inst getName]]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
set scan_net [[$capture findITerm SI] getNet]
if {$scan_net ne "NULL"} {
  lassign [net_summary $scan_net] fanout ports length kind
  puts [format "  SI net %s: %d sinks, %s %.1f um" [$scan_net getName] $fanout $kind $length]
}
set clock_net [[$capture findITerm CLK] getNet]
puts "  clock net [$clock_net getName], [llength [sinks $clock_net]] sinks"

# SUMMARY
puts "\nsummary at SS (ps):"
foreach {label value} [list \
  "register mean arrival" $mean \
  "launch reference arrival" $launch_clock \
  "input external delay" $external \
  "port drive and wire" [dict get $sums port] \
  "input buffer cell" [dict get $sums buffer] \
  "input buffer output wire" [dict get $sums buffer_wire] \
  "parity tree cells" [dict get $sums parity] \
  "parity tree wires" [dict get $sums parity_wire] \
  "select logic cells" [dict get $sums select] \
  "select logic wires" [dict get $sums select_wire] \
  "hold buffer cells and wires" [expr {[dict get $sums hold] + [dict get $sums hold_wire]}] \
  "data arrival" $data_arrival \
  "data path after the budget" [expr {$data_arrival - $external}] \
  "capture clock arrival" $capture_clock \
  "capture less launch reference" [expr {$capture_clock - $launch_clock}] \
  "clock uncertainty" $uncertainty \
  "setup time" $setup \
  "slack" $slack] {
  puts [format "  %-32s %8.1f" $label $value]
}
puts "  launch reference pin            $reference"
puts "  parity depth on the path        $parity_depth"
puts "  parity levels and leaves        [join $tree_shape { / }] (cone of the last one on the path)"
puts [format "paths: stage=%s slack=%.1f data_arrival=%.1f capture_clock=%.1f launch_clock=%.1f mean=%.1f buffer=%.1f buffer_wire=%.1f parity=%.1f select=%.1f setup=%.1f" \
  $stage $slack $data_arrival $capture_clock $launch_clock $mean [dict get $sums buffer] [dict get $sums buffer_wire] \
  [expr {[dict get $sums parity] + [dict get $sums parity_wire]}] [expr {[dict get $sums select] + [dict get $sums select_wire]}] $setup]
