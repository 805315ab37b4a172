# Clock tree check

# The check reports insertion delay and skew for every clock at the slow corner in the
# functional mode, extracted. It fails where it cannot measure them, and where the spread
# of a clock's flops (memories left out, since they are clocked early on purpose) is over
# the specification's 50 ps target for the skew on each clock (Clocking section).
set faults {}
set flop_spread_target 50.0
proc fault {message} {
  puts "clock_tree: fault: $message"
  lappend ::faults $message
}

proc finish {figure} {
  if {[llength $::faults] == 0} {
    puts "own: clock_tree PASS $figure"
    exit 0
  }
  puts "own: clock_tree FAIL [join $::faults {; }][expr {$figure eq "" ? "" : " ($figure)"}]"
  exit 1
}

if {![file readable $::env(DB)]} {
  fault "cannot read DB $::env(DB)"
  finish ""
}

# Read the layout at the slow corner, with the functional constraints and propagated clocks
puts "clock_tree: reading $::env(DB)"
read_db $::env(DB)
source [file join [file dirname [info script]] .. .. flow read_libs.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
puts "clock_tree: reading $::env(SDC)"
read_sdc $::env(SDC)
source $platform/setRC.tcl

set clocks [all_clocks]
if {[llength $clocks] == 0} {
  fault "the constraints define no clock"
  finish ""
}

# Walk each clock's network from its source through buffers, inverters and clock gates,
# counting them and the sinks that they reach. A network without a buffer or inverter has
# no tree built.
set cell_kind {}
proc kind {master_name} {
  if {[dict exists $::cell_kind $master_name]} {
    return [dict get $::cell_kind $master_name]
  }
  set kind sink
  set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
  if {$lib_cell ne ""} {
    if {[sta::LibertyCell_is_buffer $lib_cell] || [sta::LibertyCell_is_inverter $lib_cell]} {
      set kind repeater
    } elseif {[regexp {^ICG} $master_name]} {
      # ASAP7 integrated clock gates are ICGx*, with output GCLK
      set kind gate
    }
  }
  dict set ::cell_kind $master_name $kind
  return $kind
}

proc walk_network {net} {
  set counts {repeater 0 gate 0 sink 0 widest 0}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set kind [kind [[$inst getMaster] getName]]
      dict incr counts $kind
      if {$kind eq "sink"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    dict set counts widest [expr {max([dict get $counts widest], $loads)}]
  }
  return $counts
}

foreach clock $clocks {
  set name [get_name $clock]
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      set db_net [[$block findBTerm [get_full_name $source]] getNet]
    } else {
      set db_net [[sta::sta_to_db_pin $source] getNet]
    }
    if {$db_net eq "NULL"} {
      fault "$name source [get_name $source] drives no net"
      continue
    }
    set counts [walk_network $db_net]
    puts [format "clock_tree: %s network: %d buffers and inverters, %d clock gates, %d sinks, widest net %d loads" \
      $name [dict get $counts repeater] [dict get $counts gate] [dict get $counts sink] [dict get $counts widest]]
    if {[dict get $counts repeater] == 0} {
      fault "no clock tree built for $name: its network holds no buffer or inverter"
    }
  }
}

# Every register clock pin must be connected and reached by a clock
set clocked {}
foreach clock $clocks {
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    dict set clocked [get_full_name $pin] 1
  }
}
set unclocked {}
set register_pins [all_registers -clock_pins -edge_triggered]
foreach pin $register_pins {
  if {![dict exists $clocked [get_full_name $pin]]} {
    dict set unclocked [get_full_name $pin] "no clock"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] eq "NULL"} {
      dict set unclocked "[$inst getName]/[[$iterm getMTerm] getName]" "no net"
    }
  }
}
puts "clock_tree: [llength $register_pins] register clock pins, [dict size $unclocked] unconnected or without a clock"
if {[dict size $unclocked] > 0} {
  set examples {}
  foreach name [lrange [dict keys $unclocked] 0 4] {
    lappend examples "$name ([dict get $unclocked $name])"
  }
  fault "[dict size $unclocked] register clock pins unconnected or without a clock: [join $examples {, }]"
}

