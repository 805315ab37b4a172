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

# Follow the changes in the global router from here: a cell swap without it crashes in
# the router's callback
global_route -start_incremental

# Setup: threshold-voltage swaps alone, which keep each cell's footprint and pins, so that
# the routes stand as they are
repair_timing -setup -sequence vt_swap -setup_margin 0 -repair_tns 100 -max_passes 10000 -skip_last_gasp
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "eco: after threshold-voltage swaps, func setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
unset_case_analysis [get_ports {scan_en test_mode}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$hold >= 0 && $slews == 0 && $capacitances == 0} {
  puts "eco: no new cells needed"
  global_route -end_incremental
  write_db $::env(OUTPUT)
  exit
}

# Note each cell's footprint and place, to find what the repair touched; a swap between
# threshold-voltage flavors keeps the footprint, pins and routes
proc footprint {inst} {
  return [list [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}] [$inst getLocation]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}

# Hold, slew and capacitance: new and resized cells, on the extracted parasitics; the nets
# that repair changes get wire-load estimates. Estimating from the global routes instead
# reroutes each changed net at every timing update, and hold repair on the first full run
# had made no pass after 6 minutes that way. Since these nets are routed again anyway,
# setup gets the full set of moves here too.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10000
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose

# Remove the wires of every net on a new, resized or moved cell, so that the router
# routes them again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed cells new, resized or moved; wires of $destroyed nets removed"

global_route -end_incremental -congestion_report_file $output_dir/eco_congestion.rpt
global_connect
detailed_route -output_drc $output_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
set report [open $output_dir/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco: detailed route left $markers markers"

write_db $::env(OUTPUT)
puts "eco: wrote $::env(OUTPUT)"
