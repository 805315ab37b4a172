# Threshold-voltage swaps in the sign-off constraints

read_db $::env(INPUT)
source [file join [file dirname [info script]] read_corners.tcl]
set block [ord::get_db_block]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* DHL* DLL* ICG*}

# Read the parasitics before the constraints, as sign-off does: the port delays take the
# mean register clock arrival when the constraints are read, and on the placement
# estimate that mean put full run 10's usb_in_tready paths 8 ps early
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_case_analysis 0 [get_ports {scan_en test_mode}]

proc worst_ps {min_max} {
  return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}
set margin $::env(SWAP_MARGIN)
set setup [worst_ps max]
set hold [worst_ps min]
puts [format "eco_signoff: %s in %s: setup %.1f ps, hold %.1f ps" $::env(INPUT) $::env(SDC) $setup $hold]

# Swap towards the margin, and keep the swaps only if hold stays met
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {$setup < $margin} {
  # Follow the swaps in the global router, without which a swap crashes in its callback;
  # the routes stand, since eco_swap.tcl makes the swaps in a session of its own
  global_route -start_incremental
  report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
  repair_timing -setup -sequence vt_swap -setup_margin $margin -repair_tns 100 -max_passes 10000 -skip_last_gasp
  set setup [worst_ps max]
  set hold [worst_ps min]
  puts [format "eco_signoff: after the swaps: setup %.1f ps, hold %.1f ps" $setup $hold]
  if {$hold < 0} {
    error "eco_signoff: the swaps leave hold at [format %.1f $hold] ps"
  }
}
set swaps [open $::env(SWAPS) w]
set count 0
foreach inst [$block getInsts] {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    puts $swaps "[$inst getName] [[$inst getMaster] getName]"
    incr count
  }
}
close $swaps
puts "eco_signoff: $count threshold-voltage swaps written to $::env(SWAPS)"
