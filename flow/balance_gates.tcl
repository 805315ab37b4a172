# Clock tree balancing

# The timer's pin for a database pin
proc sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "balance: no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# Clock arrival (ps, slow corner, rising edge) at a sink's clock pin
proc sink_arrival {iterm} {
  set arrival [get_property [sta_pin $iterm] arrival_max_rise]
  if {$arrival eq "" || [string match -nocase *inf* $arrival]} {
    error "balance: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $arrival
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_gate {inst} {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

# Walk down from a net through buffers to the sinks; stop at clock gates, which are
# returned apart
proc sinks_below {net} {
  set sinks {}
  set gates {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_gate $inst]} {
        lappend gates $inst
      } elseif {[regexp {^BUF} $master] && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $gates]
}

proc mean_arrival {sinks} {
  set total 0.0
  foreach iterm $sinks {
    set total [expr {$total + [sink_arrival $iterm]}]
  }
  return [expr {$total / [llength $sinks]}]
}

proc gate_mean {gate} {
  lassign [sinks_below [[$gate findITerm GCLK] getNet]] sinks gates
  if {[llength $gates] > 0} {
    error "balance: [$gate getName] drives another clock gate, which this step does not handle"
  }
  return [mean_arrival $sinks]
}

# Balance each clock gate's registers to the free-running ones. The tree builder treats
# the gates as sinks of a shallow tree of their own and does not count the tree below each
# gate, so gated groups came out up to 80 ps earlier and 60 ps later than the free-running
# registers. In each round every gate whose mean is off the target by more than the
# tolerance takes one step: a delay cell ahead of an early gate, or the bypass of its own
# buffer for a late one. A gate that a step took further from the target takes no more
# steps.
proc balance_clock {port_name delay_cell tolerance rounds quantile max_shift} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  lassign [sinks_below [[$block findBTerm $port_name] getNet]] free gates
  if {[llength $free] == 0 || [llength $gates] == 0} {
    puts "balance: $port_name has [llength $free] free-running sinks and [llength $gates] clock gates, left as built"
    return [expr {[llength $free] > 0 ? [mean_arrival $free] : ""}]
  }
  set free_mean [mean_arrival $free]

  # Aim at the mean that most gated registers already have: raise the free-running tree
  # to it with delay cells ahead of its roots (the port's loads with no gate below them)
  # rather than pull those gates forward, which the tree offers no way to do
  set weighted {}
  foreach gate $gates {
    lassign [sinks_below [[$gate findITerm GCLK] getNet]] sinks
    lappend weighted [list [expr {[gate_mean $gate] - $free_mean}] [llength $sinks]]
  }
  set total [tcl::mathop::+ {*}[lmap item $weighted {lindex $item 1}]]
  set count 0
  set shift 0.0
  foreach item [lsort -real -index 0 $weighted] {
    incr count [lindex $item 1]
    if {$count >= $quantile * $total} {
      set shift [expr {min(max([lindex $item 0], 0.0), $max_shift)}]
      break
    }
  }
  set roots {}
  foreach iterm [[[$block findBTerm $port_name] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lassign [sinks_below [[$inst findITerm Y] getNet]] sinks below
      if {[llength $below] == 0 && [llength $sinks] > 0} {
        lappend roots $iterm
      }
    }
  }
  set target [expr {$free_mean + $shift}]
  set root_cells 0
  while {[llength $roots] > 0 && $target - [mean_arrival $free] > $tolerance && $root_cells < 10 * [llength $roots]} {
    foreach iterm $roots {
      set tag [regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
      lassign [[$iterm getInst] getLocation] x y
      insert_buffer -buffer_cell $delay_cell -load_pins [sta_pin $iterm] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbal_root${root_cells}_$tag -net_name clkbal_root${root_cells}_$tag
      incr root_cells
    }
    estimate_parasitics -placement
  }
  set target [mean_arrival $free]
  puts [format "balance: %s: free-running mean %.1f -> %.1f ps with %d delay cells at %d tree roots (%.0f%% of the gated registers at or below %+.1f ps)" \
    $port_name $free_mean $target $root_cells [llength $roots] [expr {100 * $quantile}] $shift]

  set start [dict create]
  set now [dict create]
  foreach gate $gates {
    dict set start $gate [gate_mean $gate]
    dict set now $gate [dict get $start $gate]
  }
  set open {}
  foreach gate $gates {
    if {abs([dict get $start $gate] - $target) > $tolerance} {
      lappend open $gate
    }
  }
  set buffers 0
  set moved 0
  set upsized 0
  for {set round 0} {$round < $rounds && [llength $open] > 0} {incr round} {
    foreach gate $open {
      set gap [expr {$target - [dict get $now $gate]}]
      set clock_pin [$gate findITerm CLK]
      set net [$clock_pin getNet]
      if {$gap > 0} {
        # Early: one more delay cell ahead of the gate's clock pin
        set tag [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
        lassign [$gate getLocation] x y
        set insert [list insert_buffer -buffer_cell $delay_cell -load_pins [sta_pin $clock_pin] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name clkbal${round}_$tag -net_name clkbal${round}_$tag]
        if {[catch $insert message]} {
          # The estimator can refuse (EST-0104) after pins moved between nets: estimate
          # again and retry once
          puts "balance: retrying a delay cell ahead of [$gate getName] after: $message"
          estimate_parasitics -placement
          eval $insert
        }
        incr buffers
      } elseif {[regexp {^ICGx([0-9]+)_ASAP7_75t_(R|L|SL)$} [[$gate getMaster] getName] -> size vt] && $size < 4} {
        # Late, and the gate is small: one size up (x1 to x2 to x3 to x4). An ICGx1
        # driving its branch's first buffer was the late end of the tree in a trial.
        $gate swapMaster [[ord::get_db] findMaster ICGx[expr {$size + 1}]_ASAP7_75t_$vt]
        incr upsized
      } else {
        # Late: bypass the buffer that drives the gate's clock pin alone, when its delay
        # is less than twice the gap. A buffer with other loads stays, since moving the
        # gate onto the net above would load that net and make its other gates later.
        set driver [driver_of $net]
        if {$driver eq "" || [llength [$net getITerms]] != 2} {
          continue
        }
        set buffer [$driver getInst]
        set input [$buffer findITerm A]
        if {$input eq "NULL" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
          continue
        }
        set delay [expr {[get_property [sta_pin $driver] arrival_max_rise] - [get_property [sta_pin $input] arrival_max_rise]}]
        if {$delay >= -2.0 * $gap} {
          continue
        }
        set upper [$input getNet]
        $clock_pin disconnect
        $input disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        $clock_pin connect $upper
        incr moved
      }
    }
    detailed_placement
    estimate_parasitics -placement
    set still {}
    foreach gate $open {
      set gap [expr {$target - [dict get $now $gate]}]
      set after [gate_mean $gate]
      if {abs($after - $target) > abs($gap)} {
        # Overshot: no further step for this gate
        puts "balance: a $delay_cell put [$gate getName] [format %.1f [expr {$after - $target}]] ps off the target, [format %.1f $gap] before; no further step"
        dict set now $gate $after
        continue
      }
      dict set now $gate $after
      if {abs($after - $target) > $tolerance} {
        lappend still $gate
      }
    }
    set open $still
    puts "balance: $port_name round $round: [llength $open] gates still off by more than $tolerance ps"
  }
  estimate_parasitics -placement
  set before {}
  set after {}
  foreach gate $gates {
    set final [gate_mean $gate]
    lappend before [expr {[dict get $start $gate] - $target}]
    lappend after [expr {$final - $target}]
    puts [format "balance: %s %s: %.1f -> %.1f ps (free-running %.1f)" $port_name [$gate getName] \
      [dict get $start $gate] $final $target]
  }
  puts "balance: $port_name: $upsized clock gate sizes up for late gates"
  puts [format "balance: %s: %d delay cells, %d buffers bypassed; gate means from %+.1f..%+.1f to %+.1f..%+.1f ps of the free-running mean %.1f" \
    $port_name $buffers $moved \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $target]
}

# Nets of a clock's ungated tree, from the port down through buffers, each with the pins
# on it and the clock arrival (ps, slow corner) at its driver
proc ungated_nets {port_name} {
  global block
  set found {}
  set net [[$block findBTerm $port_name] getNet]
  set nets [list [list $net 0.0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net arrival
    set nets [lrange $nets 1 end]
    lappend found [list $net $arrival]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [get_property [sta_pin $output] arrival_max_rise]]
        }
      }
    }
  }
  return $found
}

