# Power grid plan check

if {![file readable $::env(DB)]} {
  puts "own: grid_plan FAIL cannot read DB $::env(DB)"
  exit 1
}
puts "grid_plan: reading $::env(DB)"
read_db $::env(DB)
source [file join [file dirname [info script]] .. .. flow grid_plan.tcl]

# Compare the grid with its plan
if {[catch {grid_plan [ord::get_db_block]} result]} {
  puts "own: grid_plan FAIL cannot measure the grid: $result"
  exit 1
}
lassign $result figures faults
foreach fault $faults {
  puts "grid_plan: $fault"
}
if {[llength $faults] == 0} {
  puts "own: grid_plan PASS [join $figures {, }]"
} else {
  puts "own: grid_plan FAIL [llength $faults] faults: [join [lrange $faults 0 2] {; }]"
  exit 1
}
