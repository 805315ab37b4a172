# ECO on the routed database
#
# Reads the parasitics that eco_time.tcl extracted in a session of its own. Setup is
# mended with threshold-voltage swaps, which need no new routes; hold, slew and
# capacitance misses get new or resized cells, and the nets on every cell that changed or
# moved are routed again. eco_time.tcl then times the result.

read_db $::env(INPUT)
source [file join [file dirname [info script]] read_corners.tcl]
set block [ord::get_db_block]
set output_dir [file dirname $::env(OUTPUT)]

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* DHL* DLL* ICG*}

# Time both corners with the parasitics that eco_time.tcl extracted from this database
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set summary [open $::env(SUMMARY)]
set figures [gets $summary]
close $summary
if {![regexp {^setup (\S+) hold (\S+) free_setup (\S+) free_hold (\S+) slew (\d+) capacitance (\d+)$} $figures \
      -> setup hold free_setup free_hold slews capacitances]} {
  error "eco: unparsed summary from eco_time.tcl: $figures"
}
puts "eco: routed: func setup $setup ps, hold $hold ps; test controls free: setup $free_setup ps, hold $free_hold ps; $slews slew and $capacitances capacitance violations"
if {$setup >= 0 && $hold >= 0 && $free_setup >= 0 && $free_hold >= 0 && $slews == 0 && $capacitances == 0} {
  puts "eco: nothing to repair"
  write_db $::env(OUTPUT)
  exit
}

# Note each cell's footprint and place, to find what the repair touched; a swap between
# threshold-voltage flavors keeps the footprint, pins and routes
proc footprint {inst} {
  return [list [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}] [$inst getLocation]]
}
set before [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Follow the changes in the global router from here: a cell swap without it crashes in
# the router's callback
global_route -start_incremental

# Slew and capacitance first, on the extracted parasitics; the nets that repair changes get
# wire-load estimates. Estimating from the global routes instead reroutes each changed net
# at every timing update, and hold repair on the first full run had made no pass after 6
# minutes that way. repair_design must come before any swap: with nets marked for the
# router, it stops on their stale global routes (RSZ-0074). With ECO_CELLS=0 no cell is
# added or resized, so that every route stands.
if {$::env(ECO_CELLS)} {
  repair_design
}

# Setup: threshold-voltage swaps first, which keep each cell's footprint and pins, so that
# the routes stand as they are
repair_timing -setup -sequence vt_swap -setup_margin 0 -repair_tns 100 -max_passes 10000 -skip_last_gasp
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "eco: after threshold-voltage swaps, func setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
unset_case_analysis [get_ports {scan_en test_mode}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set moved 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [footprint $inst]} {
    incr moved
  }
}
if {!$::env(ECO_CELLS) || ($hold >= 0 && $moved == 0)} {
  if {$::env(ECO_CELLS)} {
    puts "eco: no new, resized or moved cells needed"
  } else {
    puts "eco: ECO_CELLS=0: threshold-voltage swaps alone; hold [format %.1f $hold] ps and any slew misses are left as they are"
  }
  # Write the swaps for eco_swap.tcl, which makes them on the routed database in a session
  # without the global router: here the router removes the detailed wires of every net
  # that a swap touched (659 nets in full run 02's first ECO), even without
  # global_route -end_incremental
  set swaps [open $::env(SWAPS) w]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      puts $swaps "$name [[$inst getMaster] getName]"
      incr count
    }
  }
  close $swaps
  puts "eco: $count threshold-voltage swaps written to $::env(SWAPS)"
  exit
}

# Hold: new cells. Since nets are routed again anyway, setup gets the full set of moves
# here too; it can stop on the stale global route of a net that a swap marked (RSZ-0074),
# which leaves the moves made so far, so the stop is reported and hold repair goes on.
if {[catch {repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10000 \
  -skip_buffer_removal} message]} {
  puts "eco: setup repair stopped: $message"
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Legalize with the unchanged cells locked, so that only new and resized cells move, and
# with a site of padding on each side of them: a hold buffer placed against a flop left
# its SE pin without an access point (DRT-1231) on the first trial of this stage
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] &&
      [dict get $before [$inst getName]] eq [footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Remove the wires of every net on a new, resized or moved cell, and on its neighbours in
# the row, so that the router routes them again. A cell moved next to an untouched one can
# leave a pin of that one without an access point, and the router then stops (DRT-1231).
proc destroy_wire {net} {
  if {$net eq "NULL" || [$net isSpecial]} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x $inst]
}
set neighbours [dict create]
dict for {y row} $rows {
  set row [lsort -integer -index 0 $row]
  set count [llength $row]
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $row $index 1]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [footprint $inst]} {
      continue
    }
    dict set neighbours $inst 1
    foreach side {-1 1} {
      set other [expr {$index + $side}]
      if {$other >= 0 && $other < $count} {
        dict set neighbours [lindex $row $other 1] 1
      }
    }
  }
}
set destroyed 0
dict for {inst flag} $neighbours {
  foreach iterm [$inst getITerms] {
    incr destroyed [destroy_wire [$iterm getNet]]
  }
}
puts "eco: [dict size $neighbours] cells new, resized, moved or beside one; wires of $destroyed nets removed"

global_route -end_incremental -congestion_report_file $output_dir/eco_congestion.rpt
global_connect

# Route; where the router still finds a pin without an access point, remove that pin's
# net too and route again
for {set attempt 1} {1} {incr attempt} {
  set route_log ""
  if {![catch {tee -variable route_log {detailed_route -output_drc $output_dir/eco_drc.rpt \
                 -droute_end_iter 64 -verbose 1}} message]} {
    break
  }
  if {$attempt >= 4 || ![regexp {Pin (\S+)/(\S+) does not have access point} $route_log -> inst_name pin_name]} {
    error "eco: detailed route stopped: $message"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: detailed route stopped on an unknown pin: $message"
  }
  set removed 0
  foreach iterm [$inst getITerms] {
    incr removed [destroy_wire [$iterm getNet]]
  }
  puts "eco: attempt $attempt stopped at $inst_name/$pin_name without an access point; wires of $removed more nets removed"
}
set report [open $output_dir/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco: detailed route left $markers markers"

write_db $::env(OUTPUT)
puts "eco: wrote $::env(OUTPUT)"