proc pin_distance {iterm x y} {
  lassign [$iterm getAvgXY] ok pin_x pin_y
  return [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
}

# Take a memory's clock gate off the tree, with the buffer that hung it there
proc unhang_memory_gate {clock_pin} {
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    return
  }
  set driver [driver_of $net]
  $clock_pin disconnect
  if {$driver ne "" && [regexp {^clkhang_} [[$driver getInst] getName]] && [llength [$net getITerms]] == 1} {
    set buffer [$driver getInst]
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Hang a memory's clock gate on the net of the clock's ungated tree, within reach (um) of
# the gate, that brings the memory's clock pin closest to the goal (ps, slow corner)
# without passing it, through a buffer of its own at the net's nearest pin; then add delay
# cells ahead of the gate up to the goal. Nets driven by delay cells are passed over: a
# delay cell is too weak for the wire, and its gate's branch would come out late. The
# first choice assumes 100 ps from the net to the memory's clock pin, and the choice is
# made again once that delay is measured.
proc hang_memory_gate {gate port_name goal hang_cell delay_cell tolerance reach} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set clock_pin [$gate findITerm CLK]
  lassign [sinks_below [[$gate findITerm GCLK] getNet]] sinks
  if {[llength $sinks] != 1} {
    error "balance: [$gate getName] drives [llength $sinks] sinks, not one memory clock pin"
  }
  set memory_pin [lindex $sinks 0]
  lassign [$clock_pin getAvgXY] ok x y
  set candidates {}
  foreach item [ungated_nets $port_name] {
    lassign $item net arrival
    set driver [driver_of $net]
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq $delay_cell} {
      continue
    }
    set nearest ""
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $gate} {
        set distance [pin_distance $iterm $x $y]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          lassign [$iterm getAvgXY] ok pin_x pin_y
          set nearest [list $distance $pin_x $pin_y]
        }
      }
    }
    if {$nearest ne "" && [lindex $nearest 0] <= $reach * $dbu} {
      lappend candidates [list $net $arrival [lindex $nearest 1] [lindex $nearest 2]]
    }
  }
  if {[llength $candidates] == 0} {
    error "balance: no net of the $port_name tree within $reach um of [$gate getName]"
  }

  set tag [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
  set offset 100.0
  set chosen ""
  for {set pass 0} {$pass < 4} {incr pass} {
    set best ""
    foreach item $candidates {
      set predicted [expr {[lindex $item 1] + $offset}]
      set score [expr {$predicted <= $goal + $tolerance ? $goal - $predicted : 1000.0 + $predicted - $goal}]
      if {$best eq "" || $score < [lindex $best 1]} {
        set best [list $item $score]
      }
    }
    lassign [lindex $best 0] net arrival pin_x pin_y
    if {$net eq $chosen} {
      break
    }
    unhang_memory_gate $clock_pin
    $clock_pin connect $net
    estimate_parasitics -placement
    insert_buffer -buffer_cell $hang_cell -load_pins [sta_pin $clock_pin] \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name clkhang_$tag -net_name clkhang_$tag
    set chosen $net
    estimate_parasitics -placement
    set offset [expr {[sink_arrival $memory_pin] - $arrival}]
  }

  set start [sink_arrival $memory_pin]
  set now $start
  set cells 0
  lassign [$gate getLocation] gate_x gate_y
  while {$goal - $now > $tolerance && $cells < 12} {
    insert_buffer -buffer_cell $delay_cell -load_pins [sta_pin $clock_pin] \
      -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
      -buffer_name clkmem${cells}_$tag -net_name clkmem${cells}_$tag
    incr cells
    estimate_parasitics -placement
    set now [sink_arrival $memory_pin]
  }
  puts [format "balance: %s %s hung on %s: memory clock %.1f ps, %.1f with %d delay cells, goal %.1f" \
    $port_name [$gate getName] [$chosen getName] $start $now $cells $goal]
  return $now
}

