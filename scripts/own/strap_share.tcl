# Strap track share check

set limit 25.0

if {![file readable $::env(DB)]} {
  puts "own: strap_share FAIL cannot read DB $::env(DB)"
  exit 1
}
puts "strap_share: reading $::env(DB)"
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Share of one layer's track length across the core that supply straps block. A strap
# blocks a track whose centre lies closer to it than the spacing that the strap's own width
# needs (the LEF spacing table: 0.072 um beside wide M6 and M7 metal, not the 0.032 um
# minimum) plus half a minimum wire. M7 straps run the full core height, so there the
# share by length equals the share of tracks; the M6 straps are short pieces over the
# macros and block their tracks only along their length. Via pads and the small DRC fill
# patches on the via stacks are not straps and are not counted.
proc track_share {layer_name} {
  set layer [$::tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "no layer $layer_name in the technology"
  }
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set grid [$::block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no track grid on $layer_name"
  }
  if {$vertical} {
    set tracks [$grid getGridX]
    set low [$::core xMin]
    set high [$::core xMax]
    set along_low [$::core yMin]
    set along_high [$::core yMax]
  } else {
    set tracks [$grid getGridY]
    set low [$::core yMin]
    set high [$::core yMax]
    set along_low [$::core xMin]
    set along_high [$::core xMax]
  }
  set half_wire [expr {[$layer getWidth] / 2.0}]

  # Collect the straps of every supply net, clipped to the core
  set shapes {}
  set straps 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] eq "DRCFILL"} {
          continue
        }
        if {$vertical} {
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] across_min across_max start stop
        } else {
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] across_min across_max start stop
        }
        set start [expr {max($start, $along_low)}]
        set stop [expr {min($stop, $along_high)}]
        if {$stop <= $start} {
          continue
        }
        set width [expr {$across_max - $across_min}]
        set reach [expr {[$layer findV55Spacing $width [expr {$stop - $start}]] + $half_wire}]
        lappend shapes [list [expr {$across_min - $reach}] [expr {$across_max + $reach}] $start $stop]
        incr straps
      }
    }
  }
  if {$straps == 0} {
    error "no supply strap on $layer_name inside the core"
  }

  # Add up each track's blocked length, merging overlapping straps
  set track_count 0
  set touched 0
  set blocked 0.0
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    incr track_count
    set spans {}
    foreach shape $shapes {
      lassign $shape near far start stop
      if {$track > $near && $track < $far} {
        lappend spans [list $start $stop]
      }
    }
    if {[llength $spans] > 0} {
      incr touched
    }
    set end $along_low
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start stop
      set start [expr {max($start, $end)}]
      if {$stop > $start} {
        set blocked [expr {$blocked + $stop - $start}]
        set end $stop
      }
    }
  }
  if {$track_count == 0} {
    error "no $layer_name track inside the core"
  }
  set share [expr {100.0 * $blocked / ($track_count * double($along_high - $along_low))}]
  puts [format "strap_share: %s %s, %d straps, %d tracks across the core, %d of them touched" \
    $layer_name [string tolower [$layer getDirection]] $straps $track_count $touched]
  puts [format "strap_share: %s %.2f%% of the track length blocked (limit %.0f%%)" $layer_name $share $::limit]
  return $share
}

# Measure each strap layer
set figures {}
set faults {}
foreach layer_name {M6 M7} {
  if {[catch {track_share $layer_name} share]} {
    puts "own: strap_share FAIL cannot measure $layer_name: $share"
    exit 1
  }
  lappend figures [format "%s %.2f%%" $layer_name $share]
  if {$share > $limit} {
    lappend faults [format "%s %.2f%% is over %.0f%%" $layer_name $share $limit]
  }
}

# Judge
set figure "[join $figures {, }] (limit [format %.0f $limit]% each)"
if {[llength $faults] == 0} {
  puts "own: strap_share PASS $figure"
} else {
  puts "own: strap_share FAIL $figure: [join $faults {; }]"
  exit 1
}
