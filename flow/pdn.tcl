# Power grid

read_db $::env(INPUT)
set_thread_count $::env(NUM_THREADS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps in pairs, placed as the floorplan planned them
source [file join [file dirname [info script]] straps.tcl]
set core_width [to_um [expr {[$core xMax] - [$core xMin]}]]
set m7_offset [strap_offset [to_um [$core xMin]] $core_width]

# Build the core grid: rails on every row and M7 straps to the die edge
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch $m7_pitch -offset $m7_offset -extend_to_boundary

# Join the rails to M7 through single-cut stacks, to keep the pads on M3 to M6 small
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -max_rows 1 -max_columns 1

# Connect the upright SRAMs. Their M4 supply stripes run east-west, parallel to M6, so M5
# stripes cross them and M6 straps over each macro join the M5 stripes to the M7 straps.
# The M5 stripes are wide, since they also carry the current of the bank's far end towards
# the edge beside the M7 straps.
define_pdn_grid -name srams -macro -voltage_domains CORE \
  -cells {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} \
  -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid srams -layer M5 -width 0.6 -spacing 0.192 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid srams -layer M6 -width $strap_width -spacing $strap_spacing \
  -pitch $m7_pitch -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Space the V6 cuts 45 nm apart as the DRC deck asks; the default array puts them 34 nm apart
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Tie the M7 straps together over the logic with M6 straps, so that the MAC-side logic in
# the east strip draws through more than its own straps. They are made in a second pass, so
# that the rails of the first are not judged against them. Each lies on the M6 track
# nearest a rail of its own net and clears the other net's stack pads 0.27 um away.
pdngen -reset
set mesh_width 0.288
set mesh_pitch 2.16
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M6 -nets VDD -width $mesh_width -snap_to_grid \
  -pitch $mesh_pitch -offset [expr {0.27 - $mesh_width / 2}]
add_pdn_stripe -grid mesh -layer M6 -nets VSS -width $mesh_width -snap_to_grid \
  -pitch $mesh_pitch -offset [expr {1.08 - $mesh_width / 2}]
add_pdn_stripe -grid mesh -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch $m7_pitch -offset $m7_offset -extend_to_boundary
add_pdn_connect -grid mesh -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# Take the mesh off the macros. There M6 is the only horizontal layer left to signals, and
# over the banks the mesh with the macro grid's straps blocked half of it, which stopped
# global routing on overflow. Pieces shorter than 2 um are dropped, with their vias.
set m6 [$tech findLayer M6]
set mesh_height [expr {round($mesh_width * $dbu)}]
set shortest [expr {round(2.0 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc covered {x0 y0 x1 y1} {
  foreach keepout $::keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 >= $kx0 && $x1 <= $kx1 && $y0 < $ky1 && $y1 > $ky0} {
      return 1
    }
  }
  return 0
}
set cut 0
set dropped_vias 0
foreach net_name {VDD VSS} {
  set straps {}
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend vias $box
      } elseif {[$box getTechLayer] eq $m6 && [$box yMax] - [$box yMin] == $mesh_height} {
        lappend straps [list $swire $box]
      }
    }
  }

  # Split each mesh strap around the macros it crosses
  set kept {}
  foreach item $straps {
    lassign $item swire box
    set y0 [$box yMin]
    set y1 [$box yMax]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$y0 >= $ky1 || $y1 <= $ky0} {
        continue
      }
      set next {}
      foreach span $spans {
        lassign $span sx0 sx1
        if {$kx1 <= $sx0 || $kx0 >= $sx1} {
          lappend next $span
          continue
        }
        if {$kx0 > $sx0} {
          lappend next [list $sx0 $kx0]
        }
        if {$kx1 < $sx1} {
          lappend next [list $kx1 $sx1]
        }
      }
      set spans $next
    }
    if {[llength $spans] == 1 && [lindex $spans 0] eq [list [$box xMin] [$box xMax]]} {
      lappend kept [list $y0 $y1 [$box xMin] [$box xMax]]
      continue
    }
    set type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    incr cut
    foreach span $spans {
      lassign $span sx0 sx1
      if {$sx1 - $sx0 >= $shortest} {
        odb::dbSBox_create $swire $m6 $sx0 $y0 $sx1 $y1 $type
        lappend kept [list $y0 $y1 $sx0 $sx1]
      }
    }
  }

  # Drop the mesh's vias that no longer meet a mesh strap
  foreach via $vias {
    set vy0 [$via yMin]
    set vy1 [$via yMax]
    if {$vy1 - $vy0 > $mesh_height} {
      continue
    }
    set on_mesh_row 0
    set on_strap 0
    foreach strap $kept {
      lassign $strap y0 y1 x0 x1
      if {$vy0 >= $y0 && $vy1 <= $y1} {
        set on_mesh_row 1
        if {[$via xMin] >= $x0 && [$via xMax] <= $x1} {
          set on_strap 1
          break
        }
      }
    }
    if {$on_mesh_row && !$on_strap && [covered [$via xMin] $vy0 [$via xMax] $vy1]} {
      odb::dbSBox_destroy $via
      incr dropped_vias
    }
  }
}
puts "pdn: mesh taken off the macros, $cut straps split, $dropped_vias vias dropped"

