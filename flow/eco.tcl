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

# ECO_CELLS: 0 for threshold-voltage swaps alone, 1 for new and resized cells with setup
# repair by every move, hold for new and resized cells with setup left to the swaps
set cells_mode $::env(ECO_CELLS)
if {$cells_mode ni {0 1 hold}} {
  error "eco: ECO_CELLS must be 0, 1 or hold, not '$cells_mode'"
}
set with_cells [expr {$cells_mode ne "0"}]

source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* DHL* DLL* ICG*}

# Time both corners with the parasitics that eco_time.tcl extracted from this database,
# read before the constraints as sign-off does, since the port delays take the mean
# register clock arrival when the constraints are read
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set summary [open $::env(SUMMARY)]
set figures [gets $summary]
close $summary
if {![regexp {^setup (\S+) hold (\S+) free_setup (\S+) free_hold (\S+) slew (\d+) capacitance (\d+)$} $figures \
      -> setup hold free_setup free_hold slews capacitances]} {
  error "eco: unparsed summary from eco_time.tcl: $figures"
}
puts "eco: routed: func setup $setup ps, hold $hold ps; test controls free: setup $free_setup ps, hold $free_hold ps; $slews slew and $capacitances capacitance violations"

# Flop spread of each clock on the extracted parasitics, memories left out (they are
# clocked early on purpose). A clock whose registers spread over more than the window
# takes delay cells at its early leaves below: the specification's target is 50 ps on
# each clock (Clocking section), and the window leaves 5 ps for the ECO's reroute.
source [file join [file dirname [info script]] balance_gates.tcl]
source [file join [file dirname [info script]] eco_leaves.tcl]
set spread_window 45.0
set spread_clocks {}
foreach port_name {core_clk mac_clk} {
  lassign [leaf_spans $port_name] latest spans
  set earliest [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 2}]]
  puts [format "eco: %s registers %.1f..%.1f ps, spread %.1f ps" $port_name $earliest $latest [expr {$latest - $earliest}]]
  if {$latest - $earliest > $spread_window} {
    lappend spread_clocks $port_name
  }
}
if {$setup >= 0 && $hold >= 0 && $free_setup >= 0 && $free_hold >= 0 && $slews == 0 && $capacitances == 0 &&
    [llength $spread_clocks] == 0} {
  puts "eco: nothing to repair"
  write_db $::env(OUTPUT)
  exit
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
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

# Slew misses on the extracted parasitics, before repair_design. That repair sizes and
# buffers a net by its own estimate of the wire (EST-0027 here), so a net whose route runs
# round or over a macro keeps its extracted slew: full run 05's ECO left 4 pins over the
# limit (up to 341 ps at SS against 320) on nets that cross a parse bank, and a second
# round, whose repair_design counted no miss, left them as they were. Each net with a pin
# over the limit here is mended at its cause. Its loads across a macro from the driver
# (both L-shaped paths through a macro) get a buffer of their own at their centre, so that
# the long route carries one buffer pin; a net with no load across a macro gets a strong
# buffer beside its driver, which then drives the route. A buffer beside a driver that is
# itself a buffer does not help: on full run 06's first ECO it left a BUFx5's net, whose
# 24 loads stood on both sides of the first parse-bank pair, 8 pins over at 355 ps.
proc escaped_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set slew_nets [dict create]
if {$with_cells} {
  set slew_report "[file rootname $::env(OUTPUT)].slew.rpt"
  report_check_types -max_slew -violators > $slew_report
  set file [open $slew_report]
  set lines [split [read $file] "\n"]
  close $file
  set slew_pins 0
  foreach line $lines {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    incr slew_pins
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin_name]} {
      error "eco: unparsed line of the slew report: $line"
    }
    set pin [get_pins -quiet [escaped_name $pin_name]]
    if {[llength $pin] != 1} {
      error "eco: no single pin for $pin_name in the slew report"
    }
    dict set slew_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  if {$slew_pins != [sta::max_slew_violation_count]} {
    error "eco: $slew_report lists $slew_pins pins over the slew limit, the timer counts [sta::max_slew_violation_count]"
  }
}
set macros [macro_boxes $block]
set dbu [$block getDbUnitsPerMicron]
set far_buffers 0
set driver_buffers 0
foreach net_name [dict keys $slew_nets] {
  set net [get_nets [escaped_name $net_name]]
  set db_net [sta::sta_to_db_net $net]
  set driver [driver_of_net $db_net]
  if {$driver eq ""} {
    puts "eco: $net_name has a slew miss but no cell drives it; left to the report"
    continue
  }
  lassign [$driver getAvgXY] ok dx dy
  set far {}
  set near 0
  foreach iterm [$db_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {[across_macro $macros $dx $dy $x $y]} {
      lappend far [list $iterm $x $y]
    } else {
      incr near
    }
  }
  if {[llength $far] > 0 && $near > 0} {
    lassign [load_centre $macros [lmap item $far {lindex $item 1}] [lmap item $far {lindex $item 2}]] cx cy
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [lmap item $far {sta_pin [lindex $item 0]}] \
      -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] \
      -buffer_name eco_far$far_buffers -net_name eco_far$far_buffers
    incr far_buffers
    puts "eco: $net_name: [llength $far] of its [expr {[llength $far] + $near}] loads across a macro get a buffer of their own"
  } else {
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_slew$driver_buffers -net_name eco_slew$driver_buffers
    incr driver_buffers
  }
}
puts "eco: [dict size $slew_nets] nets with slew misses on the extracted parasitics: $far_buffers buffers for loads across a macro, $driver_buffers beside a driver"

