# NETLIST QUERIES
# The flow numbers its gates, buffers and nets anew on every build, so the
# ECO finds its connection points from the arbiter's ports and checks what
# it found by evaluating each cone.
proc bus_net {name index} {
  set net [[ord::get_db_block] findNet "$name\\\[$index\\\]"]
  if {$net eq "NULL"} {
    error "no net $name\[$index\]"
  }
  return $net
}

proc port_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc family {inst} {
  regsub {(x[0-9]+(p[0-9]+)?f?|xp[0-9]+)$} [cell_type $inst] {} name
  return $name
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# Gate that drives a net, past any repair buffers.
proc source_gate {net} {
  while 1 {
    set iterm [driver $net]
    if {$iterm eq ""} {
      error "[$net getName] has no driver"
    }
    set inst [$iterm getInst]
    if {[family $inst] ne "BUF"} {
      return $inst
    }
    set net [pin_net $inst A]
  }
}

# Net on the driving side of any repair buffers.
proc source_net {net} {
  set inst [source_gate $net]
  return [[$inst findITerm [lindex [output_pins $inst] 0]] getNet]
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# CONE EVALUATION
set gate_functions {
  INV   {!$A}
  BUF   {$A}
  AND2  {$A && $B}
  AND3  {$A && $B && $C}
  OR2   {$A || $B}
  OR3   {$A || $B || $C}
  NAND2 {!($A && $B)}
  NAND3 {!($A && $B && $C)}
  NOR2  {!($A || $B)}
  NOR3  {!($A || $B || $C)}
  AOI21 {!(($A1 && $A2) || $B)}
  OAI21 {!(($A1 || $A2) && $B)}
  AOI22 {!(($A1 && $A2) || ($B1 && $B2))}
  AOI211 {!(($A1 && $A2) || $B || $C)}
  OA31  {($A1 || $A2 || $A3) && $B1}
  XOR2  {$A != $B}
  XNOR2 {$A == $B}
}

# Value of a net for one assignment of its leaf nets (a dict from net name to
# 0 or 1). Every path back must end on a leaf within eight gates.
proc net_value {net leaves {depth 0}} {
  global gate_functions
  set name [$net getName]
  if {[dict exists $leaves $name]} {
    return [dict get $leaves $name]
  }
  if {$depth > 8} {
    error "cone of a leaf set goes deeper than eight gates at $name"
  }
  set iterm [driver $net]
  if {$iterm eq ""} {
    error "cone of a leaf set reaches $name"
  }
  set inst [$iterm getInst]
  set kind [family $inst]
  if {![dict exists $gate_functions $kind]} {
    error "cone reaches [$inst getName] ([cell_type $inst])"
  }
  set function [dict get $gate_functions $kind]
  foreach pin [regexp -all -inline {[A-Z][0-9]?} $function] {
    set $pin [net_value [pin_net $inst $pin] $leaves [expr {$depth + 1}]]
  }
  return [expr $function ? 1 : 0]
}

# Checks a net over every assignment of its leaves against a lambda body that
# reads the leaf values from the list 'values'.
proc check_cone {net leaf_nets expected} {
  set count [llength $leaf_nets]
  for {set code 0} {$code < (1 << $count)} {incr code} {
    set leaves {}
    set values {}
    for {set bit 0} {$bit < $count} {incr bit} {
      set value [expr {($code >> $bit) & 1}]
      dict set leaves [[lindex $leaf_nets $bit] getName] $value
      lappend values $value
    }
    set want [expr {[apply [list values $expected] $values] ? 1 : 0}]
    if {[net_value $net $leaves] != $want} {
      error "[$net getName] is not the expected function at leaves $values"
    }
  }
}

# Nets in the fan-in of a net, up to a number of gates back.
proc fanin_nets {net depth} {
  set nets [list $net]
  if {$depth == 0 || [driver $net] eq ""} {
    return $nets
  }
  set inst [[driver $net] getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets {*}[fanin_nets [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $nets]
}

# First net of a list that has the given function of the leaves, or "".
proc find_function {nets leaf_nets expected} {
  foreach net $nets {
    if {![catch {check_cone $net $leaf_nets $expected}]} {
      return $net
    }
  }
  return ""
}

# GRANT
# Drivers of the write grant, found from the bank write enables: each is an
# inverter on AOI21(head bank match, grant, clear term).
proc bank_write_gate {bank} {
  set inverter [source_gate [bus_net bank_write $bank]]
  if {[family $inverter] ne "INV"} {
    error "bank_write\[$bank\] is driven by [$inverter getName], not an inverter"
  }
  set gate [source_gate [pin_net $inverter A]]
  if {[family $gate] ne "AOI21"} {
    error "bank_write\[$bank\] comes from [$gate getName], not an AOI21"
  }
  return $gate
}

proc grant_gates {} {
  set gates {}
  for {set bank 0} {$bank < 16} {incr bank} {
    lappend gates [source_gate [pin_net [bank_write_gate $bank] A2]]
  }
  return [lsort -unique $gates]
}

# Every copy of the grant driver: the ones the bank write enables name, and
# gates of their type on the same input nets.
proc grant_copies {} {
  set copies {}
  foreach gate [grant_gates] {
    set inputs [lsort [lmap iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm getNet
    }]]
    foreach iterm [[lindex $inputs 0] getITerms] {
      set inst [$iterm getInst]
      set nets [lsort [lmap other [$inst getITerms] {
        if {![$other isInputSignal]} continue
        $other getNet
      }]]
      if {[$inst getMaster] eq [$gate getMaster] && $nets eq $inputs} {
        lappend copies $inst
      }
    }
  }
  return [lsort -unique $copies]
}

proc grant_gate {} {
  set gates [grant_gates]
  if {[llength $gates] != 1} {
    error "the bank write enables name [llength $gates] grant drivers"
  }
  return [lindex $gates 0]
}

# TIMING
# Worst setup and hold slack through the grant at each corner, on the wires
# that are loaded now.
proc report_grant {label mode} {
  set pins [get_pins [lmap inst [grant_copies] {
    string cat [$inst getName] / [lindex [output_pins $inst] 0]
  }]]
  foreach corner {SS FF} {
    set setup [get_property [lindex [find_timing_paths -through $pins -path_delay max -corner $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -through $pins -path_delay min -corner $corner] 0] slack]
    puts [format "grant: %s mode=%s corner=%s setup_ps=%.1f hold_ps=%.1f" $label $mode $corner $setup $hold]
  }
  report_checks -path_delay max -corner SS -through $pins -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
  foreach pin $pins {
    report_checks -path_delay max -corner SS -through $pin -format end
  }
}