# Leaf buffers of a clock's tree, gated branches included: every buffer that drives a
# register clock pin, with those pins
proc clock_leaves {port_name} {
  global block
  set leaves {}
  set nets [list [[$block findBTerm $port_name] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_gate $inst] || [regexp {^BUF} [$master getName]]} {
        set output [$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
    set driver [driver_of $net]
    if {[llength $sinks] > 0 && $driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [list [$driver getInst] $sinks]
    }
  }
  return $leaves
}

# The mean arrival (ps, slow corner) that the given share of a clock's registers already
# reach, leaf by leaf
proc leaf_target {port_name quantile} {
  set leaves {}
  set total 0
  foreach leaf [clock_leaves $port_name] {
    lassign $leaf buffer sinks
    lappend leaves [list [llength $sinks] [mean_arrival $sinks]]
    incr total [llength $sinks]
  }
  set count 0
  foreach item [lsort -real -index 1 $leaves] {
    incr count [lindex $item 0]
    if {$count >= $quantile * $total} {
      return [lindex $item 1]
    }
  }
  return [lindex [lsort -real -index 1 $leaves] end 1]
}

# Bring every leaf whose registers are early to the target (ps, slow corner) with delay
# cells ahead of the leaf buffer, one a round; a leaf that a cell took further from the
# target takes no more. This evens out what the tree builder leaves inside each branch.
proc balance_leaves {port_name target delay_cell tolerance rounds} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set open {}
  set before {}
  set removed 0
  foreach leaf [clock_leaves $port_name] {
    lassign $leaf buffer sinks
    set mean [mean_arrival $sinks]
    lappend before [expr {$mean - $target}]
    if {$target - $mean > $tolerance} {
      lappend open [list $buffer $sinks $mean]
    } elseif {$mean - $target > $tolerance} {
      # Late: take out a delay cell of this step ahead of the leaf, if any
      set input [$buffer findITerm A]
      set net [$input getNet]
      set driver [driver_of $net]
      if {$driver ne "" && [regexp {^clkleaf} [[$driver getInst] getName]] && [llength [$net getITerms]] == 2} {
        set cell [$driver getInst]
        set upper [[$cell findITerm A] getNet]
        $input disconnect
        [$cell findITerm A] disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        $input connect $upper
        incr removed
      }
    }
  }
  if {$removed > 0} {
    estimate_parasitics -placement
    puts "balance: $port_name: $removed delay cells taken out ahead of late leaves"
  }
  set early [llength $open]
  set cells 0
  for {set round 0} {$round < $rounds && [llength $open] > 0} {incr round} {
    foreach item $open {
      lassign $item buffer sinks
      set tag [regsub -all {[^A-Za-z0-9]+} [$buffer getName] _]
      lassign [$buffer getLocation] x y
      # A leaf buffer that also drives buffers or clock gates takes its delay cell ahead of
      # its registers alone: ahead of the buffer, the cell delays the whole branch below it.
      # In a trial on full run 05's placement, three cells ahead of such a buffer of the
      # statistics snapshot's branch made its 20 leaves 35 to 40 ps late.
      set mixed 0
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $sinks $iterm] < 0} {
          set mixed 1
          break
        }
      }
      if {$mixed} {
        set load_pins [lmap iterm $sinks {sta_pin $iterm}]
      } else {
        set load_pins [sta_pin [$buffer findITerm A]]
      }
      insert_buffer -buffer_cell $delay_cell -load_pins $load_pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkleaf${round}_$tag -net_name clkleaf${round}_$tag
      incr cells
    }
    detailed_placement
    estimate_parasitics -placement
    set still {}
    foreach item $open {
      lassign $item buffer sinks mean
      set after [mean_arrival $sinks]
      if {abs($after - $target) > abs($mean - $target)} {
        continue
      }
      if {$target - $after > $tolerance} {
        lappend still [list $buffer $sinks $after]
      }
    }
    set open $still
    puts "balance: $port_name leaf round $round: [llength $open] leaves still early by more than $tolerance ps"
  }
  set after {}
  foreach leaf [clock_leaves $port_name] {
    lappend after [expr {[mean_arrival [lindex $leaf 1]] - $target}]
  }
  puts [format "balance: %s: %d of %d leaves early, %d delay cells; leaf means from %+.1f..%+.1f to %+.1f..%+.1f ps of %.1f" \
    $port_name $early [llength $before] $cells \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $target]
}