# A clock whose registers spread over the window: its late leaves move to a timely leaf's
# net within 20 um, and then its early leaves take delay cells, one a round and at most
# two. The nets that a move changes lose their extracted parasitics, so the early leaves
# are judged with those nets on the wire-load estimate until the next extraction.
set moved_nets {}
if {$with_cells} {
  foreach port_name $spread_clocks {
    set moves [lindex [plan_late_leaves $port_name $spread_window 20] 1]
    set moved_nets [concat $moved_nets [move_leaves $moves]]
    raise_early_leaves $port_name $spread_window BUFx2_ASAP7_75t_SL 2
  }
}

# Slew and capacitance first, on the extracted parasitics; the nets that repair changes get
# wire-load estimates. Estimating from the global routes instead reroutes each changed net
# at every timing update, and hold repair on the first full run had made no pass after 6
# minutes that way. repair_design must come before any swap: with nets marked for the
# router, it stops on their stale global routes (RSZ-0074). With ECO_CELLS=0 no cell is
# added or resized, so that every route stands. The repair aims 20% under the slew limit
# and 10% under the capacitance limits, since its estimates of the nets it changes miss
# the detours of their routes over the macros: without the margins full run 04's ECO left
# 91 pins over the slew limit, with them 55 (runs/realign-region-trials.rst).
if {$with_cells} {
  repair_design -slew_margin 20 -cap_margin 10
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
if {!$with_cells || ($hold >= 0 && $moved == 0 && [llength $moved_nets] == 0)} {
  if {$with_cells} {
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
# With ECO_CELLS=hold this setup repair is left out: on full run 02's database the cell
# ECO with it took setup from -102.6 to -147.2 ps.
if {$cells_mode eq "1"} {
  if {[catch {repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10000 \
    -skip_buffer_removal} message]} {
    puts "eco: setup repair stopped: $message"
  }
} else {
  puts "eco: ECO_CELLS=hold: no setup repair by cell moves"
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Legalize with the unchanged cells locked, so that only new and resized cells move, each
# with a site of padding on either side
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
# the row, so that the router routes them again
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
foreach net_name $moved_nets {
  incr destroyed [destroy_wire [$block findNet $net_name]]
}
puts "eco: [dict size $neighbours] cells new, resized, moved or beside one, [llength $moved_nets] nets of moved leaves; wires of $destroyed nets removed"

# Remove the wires of routed nets that meet a pin's shape on a gcell edge, or in two gcells.
# A stored wire can end on a pin at a gcell edge while every access point of that pin lies
# beyond the edge; a router window that ends at that edge then takes the pin without an
# access point and stops (DRT-1231). On full run 01 and 02 these were the M2 pins of
# SDFHx1 (SI, SE, D), on nets that the ECO had not touched.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set edges_x [dict create]
set edges_y [dict create]
foreach x $grid_x {
  dict set edges_x $x 1
}
foreach y $grid_y {
  dict set edges_y $y 1
}

set decoder [odb::dbWireDecoder]
proc wire_points {decoder wire} {
  $decoder begin $wire
  set points {}
  set layer ""
  set x 0
  set y 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
        $opcode == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      lappend points $layer $x $y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
      lappend points $layer $x $y
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      lappend points [[$via getBottomLayer] getName] $x $y [[$via getTopLayer] getName] $x $y
      set layer [[$via getTopLayer] getName]
    }
  }
  return $points
}

# Pin shapes on routing layers as {layer x0 y0 x1 y1}; a rotated cell gives its box
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getOrigin] origin_x origin_y
  set orient [$inst getOrient]
  set shapes {}
  if {$orient ni {R0 MX MY R180}} {
    set box [$iterm getBBox]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    return $shapes
  }
  set sign_x [expr {$orient in {MY R180} ? -1 : 1}]
  set sign_y [expr {$orient in {MX R180} ? -1 : 1}]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set x0 [expr {$origin_x + $sign_x * [$shape xMin]}]
      set x1 [expr {$origin_x + $sign_x * [$shape xMax]}]
      set y0 [expr {$origin_y + $sign_y * [$shape yMin]}]
      set y1 [expr {$origin_y + $sign_y * [$shape yMax]}]
      lappend shapes [list [$layer getName] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
        [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    }
  }
  return $shapes
}

set edge_nets {}
set edge_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set points [wire_points $decoder [$net getWire]]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]" [pin_shapes $iterm]
  }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    lappend pins port $shapes
  }
  foreach {pin shapes} $pins {
    set cells [dict create]
    set on_edge 0
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      foreach {point_layer x y} $points {
        if {$point_layer ne $layer || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
          continue
        }
        if {[dict exists $edges_x $x] || [dict exists $edges_y $y]} {
          set on_edge 1
        }
        dict set cells [list [lsearch -sorted -integer -bisect $grid_x $x] \
          [lsearch -sorted -integer -bisect $grid_y $y]] 1
      }
    }
    if {$on_edge || [dict size $cells] > 1} {
      dict incr edge_pins $pin
      lappend edge_nets $net
      break
    }
  }
}
foreach net $edge_nets {
  destroy_wire $net
}
puts "eco: [llength $edge_nets] routed nets meet a pin on a gcell edge or in two gcells; wires removed ([join [lrange [lsort -stride 2 -index 1 -integer -decreasing $edge_pins] 0 9] { }])"

global_route -end_incremental -congestion_report_file $output_dir/eco_congestion.rpt
global_connect

# Route once. A second detailed_route in the same session reuses the router's state from
# the stopped one: after a DRT-1231 stop on full run 01, the rerun left 74,237 markers after
# one pass.
detailed_route -output_drc $output_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1

set report [open $output_dir/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco: detailed route left $markers markers"

write_db $::env(OUTPUT)
puts "eco: wrote $::env(OUTPUT)"
