# Extracted timing of a routed database, for the ECO stage
#
# Runs in a session of its own: extraction reorders the routed wires and drops the
# router's patches, so the database that it reads is never written from here. It writes
# the parasitics (SPEF) for the ECO session, reports the functional mode, and writes the
# worst slacks to a short summary: setup at SS, hold at FF, and both again with the test
# controls free, so that the shift paths count too.

read_db $::env(INPUT)
source [file join [file dirname [info script]] read_corners.tcl]
set block [ord::get_db_block]

# Stop on a net of two or more pins without a routed wire: extraction would time it as an
# ideal wire, and the layout would be open there
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "eco_time: [llength $unrouted] nets of $::env(INPUT) have no routed wire: [lrange $unrouted 0 4]"
}
puts "eco_time: every net of two or more pins has a routed wire"

source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

# Read the constraints after the parasitics, as sign-off does: the port delays take the
# mean register clock arrival when the constraints are read
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Worst slack in ps (the command gives seconds)
proc worst_ps {min_max} {
  return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}

set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "eco_time: $::env(INPUT), extracted"
report_checks -path_delay max -corner slow -group_path_count 2 -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -group_path_count 2 -format full_clock_expanded -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
set setup [worst_ps max]
set hold [worst_ps min]
unset_case_analysis [get_ports {scan_en test_mode}]
set free_setup [worst_ps max]
set free_hold [worst_ps min]
set summary [open $::env(SUMMARY) w]
puts $summary [format "setup %.1f hold %.1f free_setup %.1f free_hold %.1f slew %d capacitance %d" \
  $setup $hold $free_setup $free_hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $summary
puts "eco_time: func setup [format %.1f $setup] ps, hold [format %.1f $hold] ps; test controls free: setup [format %.1f $free_setup] ps, hold [format %.1f $free_hold] ps"