# The centre of a set of load pins (database units), or the load nearest that centre if
# the centre lies on a macro
proc load_centre {macros xs ys} {
  set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if {$cx > $mx0 && $cx < $mx1 && $cy > $my0 && $cy < $my1} {
      set best {}
      foreach x $xs y $ys {
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $d < [lindex $best 0]} {
          set best [list $d $x $y]
        }
      }
      return [lrange $best 1 2]
    }
  }
  return [list $cx $cy]
}

# Draw the tree builder's buffers to their loads. Where a gate's registers lie on both sides
# of a bank pair, the builder's branch points fell on the macros and were moved to the
# nearest free rows, in the 16 um channel between the pairs: in full run 03 the leaves of
# the OUT reader's g_stream[1] slot gates stood up to 90 um from their registers, and
# after routing their pins read 500 ps of slew. Each buffer (clkbuf_*) that stands more
# than reach (um) outside the box of its loads goes to their centre, or to the load pin
# nearest that centre if the centre lies on a macro; leaves go first, and a buffer above
# follows its loads only if they all went one way. The long wire is then the one above the
# split, driven by a tree buffer into a few buffer pins. Returns the number moved.
proc draw_clock_buffers {reach rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($reach * $dbu)}]
  set macros [macro_boxes $block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  set moved_total 0
  set distance_total 0.0
  for {set round 0} {$round < $rounds} {incr round} {
    set moved 0
    foreach inst $buffers {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] ok x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] == 0} {
        continue
      }
      set box [$inst getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
      set x0 [tcl::mathfunc::min {*}$xs]
      set x1 [tcl::mathfunc::max {*}$xs]
      set y0 [tcl::mathfunc::min {*}$ys]
      set y1 [tcl::mathfunc::max {*}$ys]
      set outside [expr {max($x0 - $dx, $dx - $x1, 0) + max($y0 - $dy, $dy - $y1, 0)}]
      if {$outside <= $limit} {
        continue
      }
      lassign [load_centre $macros $xs $ys] cx cy
      set master [$inst getMaster]
      set nx [expr {$cx - [$master getWidth] / 2}]
      set ny [expr {$cy - [$master getHeight] / 2}]
      set distance_total [expr {$distance_total + double(abs($nx - [lindex [$inst getLocation] 0]) + \
        abs($ny - [lindex [$inst getLocation] 1])) / $dbu}]
      $inst setLocation $nx $ny
      $inst setPlacementStatus PLACED
      incr moved
    }
    puts "cts: round [expr {$round + 1}] drew $moved clock buffers to their loads"
    incr moved_total $moved
    if {$moved == 0} {
      break
    }
  }
  puts [format "cts: drew %d clock buffers to their loads, %.0f um in all" $moved_total $distance_total]
  return $moved_total
}

