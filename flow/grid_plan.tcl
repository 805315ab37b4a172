# Power grid against its plan

# Over the logic the grid has M1 and M2 rails, single-cut stacks, the M7 strap pairs and
# the M6 mesh of flow/straps.tcl. Other supply metal on M3 to M6 lies only over the macros,
# where the macro grid joins their M4 pins to the M7 straps, and its M6 straps may run up to
# 1 um past a macro's edge to reach a strap there. Beside a macro at the core's east edge, pdngen
# feeds the rails that the macro cuts off with a narrow M7 bar. Via pads and DRC fill
# patches are not counted.
source [file join [file dirname [info script]] straps.tcl]

# Length of a horizontal or vertical box outside every macro, in dbu
proc outside_macros {box macros} {
  set vertical [expr {[$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]}]
  if {$vertical} {
    set spans [list [list [$box yMin] [$box yMax]]]
  } else {
    set spans [list [list [$box xMin] [$box xMax]]]
  }
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if {$vertical} {
      if {[$box xMin] < $mx0 || [$box xMax] > $mx1} {
        continue
      }
      set low $my0
      set high $my1
    } else {
      if {[$box yMin] < $my0 || [$box yMax] > $my1} {
        continue
      }
      set low $mx0
      set high $mx1
    }
    set next {}
    foreach span $spans {
      lassign $span start stop
      if {$high <= $start || $low >= $stop} {
        lappend next $span
        continue
      }
      if {$low > $start} {
        lappend next [list $start $low]
      }
      if {$high < $stop} {
        lappend next [list $high $stop]
      }
    }
    set spans $next
  }
  set length 0
  foreach span $spans {
    lassign $span start stop
    incr length [expr {$stop - $start}]
  }
  return $length
}

# Whether a vertical box lies east of a macro and within its rows, give or take two rows
proc beside_macro {box macros rows} {
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if {[$box yMin] >= $my0 - $rows && [$box yMax] <= $my1 + $rows && [$box xMin] >= $mx1} {
      return 1
    }
  }
  return 0
}

# Compare the grid of a block with the plan; return its figures and its faults
proc grid_plan {block} {
  set tech [[$block getDataBase] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set reach [expr {round(1.0 * $dbu)}]
  set macros {}
  set grown {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend grown [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set strap_dbu [expr {round($::strap_width * $dbu)}]

  # Plan the strap edges
  set core_x0 [expr {double([$core xMin]) / $dbu}]
  set core_width [expr {double([$core xMax] - [$core xMin]) / $dbu}]
  set planned {}
  foreach x [strap_pairs $core_x0 $core_width] {
    lappend planned [expr {round($x * $dbu)}] \
      [expr {round(($x + $::strap_width + $::strap_spacing) * $dbu)}]
  }

  # Plan the mesh rows on the M6 track grid
  set m6 [$tech findLayer M6]
  set track_grid [$block findTrackGrid $m6]
  if {$track_grid eq "NULL"} {
    error "no M6 track grid"
  }
  set track_ys [$track_grid getGridY]
  set track_pitch [expr {[lindex $track_ys 1] - [lindex $track_ys 0]}]
  set mesh_dbu [expr {round($::mesh_width * $dbu)}]
  set core_y0 [expr {double([$core yMin]) / $dbu}]
  set core_y1 [expr {double([$core yMax]) / $dbu}]

  # Measure each net's straps
  set m7 [$tech findLayer M7]
  set figures {}
  set faults {}
  set drawn {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      lappend faults "no net $net_name"
      continue
    }
    set rows [dict create]
    foreach y [mesh_rows $net_name $core_y0 $core_y1 $dbu [lindex $track_ys 0] $track_pitch] {
      dict set rows $y 0
    }
    set off_plan 0
    set logic_length [dict create M3 0 M4 0 M5 0]
    set straps 0
    set bars 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
          continue
        }
        set layer_name [[$box getTechLayer] getName]
        if {$layer_name eq "M7" && [$box xMax] - [$box xMin] < $strap_dbu} {
          incr bars
          if {[outside_macros $box $grown] > 0 && ![beside_macro $box $macros [expr {round(2.16 * $dbu)}]]} {
            lappend faults [format "%s narrow M7 bar at x %.3f um is beside no macro" \
              $net_name [expr {double([$box xMin]) / $dbu}]]
          }
        } elseif {$layer_name eq "M7"} {
          incr straps
          lappend drawn [$box xMin]
          if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
            lappend faults [format "%s M7 strap at x %.3f um ends inside the die" \
              $net_name [expr {double([$box xMin]) / $dbu}]]
          }
        } elseif {$layer_name eq "M6"} {
          # Over the logic, M6 is a mesh strap on a planned row of its net, or off the plan
          set length [outside_macros $box $grown]
          if {$length == 0} {
            continue
          }
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          if {[$box yMax] - [$box yMin] == $mesh_dbu && [$box xMax] - [$box xMin] > $mesh_dbu &&
              [dict exists $rows $centre]} {
            dict incr rows $centre $length
          } else {
            incr off_plan $length
          }
        } elseif {[dict exists $logic_length $layer_name]} {
          dict incr logic_length $layer_name [outside_macros $box $grown]
        }
      }
    }
    set mesh_length 0
    set missing {}
    dict for {y length} $rows {
      incr mesh_length $length
      if {$length < round($::m7_pitch * $dbu)} {
        lappend missing [format %.3f [expr {double($y) / $dbu}]]
      }
    }
    lappend figures "$net_name $straps M7 straps and $bars narrow bars" \
      [format "%s M6 mesh %d rows, %.1f um over the logic" $net_name [dict size $rows] \
        [expr {double($mesh_length) / $dbu}]]
    if {[llength $missing] > 0} {
      lappend faults [format "%s M6 mesh rows with under %.2f um over the logic: %d of %d, at y %s um" \
        $net_name $::m7_pitch [llength $missing] [dict size $rows] [join [lrange $missing 0 4] {, }]]
    }
    if {$off_plan > 0} {
      lappend faults [format "%s M6 supply metal over the logic off the mesh rows, %.1f um (plan 0)" \
        $net_name [expr {double($off_plan) / $dbu}]]
    }
    dict for {layer_name length} $logic_length {
      if {$length > 0} {
        lappend faults [format "%s %s supply metal over the logic, %.1f um (plan 0)" \
          $net_name $layer_name [expr {double($length) / $dbu}]]
      }
    }
  }

  # Compare the strap edges with the plan
  set drawn [lsort -integer $drawn]
  set planned [lsort -integer $planned]
  if {$drawn ne $planned} {
    set faults [linsert $faults 0 \
      "M7 straps at [llength $drawn] edges, plan [llength $planned] at other edges"]
  }
  lappend figures "plan [expr {[llength $planned] / 2}] pairs" \
    "other M3 to M6 supply metal over the logic [expr {[llength $faults] == 0 ? {0 um} : {see faults}}]"
  return [list $figures $faults]
}
