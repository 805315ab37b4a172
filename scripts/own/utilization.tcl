# Utilization check

# The 56% starting utilization is a floorplan figure, and the finished layout has no bar of
# its own. So the check holds the floorplan that the layout grew from to 56% within the 0.5
# points that snapping the outline to rows and tracks moves it, holds the final core to that
# floorplan's outline, and reports the final figure without a bar.
set target 56.0
set tolerance 0.5

proc area_um2 {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc core_um2 {core dbu} {
  return [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]
}

proc core_text {core dbu} {
  return [format "(%.3f, %.3f) to (%.3f, %.3f) um" [expr {double([$core xMin]) / $dbu}] \
    [expr {double([$core yMin]) / $dbu}] [expr {double([$core xMax]) / $dbu}] \
    [expr {double([$core yMax]) / $dbu}]]
}

# Sum cells and macros, with or without taps; fill and decaps never count
proc used_um2 {block with_taps} {
  set dbu [$block getDbUnitsPerMicron]
  set used 0.0
  set counted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER" || (!$with_taps && $type eq "CORE_WELLTAP")} {
      continue
    }
    set used [expr {$used + [area_um2 $master $dbu]}]
    incr counted
  }
  return [list $used $counted]
}

foreach name {DB FLOORPLAN_DB} {
  if {![file readable $::env($name)]} {
    puts "own: utilization FAIL cannot read $name $::env($name)"
    exit 1
  }
}

# Measure the starting figure on the floorplan, in a database of its own
puts "utilization: reading the floorplan $::env(FLOORPLAN_DB)"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]
set floorplan_core [$floorplan getCoreArea]
lassign [used_um2 $floorplan 0] start_used start_count
set start_core [core_um2 $floorplan_core $dbu]
set starting [expr {100.0 * $start_used / $start_core}]
puts [format "utilization: floorplan cells and macros %.1f um2 (%d instances, taps left out)" $start_used $start_count]
puts [format "utilization: floorplan core %.1f um2, %s" $start_core [core_text $floorplan_core $dbu]]
puts [format "utilization: starting %.2f%% (target %.0f +/- %.1f)" $starting $target $tolerance]

# Measure the final figure
puts "utilization: reading the layout $::env(DB)"
read_db $::env(DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [used_um2 $block 1] final_used final_count
set final_core [core_um2 $core $dbu]
set final [expr {100.0 * $final_used / $final_core}]
puts [format "utilization: layout cells, taps and macros %.1f um2 (%d instances, fill left out)" $final_used $final_count]
puts [format "utilization: layout core %.1f um2, %s" $final_core [core_text $core $dbu]]
puts [format "utilization: final %.2f%% (reported, no bar)" $final]

# Judge
set faults {}
if {abs($starting - $target) > $tolerance} {
  lappend faults [format "starting utilization %.2f%% is outside %.0f +/- %.1f%%" $starting $target $tolerance]
}
if {[$block getDbUnitsPerMicron] != $dbu ||
    [$core xMin] != [$floorplan_core xMin] || [$core yMin] != [$floorplan_core yMin] ||
    [$core xMax] != [$floorplan_core xMax] || [$core yMax] != [$floorplan_core yMax]} {
  lappend faults "the layout's core [core_text $core [$block getDbUnitsPerMicron]] is not the floorplan's"
}
set figure [format "starting %.2f%%, final %.2f%%" $starting $final]
if {[llength $faults] == 0} {
  puts "own: utilization PASS $figure"
} else {
  puts "own: utilization FAIL $figure: [join $faults {; }]"
  exit 1
}