# Size the tree builder's buffers down. It builds every branch point of its trees from its
# characterization buffer (BUFx12) and every cluster leaf from BUFx8, one buffer for every
# four to eight registers of a gated branch: in full run 03 these 2,278 buffers drew
# 7.9 mW of the 31.4 mW that sign-off's power report gives the cells, and a third of the
# power in the east strip, where the IR drop was worst. Each leaf buffer (one that drives
# no buffer) takes the smallest of the given cells that keeps the slew at every pin it
# drives within the limit (ps, slow corner, placement estimate). The buffers above keep
# their size: sized down as well, the register tree's trunk gained 60 ps and its far
# corner's leaves came out 57 ps late. Returns the number of buffers whose cell changed.
proc size_clock_buffers {cells slew_limit rounds} {
  set block [ord::get_db_block]
  set masters {}
  foreach cell $cells {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "size_clock_buffers: no cell $cell"
    }
    lappend masters $master
  }
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [lsearch -exact $cells [[$inst getMaster] getName]] < 0} {
      continue
    }
    set leaf 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend buffers $inst
    }
  }
  set before [dict create]
  foreach inst $buffers {
    dict set before $inst [[$inst getMaster] getName]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    set kept 0
    foreach inst $buffers {
      set original [$inst getMaster]
      set loads {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [sta_pin $iterm]
        }
      }
      set chosen ""
      foreach master $masters {
        if {[$inst getMaster] ne $master} {
          $inst swapMaster $master
        }
        set worst 0.0
        foreach pin $loads {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $slew_limit} {
          set chosen $master
          break
        }
      }
      if {$chosen eq ""} {
        if {[$inst getMaster] ne $original} {
          $inst swapMaster $original
        }
        incr kept
      } elseif {$chosen ne $original} {
        incr changed
      }
    }
    puts "cts: sizing round [expr {$round + 1}]: $changed clock buffers resized, $kept over $slew_limit ps with every cell"
  }
  set moves [dict create]
  set resized 0
  foreach inst $buffers {
    set from [dict get $before $inst]
    set to [[$inst getMaster] getName]
    if {$from ne $to} {
      dict incr moves "$from -> $to"
      incr resized
    }
  }
  dict for {move count} $moves {
    puts "cts: sized $count clock buffers $move"
  }
  puts "cts: sized $resized of [llength $buffers] clock buffers to the smallest cell within $slew_limit ps of slew at their loads"
  return $resized
}

# Whether every L-shaped path from (x0, y0) to (x1, y1), along either axis first, runs
# through a macro. Boxes are {x0 y0 x1 y1} in database units.
proc blocked_segment {macros horizontal at from to} {
  set lo [expr {min($from, $to)}]
  set hi [expr {max($from, $to)}]
  foreach box $macros {
    lassign $box bx0 by0 bx1 by1
    if {$horizontal} {
      if {$at > $by0 && $at < $by1 && $lo < $bx1 && $hi > $bx0} {
        return 1
      }
    } elseif {$at > $bx0 && $at < $bx1 && $lo < $by1 && $hi > $by0} {
      return 1
    }
  }
  return 0
}

proc across_macro {macros x0 y0 x1 y1} {
  set first [expr {[blocked_segment $macros 1 $y0 $x0 $x1] || [blocked_segment $macros 0 $x1 $y0 $y1]}]
  set second [expr {[blocked_segment $macros 0 $x0 $y0 $y1] || [blocked_segment $macros 1 $y1 $x0 $x1]}]
  return [expr {$first && $second}]
}

proc macro_boxes {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $macros
}

