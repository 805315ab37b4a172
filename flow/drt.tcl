# Detailed routing on M2 to M7

read_db $::env(INPUT)
source [file join [file dirname [info script]] read_libs.tcl]
set block [ord::get_db_block]
set output_dir [file dirname $::env(OUTPUT)]

# Route on the layers of the global routes; the database is written even with markers,
# which the ECO stage and sign-off's routing check then see
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $output_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set report [open $output_dir/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "route: detailed route left $markers markers"

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
puts "route: wrote $::env(OUTPUT)"