# Use extracted parasitics on a routed layout, and the placement estimate otherwise
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "clock_tree: extracting parasitics with $platform/rcx_patterns.rules"
  set spef [file join $::env(WORK_DIR) clock_tree.spef]
  if {[catch {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
  } message]} {
    fault "cannot extract parasitics: $message"
    finish ""
  }
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate, the layout is not routed"
}
puts "clock_tree: parasitics: $parasitics"

# Run the timer's clock reports, and keep their text for parsing
report_clock_properties
tee -variable latency_report {report_clock_latency -digits 1}
tee -variable setup_report {report_clock_skew -setup -digits 1}
tee -variable hold_report {report_clock_skew -hold -digits 1}

# Split a report into its "Clock NAME" sections
proc sections {report} {
  set found {}
  set name ""
  foreach line [split $report "\n"] {
    if {[regexp {^Clock (\S+)\s*$} $line -> name]} {
      dict set found $name ""
    } elseif {$name ne ""} {
      dict append found $name "$line\n"
    }
  }
  return $found
}

# Read insertion delay and skew of the rising edge from report_clock_latency; every number
# is in ps, the libraries' time unit
proc latency_section {text} {
  set lines [split $text "\n"]
  set start [lsearch -regexp $lines {^rise -> rise\s*$}]
  if {$start < 0} {
    return ""
  }
  set found {}
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[regexp {^(rise|fall) -> } $line]} {
      break
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+source latency\s*$} $line -> low high]} {
      dict set found source [list $low $high]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> low high]} {
      dict set found latency [list $low $high]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+skew\s*$} $line -> skew]} {
      dict set found skew $skew
    }
  }
  if {[dict size $found] != 3} {
    return ""
  }
  return $found
}

set latency_sections [sections $latency_report]
set setup_sections [sections $setup_report]
set hold_sections [sections $hold_report]
set tool {}
foreach clock $clocks {
  set name [get_name $clock]
  set parsed ""
  if {[dict exists $latency_sections $name]} {
    set parsed [latency_section [dict get $latency_sections $name]]
  }
  if {$parsed eq ""} {
    fault "report_clock_latency has no complete rise section for $name"
    continue
  }
  foreach {side sections} [list setup $setup_sections hold $hold_sections] {
    if {![dict exists $sections $name] ||
        ![regexp -line "^\\s*(-?\[0-9.\]+) $side skew\\s*$" [dict get $sections $name] -> skew]} {
      fault "report_clock_skew -$side has no skew line for $name"
      continue
    }
    dict set parsed $side $skew
  }
  dict set tool $name $parsed
}

# Read the clock arrival at one register clock pin: the earliest and latest rising edge
# launched by a rising source edge, less the source edge time. An arrival that the timer
# holds as ideal means the clock is not propagated.
set ideal 0
proc pin_latency {pin clock_name} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark mode]} {
        continue
      }
      if {$name ne $clock_name || $mark ne "^"} {
        continue
      }
      if {$mode eq "ideal"} {
        incr ::ideal
      }
      set time [expr {1e12 * ([$path arrival] - [[$path start_path] arrival])}]
      if {![dict exists $found $side]} {
        dict set found $side $time
      } elseif {$side eq "min"} {
        dict set found $side [expr {min([dict get $found $side], $time)}]
      } else {
        dict set found $side [expr {max([dict get $found $side], $time)}]
      }
    }
    $paths finish
  }
  if {[dict size $found] != 2} {
    return ""
  }
  return [list [dict get $found min] [dict get $found max]]
}

# Find the port registers: flops whose D input comes from an input port, or whose output
# reaches an output port, through logic only
set clock_sources {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] 1
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {![dict exists $clock_sources [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "D"} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set register_clock_pins {}
foreach pin $register_pins {
  dict set register_clock_pins [get_full_name $pin] 1
}
set inputs_side [dict size $port_registers]
set outputs_side 0
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[dict exists $register_clock_pins [get_full_name $pin]]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    incr outputs_side
  }
}
puts "clock_tree: [dict size $port_registers] port registers: $inputs_side take D from an input port, $outputs_side drive an output port"
if {[dict size $port_registers] == 0} {
  fault "no port register found"
}

