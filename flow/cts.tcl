source flow/spc_setup.tcl
source flow/lib.tcl
source flow/repair.tcl
source flow/modes.tcl
open_stage 3_place
set_dont_use $repair_dont_use

# SCAN CHAINS
source flow/scan.tcl

# PORT BUFFERS
# Every port that switches meets a buffer. The clock ports are left to the
# tree, and scan_en and test_mode are held by case analysis in every mode.
buffer_ports
detailed_placement

# BANK CLOCK GATES
# The bank gates come off the clock before the tree is built, or the tree
# builder would balance the SRAM clock pins with the registers. They are hung
# near the top of the tree afterwards, so the SRAMs are clocked ahead. The
# synthesized ICGx2 gives the SRAM clock pin over 60 ps of slew at TT, so
# the gates are sized up.
set bank_gate_master [$db findMaster ICGx5_ASAP7_75t_L]
set bank_gates {}
foreach inst [$block getInsts] {
  if {[string match g_bank*u_clock_gate* [$inst getName]]} {
    lappend bank_gates $inst
    [$inst findITerm CLK] disconnect
    $inst swapMaster $bank_gate_master
  }
}
if {[llength $bank_gates] != 16} {
  error "expected 16 bank clock gates, found [llength $bank_gates]"
}

# CLOCK TREE
# The tree is estimated on M5 in place of the platform's average clock wire,
# which is more than twice as resistive.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK
# The bank gates stand in the four pin channels, four to a channel. Each
# channel gets a buffer at its middle, fed from the tree net whose arrival
# puts the SRAM clock pins about sram_lead ahead of the register mean at SS
# (about two thirds of that at TT and half at FF).

proc rise_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc register_mean {} {
  global domains
  set sum 0.0
  foreach inst [dict get $domains clk] {
    set sum [expr {$sum + [rise_arrival [$inst getName]/CLK]}]
  }
  return [expr {$sum / [llength [dict get $domains clk]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

proc sram_of {gate} {
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return [$iterm getInst]
    }
  }
  error "no SRAM behind [$gate getName]"
}

# BALANCE
if {$clock_balance} {
  source flow/clock_balance.tcl
}

set channels {}
foreach gate [lsort -command {apply {{a b} {expr {[lindex [location $a] 0] - [lindex [location $b] 0]}}}} $bank_gates] {
  set x [lindex [location $gate] 0]
  if {![llength $channels] || $x - [lindex $channels end 0] > round(20 * $dbu)} {
    lappend channels [list $x {}]
  }
  lset channels end 1 [concat [lindex $channels end 1] [list $gate]]
}
puts "bank clock gates in [llength $channels] channels"

# Tree nets of the core clock that may feed a channel buffer.
set taps {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && ![string match *ring_clk* [$inst getName]]} {
    lappend taps [[$inst findITerm Y] getNet]
  }
}
set root_tap [[[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst] findITerm Y]
set root_tap [$root_tap getNet]

set channel_buffers {}
set index 0
foreach channel $channels {
  lassign $channel x gates
  set sum_y 0
  foreach gate $gates {
    incr sum_y [lindex [location $gate] 1]
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] bank_clock_buffer_$index]
  place_near $buffer [list $x [expr {$sum_y / [llength $gates]}]]
  set net [odb::dbNet_create $block bank_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach gate $gates {
    [$gate findITerm CLK] connect $net
  }
  [$buffer findITerm A] connect $root_tap
  lappend channel_buffers $buffer $gates
  incr index
}
detailed_placement
estimate_parasitics -placement

# Each channel buffer tries the taps whose arrival, plus the wire to the
# buffer, should bring its SRAM pins nearest the target, and keeps the one
# that measures best. A tap's wire and the other channels change the
# estimate, so every try is measured and the sweep is made twice.
set wire_ps_per_um 0.15

proc sram_miss {buffer gates} {
  global sram_lead
  estimate_parasitics -placement
  set sram_arrival 0.0
  foreach gate $gates {
    set sram_arrival [expr {$sram_arrival + [rise_arrival [[sram_of $gate] getName]/clk] / [llength $gates]}]
  }
  return [expr {abs($sram_arrival - ([register_mean] - $sram_lead))}]
}

for {set sweep 0} {$sweep < 2} {incr sweep} {
  foreach {buffer gates} $channel_buffers {
    set target [expr {[register_mean] - $sram_lead}]
    set tap [[$buffer findITerm A] getNet]
    set buffer_arrival [rise_arrival [$buffer getName]/A]
    set branch [expr {[rise_arrival [[sram_of [lindex $gates 0]] getName]/clk] - $buffer_arrival}]
    lassign [location $buffer] buffer_x buffer_y
    set ranked {}
    foreach candidate $taps {
      set driver [driver_of $candidate]
      lassign [location $driver] tap_x tap_y
      set distance [expr {(abs($tap_x - $buffer_x) + abs($tap_y - $buffer_y)) / double($dbu)}]
      set predicted [expr {[rise_arrival [$driver getName]/Y] + $wire_ps_per_um * $distance + $branch}]
      lappend ranked [list [expr {abs($predicted - $target) + 0.02 * $distance}] $candidate]
    }
    set best [list [sram_miss $buffer $gates] $tap]
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 7] {
      set candidate [lindex $entry 1]
      if {$candidate eq $tap} {
        continue
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $candidate
      set miss [sram_miss $buffer $gates]
      if {$miss < [lindex $best 0]} {
        set best [list $miss $candidate]
      }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $best 1]
    puts [format "sweep %d %s: tap %s, %.1f ps from the target" $sweep [$buffer getName] [[lindex $best 1] getName] [lindex $best 0]]
  }
}
estimate_parasitics -placement
set mean [register_mean]
foreach {buffer gates} $channel_buffers {
  foreach gate $gates {
    set sram [sram_of $gate]
    puts [format "sram clock %s: %.1f ps, %.1f ps ahead of the register mean" [$sram getName] \
      [rise_arrival [$sram getName]/clk] [expr {$mean - [rise_arrival [$sram getName]/clk]}]]
  }
}

# SCAN ORDER
order_chains_by_clock

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the registers' mean arrival. scan_en is
# left free, so the shift paths between neighbours on a chain get hold
# repair too. test_mode is left free as well, so repair also sees the
# test-mode reset bypass from rst_n, which shift mode bounds to one core
# period like the functional reset path.
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]
reserve_region
time_bypass

# The scan inputs' hold counts from the register mean arrival, which moved by
# up to 18 ps between the estimated and the extracted tree, and the first
# routed layouts kept under 2 ps of it. Repair sees those inputs 30 ps early.
set_input_delay {*}[at_mean_arrival clk] -min -30 [get_ports {scan_in[*]}]
estimate_parasitics -placement

# TIMING REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -repair_tns 100
repair_hold
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect

save_stage 4_cts
report_stage 4_cts
check_modes 4_cts
