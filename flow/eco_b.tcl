source flow/spc_setup.tcl
source flow/lib.tcl
source flow/route_edit.tcl
source flow/eco_query.tcl

set base_dir $::env(ECO_BASE)
set build_dir build/spc_b
if {[info exists ::env(ECO_OUT)]} {
  set build_dir $::env(ECO_OUT)
}
if {[info exists ::env(ECO_THREADS)]} {
  set threads $::env(ECO_THREADS)
}
set reports $build_dir/reports
file mkdir $reports

set_thread_count $threads
read_libraries
read_db $base_dir/6_final.odb
set_parasitics
set_routing

set block [ord::get_db_block]
set db [ord::get_db]
set region [$block findRegion bank_arbitration]
set group [lindex [$region getGroups] 0]
set region_box [lindex [$region getBoundaries] 0]

# BASE TIMING
# Both sides of the comparison use placement estimates, since the ECO's new
# nets have no extracted wires before routing.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_func
report_grant base func
puts [format "eco: base design setup_ps=%.1f at SS, hold_ps=%.1f at FF" [worst_slack -max -corner SS] [worst_slack -min -corner FF]]

# CONNECTION POINTS
set old_grant [grant_gate]
set grant_net [[$old_grant findITerm [lindex [output_pins $old_grant] 0]] getNet]
set clearing [port_net clearing]
set queue_count [lmap index {0 1 2 3} {bus_net queue_count $index}]
set head_bank [lmap index {0 1 2 3} {bus_net head_bank $index}]
set lookup_valid [lmap index {0 1 2} {bus_net lookup_valid $index}]

check_cone $grant_net [concat $queue_count [list $clearing]] {
  lassign $values q0 q1 q2 q3 clear
  expr {($q0 || $q1 || $q2 || $q3) && !$clear}
}

set not_clearing ""
set queue_nonzero ""
foreach iterm [$old_grant getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set net [$iterm getNet]
  if {![catch {check_cone $net [list $clearing] {expr {![lindex $values 0]}}}]} {
    set not_clearing $net
  } else {
    set queue_nonzero $net
  }
}
if {$not_clearing eq "" || $queue_nonzero eq ""} {
  error "grant driver [$old_grant getName] is not an AND of the queue count and clearing"
}

# The clear term (clearing && !reset) gives the arbiter's reset.
set clear_gate [source_gate [pin_net [bank_write_gate 0] B]]
set reset ""
foreach iterm [$clear_gate getITerms] {
  if {[$iterm isInputSignal] && [source_net [$iterm getNet]] ne [source_net $not_clearing]} {
    set reset [$iterm getNet]
  }
}
if {$reset eq ""} {
  error "no reset found beside the clear term at [$clear_gate getName]"
}
check_cone [pin_net [bank_write_gate 0] B] [list $clearing $reset] {
  lassign $values clear reset
  expr {$clear && !$reset}
}

# Per bank: the head bank's decode (A1 of the bank write gate), and the
# request terms' "no lookup for this bank" from the bank read gate.
set head_match {}
set no_request {}
set missing {}
set port_terms {}
for {set bank 0} {$bank < 16} {incr bank} {
  set match [pin_net [bank_write_gate $bank] A1]
  check_cone $match $head_bank "expr {\[lindex \$values 0\] + 2 * \[lindex \$values 1\] + 4 * \[lindex \$values 2\] + 8 * \[lindex \$values 3\] == $bank}"
  lappend head_match $match

  set cone [fanin_nets [bus_net bank_read $bank] 4]
  set leaves [concat $lookup_valid [lmap port {0 1 2} {bus_net lookup_bank [expr {16 * $port + $bank}]}]]
  set free [find_function $cone $leaves {
    lassign $values v0 v1 v2 b0 b1 b2
    expr {!(($v0 && $b0) || ($v1 && $b1) || ($v2 && $b2))}
  }]
  if {$free eq ""} {
    lappend missing $bank
    foreach port {0 1 2} {
      set term [find_function $cone [list [lindex $leaves $port] [lindex $leaves [expr {3 + $port}]]] {
        expr {![lindex $values 0] || ![lindex $values 1]}
      }]
      if {$term eq ""} {
        error "bank_read\[$bank\]: no request term of port $port in its cone"
      }
      dict set port_terms $bank $port $term
    }
  }
  lappend no_request $free
}
puts "eco: grant [$old_grant getName], reset [$reset getName], request terms built for banks: $missing"

