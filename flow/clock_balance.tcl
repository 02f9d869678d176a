# GATED AND FREE REGISTERS
# In the release the registers behind the shadow's group gates arrived about
# 20 ps before the free ones. The two groups are measured after the tree.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set driver [driver_of $net]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The nets from the clock port down to a pin, root first.
proc clock_path {iterm} {
  global block
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set path [linsert $path 0 $net]
    if {[llength [$net getBTerms]]} {
      break
    }
    set input [[driver_of $net] findITerm A]
    if {$input eq "NULL"} {
      set input [[driver_of $net] findITerm CLK]
    }
    set net [$input getNet]
  }
  return $path
}

set gated_registers {}
set free_registers {}
set group_gates {}
foreach inst [dict get $domains clk] {
  set gate [clock_gate_of $inst]
  if {$gate eq ""} {
    lappend free_registers $inst
  } else {
    lappend gated_registers $inst
    dict set group_gates [$gate getName] $gate
  }
}
set group_gates [dict values $group_gates]
puts "clock balance: [llength $gated_registers] registers behind [llength $group_gates] group gates, [llength $free_registers] free"

proc arrivals {insts} {
  lmap inst $insts {rise_arrival [$inst getName]/CLK}
}

proc spread {label} {
  global gated_registers free_registers
  estimate_parasitics -placement
  set gated [arrivals $gated_registers]
  set free [arrivals $free_registers]
  set all [concat $gated $free]
  set gated_mean [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]
  set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  puts [format "clock balance %s: gated mean %.1f ps, free mean %.1f ps (%.1f to %.1f), registers %.1f to %.1f ps, skew %.1f ps" \
    $label $gated_mean $free_mean [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free] $low $high [expr {$high - $low}]]
  return [list $gated_mean $free_mean $low $high]
}

# Puts a buffer of the given master between a net and some of its loads.
proc insert_clock_buffer {net loads master name} {
  global block db
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [location [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  place_near $buffer [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

lassign [spread before] gated_mean free_mean

# GROUP GATE BRANCH
# The branch that feeds every group gate and nothing else gets buffers in
# series, each sized to bring the gated mean nearest the free mean.
set paths [lmap gate $group_gates {clock_path [$gate findITerm CLK]}]
set common 0
while {1} {
  set net [lindex $paths 0 $common]
  if {$net eq "" || [lsearch -exact -not [lmap path $paths {lindex $path $common}] $net] >= 0} {
    break
  }
  incr common
}
set branch [lindex $paths 0 [expr {$common - 1}]]
set loads {}
foreach path $paths {
  set next [lindex $path $common]
  if {$next eq ""} {
    lappend loads [[lindex $group_gates [lsearch -exact $paths $path]] findITerm CLK]
    continue
  }
  set driver [driver_of $next]
  set input [$driver findITerm A]
  if {$input eq "NULL"} {
    set input [$driver findITerm CLK]
  }
  lappend loads $input
}
set loads [lsort -unique $loads]
puts "clock balance: group gate branch below [$branch getName], [llength $loads] loads"

set gate_buffers 0
while {$gated_mean < $free_mean - 6 && $gate_buffers < 3} {
  set buffer [insert_clock_buffer $branch $loads BUFx12_ASAP7_75t_L clock_gate_delay_$gate_buffers]
  set best {}
  foreach master {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
    $buffer swapMaster [$db findMaster $master]
    lassign [spread "try [$buffer getName] $master"] trial_gated trial_free
    set miss [expr {abs($trial_free - $trial_gated)}]
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss $master]
    }
  }
  $buffer swapMaster [$db findMaster [lindex $best 1]]
  lassign [spread "[$buffer getName] [lindex $best 1]"] gated_mean free_mean
  set loads [list [$buffer findITerm A]]
  set branch [[$buffer findITerm A] getNet]
  incr gate_buffers
}
puts "clock balance: $gate_buffers buffers ahead of the group gates"

# SRAM LEAD
# The west pin channels lie far from the root, so even the root's own nets
# leave their SRAM pins short of the lead. Each tree root below the clock
# port gets a buffer ahead of its loads, so the registers arrive one buffer
# later while the root nets stay free as taps for the bank clock buffers.
# The buffers are named as tree buffers, so their own nets are taps too.
set root_delays 0
foreach iterm [[$block findNet clk] getITerms] {
  set root [$iterm getInst]
  if {![string match clkbuf_* [$root getName]]} {
    continue
  }
  set net [[$root findITerm Y] getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  if {[string match *regs* [$root getName]]} {
    insert_clock_buffer $net $loads BUFx12_ASAP7_75t_L clkbuf_root_delay_$root_delays
  } else {
    insert_clock_buffer [$iterm getNet] [list $iterm] BUFx12_ASAP7_75t_L clkbuf_root_delay_$root_delays
  }
  incr root_delays
}
lassign [spread "root delay"] gated_mean free_mean low high
puts "clock balance: $root_delays buffers ahead of the tree roots"