# Give the registers of a clock buffer that lie across a macro from it a buffer of their own.
# Where a branch has registers on both sides of a bank, the tree builder and
# draw_clock_buffers leave its buffer on one side, and its wire runs round or over the
# bank to the other: in full run 05 three such buffers west of the first parse bank drove
# registers 40 um away in the channel between the bank pairs, at up to 99 ps of clock
# slew at TT against 60, and the hold miss of that run was a scan hop between two of those
# registers. Each such buffer gets a copy, driven from the same net and placed at the
# centre of its far registers (or at the far register nearest that centre, if the centre
# lies on a macro), which takes those registers over; the copy stands at the same depth of
# the tree, and the leaf balancing that follows evens out what is left. Buffers and gates
# across a macro stay where they are: in a trial on full run 05's placement, copies for
# them zig-zagged the statistics block's branch over the first bank pair and made its
# leaves 35 ps late. Registers more than reach (um, by Manhattan distance) from their
# buffer get a copy in the same way: in full run 10 the builder hung one register of the
# TX FIFO's write side 88 um from the leaf of its eight neighbours, whose wire reached it at
# 60.6 ps of clock slew at TT against 60. Returns the number of copies.
proc split_clock_nets {reach} {
  set block [ord::get_db_block]
  set macros [macro_boxes $block]
  set limit [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  set copies 0
  set moved_pins 0
  foreach inst $buffers {
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] ok dx dy
    set near 0
    set far {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      set load [[$iterm getInst] getMaster]
      if {![$load isBlock] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|DHL|DLL)} [$load getName]] &&
          ([across_macro $macros $dx $dy $x $y] || abs($x - $dx) + abs($y - $dy) > $limit)} {
        lappend far [list $iterm $x $y]
      } else {
        incr near
      }
    }
    if {[llength $far] == 0 || $near == 0} {
      continue
    }
    set xs [lmap item $far {lindex $item 1}]
    set ys [lmap item $far {lindex $item 2}]
    lassign [load_centre $macros $xs $ys] cx cy
    set master [$inst getMaster]
    set name "clkbuf_split${copies}_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
    set copy [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "clknet_split${copies}_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"]
    $net setSigType CLOCK
    [$copy findITerm A] connect [$input getNet]
    [$copy findITerm Y] connect $net
    foreach item $far {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
      incr moved_pins
    }
    $copy setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr copies
    puts [format "cts: %s drove %d of its %d loads across a macro or far away; %s takes them at (%.1f, %.1f)" \
      [$inst getName] [llength $far] [expr {[llength $far] + $near}] $name \
      [expr {double($cx) / [$block getDbUnitsPerMicron]}] [expr {double($cy) / [$block getDbUnitsPerMicron]}]]
  }
  if {$copies > 0} {
    global_connect
  }
  puts "cts: $copies clock buffers copied for $moved_pins loads across a macro or over $reach um away"
  return $copies
}

# Take a buffer out that drives nothing any more, with its net, and so on up the tree
proc remove_idle_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [driver_of $net]
    if {$loads > 0 || $driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set buffer [$driver getInst]
    set upper [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upper
  }
}