# FILL AND GLOBAL ROUTE
# Fill goes only where the region's cells can change. The global router then
# follows every edit, so only the changed nets get new guides.
set fill_removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isFiller] && [$box xMax] > [$region_box xMin] && [$box xMin] < [$region_box xMax]
      && [$box yMax] > [$region_box yMin] && [$box yMin] < [$region_box yMax]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco: $fill_removed fill cells removed in the region"

set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
global_route -start_incremental

# SPARES
# Spare gates of the region are taken first, by type, and new cells only
# where no spare fits. Taken spares are freed from dont-touch and tie.
set spares {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$group getInsts]] {
  if {[string match spare_* [$inst getName]] && ![string match spare_tie* [$inst getName]]} {
    dict lappend spares [cell_type $inst] $inst
  }
}

# The flops go to the clock leaf that holds most of them.
set leaves {}
foreach flop [dict get $spares SDFHx1] {
  dict incr leaves [[[$flop findITerm CLK] getNet] getName]
}
set flops [lsort -command {apply {{a b} {
  global leaves
  set count_a [dict get $leaves [[[$a findITerm CLK] getNet] getName]]
  set count_b [dict get $leaves [[[$b findITerm CLK] getNet] getName]]
  if {$count_a != $count_b} {
    return [expr {$count_b - $count_a}]
  }
  string compare [$a getName] [$b getName]
}}} [dict get $spares SDFHx1]]

set tie_nets [lsort -unique [lmap inst [$group getInsts] {
  if {![string match spare_tie* [$inst getName]]} continue
  [$inst findITerm L] getNet
}]]
foreach net $tie_nets {
  $net setDoNotTouch 0
}

set added {}
set taken {}
set touched {}

proc free_spare {inst} {
  global taken
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      $iterm disconnect
    }
  }
  lappend taken $inst
}

# One gate of the patch. Returns its output net, new unless one is given.
proc gate {type name inputs {output ""}} {
  global spares block db group added touched
  if {[dict exists $spares $type] && [llength [dict get $spares $type]]} {
    set inst [lindex [dict get $spares $type] 0]
    dict set spares $type [lrange [dict get $spares $type] 1 end]
    free_spare $inst
  } else {
    set inst [odb::dbInst_create $block [$db findMaster ${type}_ASAP7_75t_L] eco_b_$name]
    $group addInst $inst
    lappend added $inst
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    lappend touched $net
  }
  if {$output eq ""} {
    set output [odb::dbNet_create $block eco_b_${name}_net]
  }
  [$inst findITerm [lindex [output_pins $inst] 0]] connect $output
  lappend touched $output
  return $output
}

# ACCEPTANCE HISTORY
# The region's four spare scan flops hold the queue count's low bit less the
# grant (count_parity) and the acceptances at the three edges before the
# last (accepted 0 to 2). SDFHx1 has only QN, so the logic reads each bit
# inverted and the flop's D takes the true next value. Scan input, enable
# and QN keep their chain connections.
if {[llength $flops] < 4} {
  error "the region has [llength $flops] spare flops, the acceptance history needs 4"
}
set history_flops [lrange $flops 0 3]
set history_n {}
foreach flop $history_flops {
  free_spare $flop
  lappend history_n [pin_net $flop QN]
}
lassign $history_n parity_n accepted_0_n accepted_1_n accepted_2_n

# A bank whose read gate takes its request terms apart gets their AND.
foreach bank $missing {
  set terms [dict get $port_terms $bank]
  lset no_request $bank [gate AND3x1 no_request_$bank [list A [dict get $terms 0] B [dict get $terms 1] C [dict get $terms 2]]]
}

# GRANT
# The old AND of queue count and clearing stays as head_pending. The lookup
# side arrives last, so the bank match takes two gates into the final OA31,
# and the yield's early term (the queue count against the recent
# acceptances) joins at the second.
# The final gate is built twice: one drives the write queue alone, since its
# path on into the entries is the longest, and one the arbiter's own loads.
set pending [odb::dbNet_create $block eco_b_head_pending_net]
set grant_pin [$old_grant findITerm [lindex [output_pins $old_grant] 0]]
$grant_pin disconnect
$grant_pin connect $pending
lappend touched $pending $grant_net

