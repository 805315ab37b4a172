# ECO on the routed database: time it with extracted parasitics, and where setup or
# hold fails, repair, reroute the touched nets and time it again

read_db $::env(INPUT)
source [file join [file dirname [info script]] read_corners.tcl]
set block [ord::get_db_block]
set output_dir [file dirname $::env(OUTPUT)]

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* DHL* DLL* ICG*}

# Extract the routed wires with the kit's rules, and time both corners with them
proc extract {name} {
  global platform output_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $output_dir/$name.spef
  }
}

# Worst slack in ps (the command gives seconds)
proc worst_ps {min_max} {
  return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}

# Report the functional mode and return setup and hold slack (ps)
proc report_func {title} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts "eco: $title"
  report_checks -path_delay max -corner slow -group_path_count 2 -format full_clock_expanded -digits 1
  report_checks -path_delay min -corner fast -group_path_count 2 -format full_clock_expanded -digits 1
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  set setup [worst_ps max]
  set hold [worst_ps min]
  unset_case_analysis [get_ports {scan_en test_mode}]
  # Shift-mode paths too: with scan_en free, both branches of each scan mux are timed
  set free_setup [worst_ps max]
  set free_hold [worst_ps min]
  puts "eco: with the test controls free, setup [format %.1f $free_setup] ps, hold [format %.1f $free_hold] ps"
  return [list $setup $hold $free_setup $free_hold]
}

define_process_corner -ext_model_index 0 X
extract eco_before
lassign [report_func "routed, extracted"] setup hold free_setup free_hold
puts "eco: routed: func setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"

if {$setup >= 0 && $hold >= 0 && $free_setup >= 0 && $free_hold >= 0} {
  puts "eco: nothing to repair"
  write_db $::env(OUTPUT)
  exit
}

# Note each cell's master and place, to find what the repair touched
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
check_placement -verbose

# Remove the wires of every net on a new, resized or moved cell, so that the router
# routes them again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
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

# Write the database before extraction, which drops the router's patches
write_db $::env(OUTPUT)

extract eco_after
lassign [report_func "after the ECO, extracted"] setup hold free_setup free_hold
puts "eco: after the ECO: func setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
