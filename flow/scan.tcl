# SCAN CHAINS
# Stitched on the placed database, before the clock tree. SDFHx* has only QN,
# so each flop's scan input takes its predecessor's QN and every chain
# inverts at each stage. The tester's patterns allow for it.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set tied_nets {}

# Clock port of a flop, through the clock gates (the tree is not built yet).
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

proc location {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain runs north through the western half of its flops and back south
# through the eastern half, so it starts and ends at the south edge.
proc serpentine {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[location $inst]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $west $east] {lindex $entry 0}]
}

# The first stage of a synchronizer must never drive a scan output, so one
# that falls last changes place with the nearest flop before it.
proc synchronizer_stage {inst} {
  return [string match *sync*meta* [$inst getName]]
}

proc settle_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![synchronizer_stage [lindex $chain $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "a chain holds only synchronizer stages"
  }
  set flop [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $flop]]
}

proc place_near {inst point} {
  lassign $point x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Joins the port to the first flop through a buffer at the pin, each flop to
# the next, and the last flop to the output port through a buffer.
proc stitch {chain input output name} {
  global block scan_buffer
  set in_net [$input getNet]
  set buffer [odb::dbInst_create $block $scan_buffer ${name}_in_buffer]
  place_near $buffer [location $input]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block ${name}_in]
  [$buffer findITerm Y] connect $previous

  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set q [$flop findITerm QN]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      $q connect $previous
    }
  }

  # The output ports were tied low, on one net, until now.
  global tied_nets
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    $output disconnect
    # A tie net that kept the port's name would be joined to the port again in
    # the written Verilog, and drive it against the chain.
    if {[$tied getName] eq [$output getName]} {
      $tied rename ${name}_tie_low
    }
    lappend tied_nets $tied
  }
  set out_net [odb::dbNet_create $block ${name}_out]
  $output connect $out_net
  set buffer [odb::dbInst_create $block $scan_buffer ${name}_out_buffer]
  place_near $buffer [location $output]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
}

# SPARE FLOPS
# Any spare flop still without a clock takes the clock of the bank arbiter's
# own flops, so it stays on the arbiter's leaf.
set region [$block findRegion bank_arbitration]
set arbiter_clock NULL
foreach inst [[lindex [$region getGroups] 0] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set arbiter_clock [[$inst findITerm CLK] getNet]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_sdfh* [$inst getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    [$inst findITerm CLK] connect $arbiter_clock
  }
}

# DOMAINS
set domains {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port $inst]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
}

# CORE CHAINS
set scan_chains {}
# The core flops are cut into 16 strips of equal count from west to east, and
# the strips go to the chains in the order of their pins along the south edge.
set core_flops [lsort -integer -index 1 [lmap inst [dict get $domains clk] {list $inst {*}[location $inst]}]]
set chains 16
set pins {}
for {set index 0} {$index < $chains} {incr index} {
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  set x [expr {([lindex [location $input] 0] + [lindex [location $output] 0]) / 2}]
  lappend pins [list $index $x $input $output]
}
set pins [lsort -integer -index 1 $pins]
set count [llength $core_flops]
for {set strip 0} {$strip < $chains} {incr strip} {
  set first [expr {$strip * $count / $chains}]
  set last [expr {($strip + 1) * $count / $chains - 1}]
  set flops [lmap entry [lrange $core_flops $first $last] {lindex $entry 0}]
  lassign [lindex $pins $strip] index x input output
  set chain [settle_end [serpentine $flops]]
  stitch $chain $input $output scan_chain_$index
  lappend scan_chains scan_chain_$index $chain
  puts "scan chain $index: [llength $chain] flops"
}

# RING CHAIN
set chain [settle_end [serpentine [dict get $domains ring_clk]]]
stitch $chain [$block findBTerm scan_ring_in] [$block findBTerm scan_ring_out] scan_chain_ring
lappend scan_chains scan_chain_ring $chain
puts "scan chain ring: [llength $chain] flops"

# The tie cell that held the outputs low is left with no load.
foreach net [lsort -unique $tied_nets] {
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}

# ORDER BY CLOCK ARRIVAL
# Once the tree is built, each chain keeps its flops and pins but is stitched
# again leaf by leaf, the leaves in falling order of clock arrival and the
# flops of a leaf likewise. Every shift path then launches no earlier than it
# captures, so shift hold needs no buffers. A serpentine across the leaves
# would put neighbours on different leaves with up to 60 ps of skew.
proc order_chains_by_clock {} {
  global scan_chains
  set wire_added 0.0
  foreach {name chain} $scan_chains {
    set leaves {}
    foreach flop $chain {
      dict lappend leaves [[$flop findITerm CLK] getNet] [list $flop [clock_arrival $flop]]
    }
    set groups {}
    dict for {leaf members} $leaves {
      set sum 0.0
      foreach member $members {
        set sum [expr {$sum + [lindex $member 1]}]
      }
      lappend groups [list [expr {$sum / [llength $members]}] [lsort -real -decreasing -index 1 $members]]
    }
    set ordered {}
    foreach group [lsort -real -decreasing -index 0 $groups] {
      foreach member [lindex $group 1] {
        lappend ordered [lindex $member 0]
      }
    }
    set ordered [settle_end $ordered]
    set wire_added [expr {$wire_added + [chain_length $ordered] - [chain_length $chain]}]
    restitch $name $ordered
    puts "scan chain $name: [llength $ordered] flops on [dict size $leaves] leaves"
  }
  puts [format "scan chains ordered by clock arrival: %.0f um of scan wire added" $wire_added]
}

proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc chain_length {chain} {
  global dbu
  set length 0.0
  set previous ""
  foreach flop $chain {
    set point [location $flop]
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    }
    set previous $point
  }
  return [expr {$length / $dbu}]
}

proc restitch {name chain} {
  global block
  set previous [$block findNet ${name}_in]
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set output_buffer [[$block findInst ${name}_out_buffer] findITerm A]
  $output_buffer disconnect
  $output_buffer connect $previous
}