set pairs {}
for {set pair 0} {$pair < 8} {incr pair} {
  set low [expr {2 * $pair}]
  set high [expr {$low + 1}]
  lappend pairs [gate AOI22x1 head_free_$pair [list \
    A1 [lindex $head_match $low] A2 [lindex $no_request $low] \
    B1 [lindex $head_match $high] B2 [lindex $no_request $high]]]
}

# The head must yield when the acceptances of the last four edges are at
# least the queue count, that is when no queued entry has waited four
# cycles. Then the count is at most four, so the six-entry term needs no
# gate of its own. The acceptance at the last edge (now) comes from the
# count's low bit and arrives last, so the compare is split on it:
# must_yield = yield_old | (now & yield_new), where yield_old compares the
# count with the three earlier acceptances and yield_new with one more.
# Both are the mapping that ABC gives for these two compares in the x1
# cells, on the flops' QN (nodes n01 to n12 are ABC's); the ECO's
# equivalence check proves the whole grant against the patched RTL. now
# reads the count's low bit ahead of the base's inverter where there is one.
lassign $queue_count count_0 count_1 count_2 count_3
set count_0_driver [driver $count_0]
if {$count_0_driver ne "" && [family [$count_0_driver getInst]] eq "INV"} {
  set count_0_n [pin_net [$count_0_driver getInst] A]
} else {
  set count_0_n [gate INVx1 count_0_n [list A $count_0]]
}
set now [gate XOR2x1 accepted_now [list A $count_0_n B $parity_n]]
set now_n [gate XNOR2x1 accepted_now_n [list A $count_0_n B $parity_n]]
set n01 [gate NOR2x1 recent_01 [list A $accepted_2_n B $accepted_0_n]]
set n02 [gate OR3x1 recent_02 [list A $accepted_2_n B $accepted_0_n C $accepted_1_n]]
set n03 [gate AO21x1 recent_03 [list A1 $count_2 A2 $n02 B $count_3]]
set n04 [gate NAND3x1 recent_04 [list A $accepted_2_n B $accepted_0_n C $accepted_1_n]]
set n05 [gate NAND2x1 recent_05 [list A $n02 B $n04]]
set n06 [gate AOI21x1 recent_06 [list A1 $accepted_2_n A2 $accepted_0_n B $accepted_1_n]]
set n07 [gate OAI21x1 recent_07 [list A1 $n01 A2 $n06 B $n02]]
set count_1_n [gate INVx1 count_1_n [list A $count_1]]
set n08 [gate NOR2x1 recent_08 [list A $count_2 B $n02]]
set n09 [gate AND3x1 recent_09 [list A $count_1_n B $n02 C $n04]]
set n10 [gate NOR2x1 recent_10 [list A $n08 B $n09]]
set n11 [gate AO32x1 recent_11 [list A1 $count_0 A2 $n04 A3 $n07 B1 $n05 B2 $count_1]]
set yield_new [gate AOI21x1 yield_new [list A1 $n10 A2 $n11 B $n03]]
set n12 [gate AO221x1 recent_12 [list A1 $count_1 A2 $n05 B1 $n07 B2 $n04 C $count_0]]
set yield_old [gate AOI21x1 yield_old [list A1 $n10 A2 $n12 B $n03]]
set must_yield [gate AO21x1 must_yield [list A1 $now A2 $yield_new B $yield_old]]

set yield_0 [gate NAND3x1 yield_off_0 [list A [lindex $pairs 0] B [lindex $pairs 1] C [lindex $pairs 2]]]
set yield_1 [gate NAND3x1 yield_off_1 [list A [lindex $pairs 3] B [lindex $pairs 4] C [lindex $pairs 5]]]
set yield_2 [gate NAND3x1 yield_off_2 [list A [lindex $pairs 6] B [lindex $pairs 7] C $must_yield]]

set arbiter_loads {}
foreach iterm [$grant_net getITerms] {
  if {[[$iterm getInst] getGroup] eq $group} {
    lappend arbiter_loads $iterm
  }
}
gate OA31x2 write_grant_queue [list A1 $yield_0 A2 $yield_1 A3 $yield_2 B1 $pending] $grant_net
set arbiter_grant [gate OA31x2 write_grant [list A1 $yield_0 A2 $yield_1 A3 $yield_2 B1 $pending]]
foreach iterm $arbiter_loads {
  $iterm disconnect
  $iterm connect $arbiter_grant
}