# Hang each clock gate whose registers stay late after balance_clock higher up the clock's
# ungated tree. In full run 05 the gates of the forwarding stream's slot 6, the IN block's
# assembly register and the IN widener's low half came 53, 32 and 30 ps after the
# free-running registers at the placement estimate, once the gates were sized up and no
# buffer was left to bypass; the late end of the core clock's register spread (57 ps at the
# estimate, 72 ps extracted, against 50) was theirs. A late gate moves to the net of the
# ungated tree, within reach (um), whose arrival brings its registers closest to the
# target (ps, slow corner), through a buffer of its own at that net's nearest pin; the
# move stands only if it brings the registers closer by more than the tolerance.
proc rehang_late_gates {port_name target hang_cell tolerance reach} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  lassign [sinks_below [[$block findBTerm $port_name] getNet]] free gates
  set moved 0
  foreach gate $gates {
    set before [gate_mean $gate]
    if {$before - $target <= $tolerance} {
      continue
    }
    set candidates [ungated_nets $port_name]
    set clock_pin [$gate findITerm CLK]
    set old_net [$clock_pin getNet]
    set driver [driver_of $old_net]
    if {$driver eq ""} {
      continue
    }
    set offset [expr {$before - [get_property [sta_pin $driver] arrival_max_rise]}]
    lassign [$clock_pin getAvgXY] ok x y
    set best ""
    foreach item $candidates {
      lassign $item net arrival
      if {$net eq $old_net} {
        continue
      }
      set net_driver [driver_of $net]
      if {$net_driver ne "" && [regexp {^(clkbal|clkleaf|clkmem|clkhang)} [[$net_driver getInst] getName]]} {
        continue
      }
      set nearest ""
      foreach iterm [$net getITerms] {
        set distance [pin_distance $iterm $x $y]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          lassign [$iterm getAvgXY] ok pin_x pin_y
          set nearest [list $distance $pin_x $pin_y]
        }
      }
      if {$nearest eq "" || [lindex $nearest 0] > $reach * $dbu} {
        continue
      }
      # A buffer of its own adds about 10 ps at the slow corner
      set predicted [expr {$arrival + $offset + 10.0}]
      set gain [expr {abs($before - $target) - abs($predicted - $target)}]
      if {$gain > $tolerance && ($best eq "" || $gain > [lindex $best 0])} {
        set best [list $gain $net [lindex $nearest 1] [lindex $nearest 2]]
      }
    }
    if {$best eq ""} {
      puts [format "balance: %s %s stays %+.1f ps late: no net of the ungated tree within %d um brings it closer" \
        $port_name [$gate getName] [expr {$before - $target}] $reach]
      continue
    }
    lassign $best gain net pin_x pin_y
    set tag [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    insert_buffer -buffer_cell $hang_cell -load_pins [sta_pin $clock_pin] \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name clkrehang_$tag -net_name clkrehang_$tag
    estimate_parasitics -placement
    set after [gate_mean $gate]
    if {abs($after - $target) >= abs($before - $target) - $tolerance} {
      # No gain: back to the old net
      set hang_net [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $old_net
      remove_idle_buffers $hang_net
      estimate_parasitics -placement
      puts [format "balance: %s %s: a move to %s gave %+.1f ps for %+.1f; left where it was" \
        $port_name [$gate getName] [$net getName] [expr {$after - $target}] [expr {$before - $target}]]
      continue
    }
    remove_idle_buffers $old_net
    estimate_parasitics -placement
    incr moved
    puts [format "balance: %s %s hung on %s: %+.1f -> %+.1f ps of the target %.1f" \
      $port_name [$gate getName] [$net getName] [expr {$before - $target}] [expr {[gate_mean $gate] - $target}] $target]
  }
  puts "balance: $port_name: $moved late clock gates hung higher on the tree"
  return $moved
}

# Move each free-running leaf buffer whose registers are late onto an earlier net of the
# ungated tree within reach (um). The tree builder's branch for the free-running registers
# west of the first bank pair crossed that pair three times on its way down (from x 60 to
# 18, to 57 and back to 13 um), and its leaves came 27 ps after the target (ps, slow
# corner) in a trial on this flow; one level up, the branch passes them 40 ps earlier.
# Up to three nets, those whose arrival promises the registers closest to the target, are
# tried in turn, and the best stands if it takes the registers closer by more than the
# tolerance and leaves them at most early_limit early, which the leaf balancing that
# follows makes up with delay cells. Returns the number of leaves moved.
proc rehang_late_leaves {port_name target tolerance reach early_limit} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach leaf [clock_leaves $port_name] {
    lassign $leaf buffer sinks
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    set output_net [[$buffer findITerm Y] getNet]
    if {[llength [$output_net getITerms]] != [llength $sinks] + 1} {
      continue
    }
    set before [mean_arrival $sinks]
    if {$before - $target <= $tolerance} {
      continue
    }
    set candidates [ungated_nets $port_name]
    if {[lsearch -exact [lmap item $candidates {lindex $item 0}] $old_net] < 0} {
      continue
    }
    set driver [driver_of $old_net]
    if {$driver eq ""} {
      continue
    }
    set old_arrival [get_property [sta_pin $driver] arrival_max_rise]
    set offset [expr {$before - $old_arrival}]
    lassign [$input getAvgXY] ok x y
    set ranked {}
    foreach item $candidates {
      lassign $item net arrival
      if {$net eq $old_net || $arrival >= $old_arrival - $tolerance} {
        continue
      }
      set net_driver [driver_of $net]
      if {$net_driver ne "" && [regexp {^(clkbal|clkleaf|clkmem|clkhang|clkrehang)} [[$net_driver getInst] getName]]} {
        continue
      }
      set nearest ""
      foreach iterm [$net getITerms] {
        set distance [pin_distance $iterm $x $y]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest ne "" && $nearest <= $reach * $dbu} {
        lappend ranked [list [expr {abs($arrival + $offset - $target)}] $net]
      }
    }
    set best ""
    foreach item [lrange [lsort -real -index 0 $ranked] 0 2] {
      set net [lindex $item 1]
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set after [mean_arrival $sinks]
      if {$after <= $before - $tolerance && $after >= $target - $early_limit &&
          ($best eq "" || abs($after - $target) < abs([lindex $best 0] - $target))} {
        set best [list $after $net]
      }
      $input disconnect
      $input connect $old_net
    }
    if {$best eq ""} {
      estimate_parasitics -placement
      continue
    }
    lassign $best after net
    $input disconnect
    $input connect $net
    remove_idle_buffers $old_net
    estimate_parasitics -placement
    incr moved
    puts [format "balance: %s %s moved to %s: %+.1f -> %+.1f ps of the target %.1f" \
      $port_name [$buffer getName] [$net getName] [expr {$before - $target}] [expr {[mean_arrival $sinks] - $target}] $target]
  }
  puts "balance: $port_name: $moved late free-running leaves moved up the tree"
  return $moved
}

