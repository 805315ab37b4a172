# Threshold-voltage swaps of the ECO stage, made on the routed database
#
# Runs in a session without the global router, which would remove the detailed wires of
# every net on a swapped cell. A swap between flavors keeps the footprint and the pins,
# so every route stands. Stops on a line it cannot read or a swap that changes the
# footprint.

read_db $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

set swaps [open $::env(SWAPS)]
set count 0
while {[gets $swaps line] >= 0} {
  if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
    error "eco_swap: unparsed line: $line"
  }
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_swap: no cell $name or master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] ||
      [regsub {_ASAP7_75t_(R|L|SL)$} [$old getName] {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]} {
    error "eco_swap: $name from [$old getName] to $master_name is not a threshold-voltage swap"
  }
  $inst swapMaster $master
  incr count
}
close $swaps
puts "eco_swap: $count threshold-voltage swaps made"

write_db $::env(OUTPUT)
puts "eco_swap: wrote $::env(OUTPUT)"