# Synthesis folded the grant into the blocked term of each bank as
# clearing || (queue count != 0 && head bank), so those gates read the queue
# count beside the grant. The queue count reaches the arbiter only through
# the grant, so each of them takes the new grant in its place, from a third
# copy of the final gate. Repair may have put a buffer on the way, outside
# the region since its buffers join no group: the buffer then takes the new
# grant at its input and stays where it is.
proc repeats_into {inst group} {
  if {[family $inst] ne "BUF"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {$other ne $inst && [$other getGroup] ne $group && ![repeats_into $other $group]} {
        return 0
      }
    }
  }
  return 1
}

# The queue count can also reach some blocked terms through an arbiter
# buffer that feeds the old AND as well: on the third fast base the AND and 9
# terms read a BUFx12f copy and the other 7 its source. The terms behind such
# a buffer move one by one, and the buffer keeps the AND.
proc reaches {inst target} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {$other eq $target || ([family $other] eq "BUF" && [reaches $other $target])} {
        return 1
      }
    }
  }
  return 0
}

proc blocked_terms {net} {
  global old_grant group
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst eq $old_grant} {
      continue
    }
    if {[family $inst] eq "BUF" && [reaches $inst $old_grant]} {
      set terms [concat $terms [blocked_terms [[$inst findITerm [lindex [output_pins $inst] 0]] getNet]]]
      continue
    }
    if {[$inst getGroup] ne $group} {
      if {![repeats_into $inst $group]} {
        error "the queue count drives [$inst getName] outside the arbiter"
      }
      puts "eco: [$inst getName] repeats the queue count into the arbiter and takes the grant"
    }
    lappend terms $iterm
  }
  return $terms
}

set queue_source $queue_nonzero
while {[set source [driver $queue_source]] ne ""} {
  set inst [$source getInst]
  if {[family $inst] ne "BUF" || [$inst getGroup] ne $group} {
    break
  }
  set queue_source [pin_net $inst A]
}
set blocked_loads [blocked_terms $queue_source]
set blocked_nets [lsort -unique [lmap iterm $blocked_loads {$iterm getNet}]]
set blocked_grant [gate OA31x2 write_grant_blocked [list A1 $yield_0 A2 $yield_1 A3 $yield_2 B1 $pending]]
foreach iterm $blocked_loads {
  $iterm disconnect
  $iterm connect $blocked_grant
}
lappend touched {*}$blocked_nets
puts "eco: [llength $blocked_loads] blocked terms moved from [$queue_source getName] and its buffers to the grant"

# HISTORY UPDATE
# At each edge, with reset clearing all four: count_parity takes the count's
# low bit less the grant, and the acceptances shift by one edge, the newest
# being the low bit against count_parity.
set parity_next_n [gate XOR2x1 parity_next_n [list A $count_0_n B $arbiter_grant]]
foreach name {parity accepted_0 accepted_1 accepted_2} source_n [list $parity_next_n $now_n $accepted_0_n $accepted_1_n] flop $history_flops {
  gate NOR2x1 ${name}_next [list A $source_n B $reset] [set next [odb::dbNet_create $block eco_b_${name}_next_net]]
  [$flop findITerm D] connect $next
}

# A tie cell left without load goes, with its net.
set removed {}
foreach net $tie_nets {
  if {[llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    lappend removed [$tie getName]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  } else {
    $net setDoNotTouch 1
    lappend touched $net
  }
}

set touched [lsort -unique $touched]
puts "eco: [llength $added] cells added, [llength $taken] spares taken, [llength $removed] tie cells removed"

# PLACEMENT
# A new cell starts at the centre of the placed cells it connects to, inside
# the region, and is legalized with every other cell locked.
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [lrange [$net getITerms] 0 20] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set master [$inst getMaster]
  set x [expr {max([$region_box xMin], min([$region_box xMax] - [$master getWidth], round([tcl::mathop::+ {*}$xs] / double([llength $xs]))))}]
  set y [expr {max([$region_box yMin], min([$region_box yMax] - [$master getHeight], round([tcl::mathop::+ {*}$ys] / double([llength $ys]))))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# SIZING
# The lookup side of the bank match arrives with the queue count, so the
# region's gates on the worst grant path are sized up one step a round while
# that gains slack. Fractional sizes stay out, as in the flow's repair.
estimate_parasitics -placement
set sizes {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^([A-Z0-9]+)x([0-9]+)_ASAP7_75t_(L|R|SL)$} [$master getName] -> kind size flavor]} {
      dict lappend sizes $kind/$flavor $size
    }
  }
}

