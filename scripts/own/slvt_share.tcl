# SLVT share check

set limit 28.0

if {![file readable $::env(DB)]} {
  puts "own: slvt_share FAIL cannot read DB $::env(DB)"
  exit 1
}
puts "slvt_share: reading $::env(DB)"
read_db $::env(DB)
set block [ord::get_db_block]

# Count standard cells by threshold flavour: the ASAP7 masters end in _SL, _L or _R.
# Fill, decaps (both CORE_SPACER), taps and macros are not counted.
set counts {SL 0 L 0 R 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type eq "CORE_SPACER" || $type eq "CORE_WELLTAP"} {
    continue
  }
  if {[regexp {_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown "[$inst getName] ([$master getName])"
  }
}

# Report
set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {$total == 0} {
  puts "own: slvt_share FAIL no standard cells found"
  exit 1
}
foreach {flavour label} {SL SLVT L LVT R RVT} {
  set count [dict get $counts $flavour]
  puts [format "slvt_share: %-4s %6d cells  %5.1f%%" $label $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set figure [format "SLVT %.1f%% of %d cells (limit %.0f%%)" $share $total $limit]

# Judge; a master of no known flavour leaves the share undecided
if {[llength $unknown] > 0} {
  puts "slvt_share: masters of no known flavour: [lrange $unknown 0 9]"
  puts "own: slvt_share FAIL $figure, but [llength $unknown] cells have no known flavour"
  exit 1
}
if {$share > $limit} {
  puts "own: slvt_share FAIL $figure is over the limit"
  exit 1
}
puts "own: slvt_share PASS $figure"
