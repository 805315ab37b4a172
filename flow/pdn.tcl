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

# Tie the M7 straps together over the logic with the M6 mesh of flow/straps.tcl, so that
# the current of the logic between the macros spreads over more straps. The mesh is a grid
# of its own, built in the same pdngen call as the core grid: a second call finds the
# stacks of the first on the mesh's rails and draws no mesh over the rows, and with the
# mesh straps in the core grid itself pdngen stopped with PDN-0179 (channels it could not
# repair). pdngen stops the straps at the macros, where the macro grid below takes over,
# and the V6 cuts are spaced as in that grid.
define_pdn_grid -name mesh -voltage_domains CORE
foreach net_name {VDD VSS} {
  foreach offset [dict get $mesh_offsets $net_name] {
    add_pdn_stripe -grid mesh -layer M6 -nets $net_name -width $mesh_width \
      -pitch $mesh_pitch -offset $offset -snap_to_grid
  }
}
add_pdn_stripe -grid mesh -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch $m7_pitch -offset $m7_offset -extend_to_boundary
add_pdn_connect -grid mesh -layers {M6 M7} -cut_pitch {0.34 0.08}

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

# Remove the M6 pieces that are narrower than the kit's minimum horizontal M6 width, with
# the V6 cuts on them. pdngen leaves a 38 nm mesh piece under an M7 strap where a mesh row
# crosses the channel between two abutting parse banks, since it keeps 72 nm from the
# macro grid's straps at each bank edge. Such a piece joins its M7 strap to nothing else.
set m6 [$tech findLayer M6]
set m6_min_length [expr {round(0.044 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wires {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend vias $box
      } elseif {[$box getTechLayer] eq $m6} {
        lappend wires $box
      }
    }
  }
  set removed 0
  foreach box $wires {
    if {[$box xMax] - [$box xMin] >= $m6_min_length} {
      continue
    }
    # Stop if the piece touches other M6 metal, which would make it part of a wider shape
    foreach other $wires {
      if {$other ne $box && [$other xMin] <= [$box xMax] && [$other xMax] >= [$box xMin] &&
          [$other yMin] <= [$box yMax] && [$other yMax] >= [$box yMin]} {
        error "pdn: the narrow M6 piece of $net_name at ([to_um [$box xMin]], [to_um [$box yMin]]) touches other M6 metal"
      }
    }
    foreach via $vias {
      set centre_x [expr {([$via xMin] + [$via xMax]) / 2}]
      set centre_y [expr {([$via yMin] + [$via yMax]) / 2}]
      if {$centre_x > [$box xMin] && $centre_x < [$box xMax] &&
          $centre_y > [$box yMin] && $centre_y < [$box yMax]} {
        odb::dbSBox_destroy $via
      }
    }
    odb::dbSBox_destroy $box
    incr removed
  }
  puts "pdn: $net_name: removed $removed M6 pieces narrower than [to_um $m6_min_length] um"
}

# Lengthen the M3 pad of each rail stack to 40 nm with a DRC fill patch. The pad of VIA23
# and VIA34 is 18 x 34 nm, under the technology LEF's minimum M3 area of 666 nm2, and its
# sides are short edges, which the kit keeps 25 nm from a wire on the next track where the
# router leaves 19 nm. Sides over 36 nm need 18 nm.
set m3 [$tech findLayer M3]
set pad_length [expr {round(0.040 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pads [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [set via [$box getTechVia]] eq "NULL"} {
        continue
      }
      lassign [$box getViaXY] via_x via_y
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] ne $m3} {
          continue
        }
        set pad [list [expr {$via_x + [$shape xMin]}] [expr {$via_y + [$shape yMin]}] \
                      [expr {$via_x + [$shape xMax]}] [expr {$via_y + [$shape yMax]}]]
        if {[dict exists $pads "$via_x $via_y"]} {
          lassign [dict get $pads "$via_x $via_y"] x0 y0 x1 y1
          lassign $pad px0 py0 px1 py1
          set pad [list [expr {min($x0, $px0)}] [expr {min($y0, $py0)}] \
                        [expr {max($x1, $px1)}] [expr {max($y1, $py1)}]]
        }
        dict set pads "$via_x $via_y" $pad
      }
    }
  }
  set patch_wire [odb::dbSWire_create $net ROUTED]
  set patched 0
  dict for {place pad} $pads {
    lassign $pad x0 y0 x1 y1
    if {$y1 - $y0 >= $pad_length} {
      continue
    }
    set centre_y [expr {($y0 + $y1) / 2}]
    odb::dbSBox_create $patch_wire $m3 $x0 [expr {$centre_y - $pad_length / 2}] \
      $x1 [expr {$centre_y + $pad_length / 2}] DRCFILL
    incr patched
  }
  puts "pdn: $net_name: lengthened $patched of [dict size $pads] M3 stack pads to [to_um $pad_length] um"
}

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

# Hold the grid to its plan
source [file join [file dirname [info script]] grid_plan.tcl]
lassign [grid_plan $block] figures faults
puts "pdn: grid [join $figures {, }]"
if {[llength $faults] > 0} {
  error "pdn: grid differs from its plan: [join $faults {; }]"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
puts "pdn: wrote $::env(OUTPUT)"
