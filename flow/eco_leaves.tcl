# Late clock leaves after routing

# The clock gate, or the port, that feeds a clock net through buffers
proc gate_above {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
    }
    set inst [$driver getInst]
    if {[is_gate $inst] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Plan to move each leaf whose latest register comes more than window (ps, slow corner)
# after the clock's earliest onto the input net of a timely leaf within reach (um), on the
# extracted parasitics. Full run 10's tree hung two leaves in the channel between the
# parse-bank pairs and one at the east edge on one branch buffer, and its routed wire
# brought them 60 ps after the rest (99.9 ps of spread extracted, 43.7 ps on the
# estimate). A move is predicted from the extracted arrivals at the two input pins, and it
# is planned where the prediction leaves the leaf's registers between the clock's earliest
# register and 5 ps inside the window, and only onto a net below the same clock gate (or
# the same free-running tree); the nearest such leaf is taken. Returns {latest
# moves}: the predicted latest register, and each move's input pin and new net.
proc plan_late_leaves {port_name window reach} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  lassign [leaf_spans $port_name] latest spans
  set earliest [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 2}]]
  set bound [expr {$earliest + $window}]
  set timely {}
  foreach span $spans {
    lassign $span buffer sinks low high
    if {$high <= $bound - 5.0} {
      lappend timely $buffer
    }
  }
  set moves {}
  set kept 0
  set predicted_latest -1e9
  foreach span $spans {
    lassign $span buffer sinks low high
    if {$high <= $bound} {
      set predicted_latest [expr {max($predicted_latest, $high)}]
      continue
    }
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    set old_arrival [get_property [sta_pin $input] arrival_max_rise]
    set old_gate [gate_above $old_net]
    lassign [$input getAvgXY] ok x y
    set best ""
    foreach other $timely {
      set other_input [$other findITerm A]
      set net [$other_input getNet]
      if {$net eq $old_net || [driver_of $net] eq "" || [gate_above $net] ne $old_gate} {
        continue
      }
      set distance [pin_distance $other_input $x $y]
      if {$distance > $reach * $dbu} {
        continue
      }
      set shift [expr {[get_property [sta_pin $other_input] arrival_max_rise] - $old_arrival}]
      if {$low + $shift < $earliest || $high + $shift > $bound - 5.0} {
        continue
      }
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net $shift [$other getName]]
      }
    }
    if {$best eq ""} {
      incr kept
      set predicted_latest [expr {max($predicted_latest, $high)}]
      puts [format "balance: %s %s stays late at %.1f ps: no timely leaf within %.0f um" \
        $port_name [$buffer getName] $high $reach]
      continue
    }
    lassign $best distance net shift other_name
    lappend moves [list $input $net]
    set predicted_latest [expr {max($predicted_latest, $high + $shift)}]
    puts [format "balance: %s %s to move from %s to the net of %s (%.1f um): %.1f -> %.1f ps predicted" \
      $port_name [$buffer getName] [$old_net getName] $other_name [expr {double($distance) / $dbu}] \
      $high [expr {$high + $shift}]]
  }
  puts [format "balance: %s: %d late leaves to move, %d kept; predicted registers %.1f..%.1f ps (spread %.1f)" \
    $port_name [llength $moves] $kept $earliest $predicted_latest [expr {$predicted_latest - $earliest}]]
  return [list $predicted_latest $moves]
}

# Make the planned moves and take out the buffers that they leave without a load. Returns
# the names of the nets whose wires must be routed again: each new net, and the net that
# fed each old one or the nearest net above it that keeps a load.
proc move_leaves {moves} {
  set changed {}
  foreach move $moves {
    lassign $move input net
    set chain {}
    set upper [$input getNet]
    while {$upper ne "NULL"} {
      lappend chain [$upper getName]
      set driver [driver_of $upper]
      if {$driver eq "" || [llength [$upper getITerms]] > 2} {
        break
      }
      set upper [[[$driver getInst] findITerm A] getNet]
    }
    $input disconnect
    $input connect $net
    remove_idle_buffers [$::block findNet [lindex $chain 0]]
    lappend changed [$net getName]
    foreach name $chain {
      if {[$::block findNet $name] ne "NULL"} {
        lappend changed $name
        break
      }
    }
  }
  return [lsort -unique $changed]
}