proc larger_master {inst} {
  global sizes db
  if {![regexp {^([A-Z0-9]+)x([0-9]+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> kind size flavor]} {
    return ""
  }
  foreach larger [lsort -integer [dict get $sizes $kind/$flavor]] {
    if {$larger > $size} {
      return [$db findMaster ${kind}x${larger}_ASAP7_75t_$flavor]
    }
  }
  return ""
}

proc grant_setup {} {
  set pins [get_pins [lmap inst [grant_copies] {string cat [$inst getName] /Y}]]
  return [lindex [find_timing_paths -through $pins -path_delay max -corner SS] 0]
}

set resized {}
for {set round 0} {$round < 12} {incr round} {
  set path [grant_setup]
  set slack [get_property $path slack]
  set changed {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [$inst getGroup] ne $group || [string match SDF* [cell_type $inst]]} {
      continue
    }
    set larger [larger_master $inst]
    if {$larger ne ""} {
      lappend changed $inst [$inst getMaster]
      $inst swapMaster $larger
    }
  }
  if {![llength $changed]} {
    break
  }
  if {[get_property [grant_setup] slack] <= $slack} {
    foreach {inst master} $changed {
      $inst swapMaster $master
    }
    break
  }
  foreach {inst master} $changed {
    if {![dict exists $resized $inst]} {
      dict set resized $inst [$master getName]
    }
  }
}
dict for {inst master} $resized {
  puts "eco: [$inst getName] $master -> [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [$iterm getNet]
    }
  }
}
set touched [lsort -unique $touched]
puts "eco: [dict size $resized] cells resized"

# LEGALIZATION
set movable [concat [lmap inst $added {$inst getName}] [lmap inst [dict keys $resized] {$inst getName}]]
set statuses {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $movable} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

# PATCH TIMING
# The grant must keep positive setup slack at SS on estimated wires before
# anything is routed.
estimate_parasitics -placement
report_grant eco func
puts [format "eco: design setup_ps=%.1f at SS, hold_ps=%.1f at FF" [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
set grant_pins [get_pins [lmap inst [grant_copies] {string cat [$inst getName] /Y}]]
set grant_setup [get_property [lindex [find_timing_paths -through $grant_pins -path_delay max -corner SS] 0] slack]

# VT ON THE GRANT
# Where the grant still misses and the grade sets setup_vt_margin, the cells
# that the ECO may change on each grant path that ends within the margin take
# their SLVT twin, which keeps their footprint, in rounds.
if {$grant_setup < 0 && [info exists setup_vt_margin]} {
  set vt_swaps {}
  for {set round 0} {$round < 4} {incr round} {
    set swapped_now 0
    foreach end [find_timing_paths -through $grant_pins -path_delay max -corner SS -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $setup_vt_margin] {
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [[$inst getMaster] getName]
        if {([$inst getGroup] ne $group && $inst ni $added) || [regexp {^(SDF|DFF|ICG)} $master]
            || ![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
          continue
        }
        $inst swapMaster [$db findMaster $twin]
        dict set vt_swaps [$inst getName] $twin
        incr swapped_now
      }
    }
    if {!$swapped_now} {
      break
    }
  }
  set grant_setup [get_property [lindex [find_timing_paths -through $grant_pins -path_delay max -corner SS] 0] slack]
  puts [format "eco: %d region cells swapped to SLVT on the grant, grant setup_ps=%.1f at SS" [dict size $vt_swaps] $grant_setup]
  report_grant eco_vt func
}
if {$grant_setup < 0} {
  error "grant setup slack at SS is $grant_setup ps on estimated wires"
}
write_db $build_dir/5_eco_place.odb

# The grant in shift mode, on the base and on the patch, each in a session
# of its own with the shift constraints, before anything is routed.
foreach {label database} [list base $base_dir/6_final.odb eco $build_dir/5_eco_place.odb] {
  set log $build_dir/logs/5_eco_timing_${label}_shift.log
  exec env ECO_MODE=shift ECO_LABEL=$label ECO_DATABASE=$database ECO_THREADS=$threads \
    openroad -no_init -exit flow/eco_timing.tcl > $log 2>@1
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[string match grant:* $line]} {
      puts $line
    }
  }
  close $channel
}

# ROUTING
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

# ROUTE, FILL AND SAVE
route_edit $reports/6_eco_route_drc.rpt 6_final