# Clean the M6 to M7 cuts where the two grids meet. Full run 03 failed the DRC deck on two
# kinds, each over or between the parse banks:
# - pdngen cut the mesh around the macros itself and left M6 slivers (38 nm) in the 0.2 um
#   gaps between the banks of a pair, with a via on each (M6.W.5);
# - where an M5 stripe of a macro grid overlaps an M7 strap by a few tens of nm, pdngen put
#   a narrow M6 to M7 array inside the full array of the M6 strap's crossing, so that the
#   two arrays' cuts stood closer than 45 nm (V6.S.1-2-3).
# Mesh pieces shorter than 2 um are dropped wherever they are; an M6 to M7 via that lies
# inside another of its net is dropped; and an M6 to M7 via that then meets no M6 shape (a
# strap, or the top of an M5 to M6 via) is dropped.
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
proc box_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set slivers 0
set inner_vias 0
set orphan_vias 0
foreach net_name {VDD VSS} {
  set supports {}
  set upper_vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        lassign [via_layers $box] bottom top
        if {$bottom eq "M6"} {
          lappend upper_vias [list $box $coords]
        } elseif {$top eq "M6"} {
          lappend supports $coords
        }
      } elseif {[$box getTechLayer] eq $m6} {
        if {[$box yMax] - [$box yMin] == $mesh_height && [$box xMax] - [$box xMin] < $shortest} {
          odb::dbSBox_destroy $box
          incr slivers
        } else {
          lappend supports $coords
        }
      }
    }
  }
  # Bucket the vias and the M6 shapes by 2 um columns, so that each via is compared with
  # its neighbours only
  set column [expr {round(2.0 * $dbu)}]
  set via_columns [dict create]
  foreach item $upper_vias {
    lassign [lindex $item 1] x0
    dict lappend via_columns [expr {$x0 / $column}] $item
  }
  set support_columns [dict create]
  foreach support $supports {
    lassign $support x0 y0 x1
    for {set c [expr {$x0 / $column}]} {$c <= $x1 / $column} {incr c} {
      dict lappend support_columns $c $support
    }
  }
  foreach item $upper_vias {
    lassign $item box coords
    lassign $coords x0 y0 x1 y1
    set inner 0
    set c [expr {$x0 / $column}]
    foreach nc [list [expr {$c - 1}] $c] {
      if {![dict exists $via_columns $nc]} {
        continue
      }
      foreach other [dict get $via_columns $nc] {
        lassign $other other_box other_coords
        lassign $other_coords ox0 oy0 ox1 oy1
        if {$other_box ne $box && $x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1 &&
            ($x1 - $x0) * ($y1 - $y0) < ($ox1 - $ox0) * ($oy1 - $oy0)} {
          set inner 1
          break
        }
      }
      if {$inner} {
        break
      }
    }
    if {$inner} {
      odb::dbSBox_destroy $box
      incr inner_vias
      continue
    }
    set supported 0
    for {set sc $c} {$sc <= $x1 / $column && !$supported} {incr sc} {
      if {[dict exists $support_columns $sc]} {
        foreach support [dict get $support_columns $sc] {
          if {[box_overlaps $coords $support]} {
            set supported 1
            break
          }
        }
      }
    }
    if {!$supported} {
      odb::dbSBox_destroy $box
      incr orphan_vias
    }
  }
}
puts "pdn: dropped $slivers M6 mesh slivers, $inner_vias M6-M7 vias inside another and $orphan_vias on no M6 shape"

