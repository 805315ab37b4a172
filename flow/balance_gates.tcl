# Balance the gated branches of each clock tree against its free-running registers
#
# Sourced by cts.tcl after the tree is built, with the slow corner loaded and the clocks
# propagated. The tree builder treats the clock gates as sinks of a shallow tree of their
# own and does not count the tree below each gate, so gated groups of registers came out
# up to 80 ps earlier and 60 ps later than the free-running ones. For each clock gate,
# the mean clock arrival of the sinks below it is compared with the mean of the clock's
# free-running registers: an early gate gets delay buffers ahead of its clock pin, and a
# late gate loses the buffer that the tree builder put ahead of it alone, if any. The SRAMs
# hang below gates of their own, so they are balanced to the registers as well.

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

# In each round every gate whose mean is off the target by more than the tolerance takes
# one step: a delay cell ahead of an early gate, or the bypass of its own buffer for a
# late one. A gate that a step took further from the target takes no more steps.
proc balance_clock {port_name delay_cell tolerance rounds quantile max_shift} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  lassign [sinks_below [[$block findBTerm $port_name] getNet]] free gates
  if {[llength $free] == 0 || [llength $gates] == 0} {
    puts "balance: $port_name has [llength $free] free-running sinks and [llength $gates] clock gates, left as built"
    return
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
  puts [format "balance: %s: %d delay cells, %d buffers bypassed; gate means from %+.1f..%+.1f to %+.1f..%+.1f ps of the free-running mean %.1f" \
    $port_name $buffers $moved \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $target]
}