# Measure every register clock pin, and compare the extremes with the timer's report
set figures {}
foreach clock $clocks {
  set name [get_name $clock]
  set all_low ""
  set all_high ""
  set port_low ""
  set port_high ""
  set ports 0
  set missing 0
  set flop_low ""
  set flop_high ""
  set flop_sum 0.0
  set flops 0
  set memories {}
  set pins [all_registers -clock_pins -edge_triggered -clock $clock]
  if {[llength $pins] == 0} {
    fault "$name reaches no register clock pin, so its insertion delay and skew cannot be measured"
    continue
  }
  foreach pin $pins {
    set times [pin_latency $pin $name]
    if {$times eq ""} {
      incr missing
      continue
    }
    lassign $times low high
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend memories [get_full_name $pin] $high
    } else {
      set flop_low [expr {$flop_low eq "" ? $high : min($flop_low, $high)}]
      set flop_high [expr {$flop_high eq "" ? $high : max($flop_high, $high)}]
      set flop_sum [expr {$flop_sum + $high}]
      incr flops
    }
    set all_low [expr {$all_low eq "" ? $low : min($all_low, $low)}]
    set all_high [expr {$all_high eq "" ? $high : max($all_high, $high)}]
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      incr ports
      set port_low [expr {$port_low eq "" ? $low : min($port_low, $low)}]
      set port_high [expr {$port_high eq "" ? $high : max($port_high, $high)}]
    }
  }
  if {$missing > 0} {
    fault "$name reaches $missing register clock pins without a rising arrival"
  }
  if {$all_low eq "" || ![dict exists $tool $name]} {
    continue
  }
  lassign [dict get $tool $name latency] report_low report_high
  lassign [dict get $tool $name source] source_low source_high
  if {abs($all_low + $source_low - $report_low) > 0.1 || abs($all_high + $source_high - $report_high) > 0.1} {
    fault [format "%s arrivals read at the pins (%.1f to %.1f ps) differ from report_clock_latency (%.1f to %.1f ps)" \
      $name [expr {$all_low + $source_low}] [expr {$all_high + $source_high}] $report_low $report_high]
  }
  puts [format "clock_tree: %s insertion delay %.1f to %.1f ps (source latency %.1f to %.1f ps), skew %.1f ps" \
    $name $report_low $report_high $source_low $source_high [dict get $tool $name skew]]

  # Report the flops apart from the memories, which are clocked early on purpose
  set flop_spread ""
  if {$flops > 0} {
    set flop_mean [expr {$flop_sum / $flops}]
    set flop_spread [expr {$flop_high - $flop_low}]
    puts [format "clock_tree: %s %d flops, late arrival %.1f to %.1f ps, spread %.1f ps (target 50)" \
      $name $flops $flop_low $flop_high $flop_spread]
    if {$flop_spread > $::flop_spread_target} {
      fault [format "%s flop spread %.1f ps is over the %.0f ps target" $name $flop_spread $::flop_spread_target]
    }
    foreach {memory arrival} $memories {
      puts [format "clock_tree: %s memory %s %+.1f ps from the flop mean" $name $memory [expr {$arrival - $flop_mean}]]
    }
  }
  if {[dict exists $tool $name setup] && [dict exists $tool $name hold]} {
    puts [format "clock_tree: %s worst skew between timed registers (report_clock_skew, uncertainty and CRPR in): setup %.1f ps, hold %.1f ps" \
      $name [dict get $tool $name setup] [dict get $tool $name hold]]
  }
  if {$ports == 0} {
    puts "clock_tree: $name has no port registers"
    lappend figures [format "%s insertion %.1f-%.1f ps skew %.1f ps" $name $report_low $report_high \
      [dict get $tool $name skew]]
    continue
  }
  set spread [expr {$port_high - $port_low}]
  puts [format "clock_tree: %s %d port registers, insertion delay %.1f to %.1f ps, spread %.1f ps" \
    $name $ports [expr {$port_low + $source_low}] [expr {$port_high + $source_high}] $spread]
  lappend figures [format "%s insertion %.1f-%.1f ps skew %.1f ps, flops %s ps, port registers %.1f ps" \
    $name $report_low $report_high [dict get $tool $name skew] \
    [expr {$flop_spread eq "" ? "none" : [format %.1f $flop_spread]}] $spread]
}
if {$ideal > 0} {
  fault "$ideal clock arrivals are ideal, so the clocks are not propagated"
}

finish "[join $figures {; }] (SS, $parasitics)"