# Make supply pins only at the M7 strap ends on the north and south edges
set m7 [$tech findLayer M7]
set pin_length [expr {[$core yMin] - [$die yMin]}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial

  # Remove the pins that pdngen made where the straps meet the die edge, so that each
  # strap end holds exactly one pin
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set pins 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m7 || [$box isVia]} {
        continue
      }
      foreach {edge_y inner_y} [list [$die yMin] [expr {[$die yMin] + $pin_length}] \
                                     [$die yMax] [expr {[$die yMax] - $pin_length}]] {
        if {[$box yMin] <= $edge_y && [$box yMax] >= $edge_y} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $m7 [$box xMin] [expr {min($edge_y, $inner_y)}] \
            [$box xMax] [expr {max($edge_y, $inner_y)}]
          $bpin setPlacementStatus FIRM
          incr pins
        }
      }
    }
  }
  puts "pdn: $net_name has $pins pins at the M7 strap ends"
  if {$pins == 0} {
    error "pdn: no M7 strap of $net_name reaches the north or south edge"
  }
}

# Report the share of M6 and M7 tracks that the straps block, over the core, by length.
# A track is blocked where a minimum wire on it would be closer to a strap than the
# 0.072 um that wide metal needs.
proc track_share {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set grid [$::block findTrackGrid $layer]
  if {$vertical} {
    set tracks [$grid getGridX]
    set low [$::core xMin]
    set high [$::core xMax]
    set span [expr {[$::core yMax] - [$::core yMin]}]
  } else {
    set tracks [$grid getGridY]
    set low [$::core yMin]
    set high [$::core yMax]
    set span [expr {[$::core xMax] - [$::core xMin]}]
  }
  set reach [expr {round((0.072 + [$layer getWidth] / 2.0 / $::dbu) * $::dbu)}]
  set shapes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$::block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer && ![$box isVia]} {
          if {$vertical} {
            lappend shapes [list [$box xMin] [$box xMax] \
              [expr {max([$box yMin], [$::core yMin])}] [expr {min([$box yMax], [$::core yMax])}]]
          } else {
            lappend shapes [list [$box yMin] [$box yMax] \
              [expr {max([$box xMin], [$::core xMin])}] [expr {min([$box xMax], [$::core xMax])}]]
          }
        }
      }
    }
  }
  set total 0.0
  set blocked 0.0
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set total [expr {$total + $span}]
    set spans {}
    foreach shape $shapes {
      lassign $shape across_low across_high along_low along_high
      if {$track > $across_low - $reach && $track < $across_high + $reach && $along_high > $along_low} {
        lappend spans [list $along_low $along_high]
      }
    }
    set end -1
    foreach piece [lsort -integer -index 0 $spans] {
      lassign $piece start stop
      set start [expr {max($start, $end)}]
      if {$stop > $start} {
        set blocked [expr {$blocked + $stop - $start}]
        set end $stop
      }
    }
  }
  return [expr {100.0 * $blocked / $total}]
}

foreach layer_name {M6 M7} {
  set share [track_share $layer_name]
  puts "pdn: $layer_name strap track share [format %.1f $share]% (limit 25%)"
  if {$share > 25.0} {
    error "pdn: $layer_name straps take [format %.1f $share]% of the tracks"
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
puts "pdn: wrote $::env(OUTPUT)"