# Earliest and latest register clock arrival (ps, slow corner) of each leaf of a clock, and
# of the whole clock: {latest {{buffer sinks earliest latest} ...}}
proc leaf_spans {port_name} {
  set spans {}
  set latest -1e9
  foreach leaf [clock_leaves $port_name] {
    lassign $leaf buffer sinks
    set arrivals [lmap iterm $sinks {sink_arrival $iterm}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    lappend spans [list $buffer $sinks $low $high]
    set latest [expr {max($latest, $high)}]
  }
  return [list $latest $spans]
}

# Raise the leaves whose earliest register comes more than window (ps, slow corner) before
# the clock's latest register, with delay cells ahead of the leaf buffer (ahead of its
# registers alone where the buffer also drives buffers or gates), for the ECO stage on the
# extracted parasitics. The tree is balanced on the placement estimate, and after routing
# the free-running leaves in the north and east came 22 ps earlier than it while the late
# end agreed: full run 06 read 59.5 ps of flop spread on core_clk, 33.7 ps on the estimate.
# Only the leaves at the early end take cells, so that the ECO stays small. The nets that a
# cell changes lose their extracted parasitics, so a round does not time the leaf again:
# it adds the new cell's own delay to the leaf's extracted arrivals, and a leaf that is
# still early takes another cell, up to rounds. Nothing is legalised here; the ECO
# legalises the new cells with the rest. Returns the number of cells.
proc raise_early_leaves {port_name window delay_cell rounds} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  lassign [leaf_spans $port_name] latest spans
  set floor [expr {$latest - $window}]
  set open {}
  set earliest 1e9
  set lows [dict create]
  foreach span $spans {
    lassign $span buffer sinks low high
    set earliest [expr {min($earliest, $low)}]
    dict set lows $buffer $low
    if {$low < $floor && $high + 1.0 < $latest} {
      lappend open [list $buffer $sinks $low $high]
    }
  }
  puts [format "balance: %s: registers %.1f..%.1f ps (spread %.1f), %d of %d leaves start more than %.0f ps before the latest" \
    $port_name $earliest $latest [expr {$latest - $earliest}] [llength $open] [llength $spans] $window]
  set cells 0
  for {set round 0} {$round < $rounds && [llength $open] > 0} {incr round} {
    set still {}
    foreach item $open {
      lassign $item buffer sinks low high
      set tag [regsub -all {[^A-Za-z0-9]+} [$buffer getName] _]
      lassign [$buffer getLocation] x y
      set mixed 0
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $sinks $iterm] < 0} {
          set mixed 1
          break
        }
      }
      if {$mixed} {
        set load_pins [lmap iterm $sinks {sta_pin $iterm}]
      } else {
        set load_pins [sta_pin [$buffer findITerm A]]
      }
      set name clkeco${round}_$tag
      insert_buffer -buffer_cell $delay_cell -load_pins $load_pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name $name
      incr cells
      # The new cell drives the pins it was put ahead of (insert_buffer may number its name)
      set first [expr {$mixed ? [lindex $sinks 0] : [$buffer findITerm A]}]
      set driver [driver_of [$first getNet]]
      if {$driver eq "" || ![string match clkeco* [[$driver getInst] getName]]} {
        error "balance: no delay cell $name ahead of [$buffer getName]"
      }
      set cell [$driver getInst]
      set delay [expr {[get_property [sta_pin [$cell findITerm Y]] arrival_max_rise] -
                       [get_property [sta_pin [$cell findITerm A]] arrival_max_rise]}]
      set low [expr {$low + $delay}]
      set high [expr {$high + $delay}]
      dict set lows $buffer $low
      if {$low < $floor && $high + $delay < $latest} {
        lappend still [list $buffer $sinks $low $high]
      }
    }
    set open $still
  }
  set predicted_earliest [tcl::mathfunc::min {*}[dict values $lows]]
  puts [format "balance: %s: %d delay cells at the early end; predicted registers %.1f..%.1f ps (spread %.1f), %d leaves still early" \
    $port_name $cells $predicted_earliest $latest [expr {$latest - $predicted_earliest}] [llength $open]]
  return $cells
}
