# M7 strap positions

# VDD and VSS straps in pairs on the widest metal, 0.096 um apart, so that a pair blocks 21
# tracks of 0.064 um; a pair every 85 tracks takes 24.7% of the M7 tracks
set strap_width 0.544
set strap_spacing 0.096
set strap_track_pitch 0.064
set m7_pitch [expr {85 * $strap_track_pitch}]
set strap_pair_width [expr {2 * $strap_width + $strap_spacing}]

# Offset of the first pair from the core's west edge, centred and with each strap on a
# track (tracks at 0.016 um plus whole pitches)
proc strap_offset {core_start extent} {
  set count [expr {int($extent / $::m7_pitch)}]
  set first [expr {($extent - ($count - 1) * $::m7_pitch - $::strap_pair_width) / 2}]
  set centre [expr {$core_start + $first + $::strap_width / 2}]
  set shift [expr {fmod($centre - 0.016, $::strap_track_pitch)}]
  return [expr {$first - $shift}]
}

# West edges of the strap pairs in um, for a core from core_start of the given width.
# pdngen counts the offset to the centre of a pair's first strap.
proc strap_pairs {core_start extent} {
  set offset [strap_offset $core_start $extent]
  set pairs {}
  for {set x [expr {$core_start + $offset - $::strap_width / 2}]} {$x + $::strap_pair_width <= $core_start + $extent + 1e-6} \
      {set x [expr {$x + $::m7_pitch}]} {
    lappend pairs $x
  }
  return $pairs
}

# Number of whole strap pairs over a span in um
proc pairs_over {pairs low high} {
  set count 0
  foreach x $pairs {
    if {$x >= $low - 1e-6 && $x + $::strap_pair_width <= $high + 1e-6} {
      incr count
    }
  }
  return $count
}

# M6 mesh over the logic: horizontal straps of the widest M6 width that clears the other
# net's via-stack pads on the rails 0.27 um away, each centred on a rail of its own net.
# The pattern repeats every 8.64 um, a whole number of rows (0.54 um per rail pair) and of
# M6 tracks (0.064 um), so that every strap lies on the rail and within 4 nm of a track,
# where pdngen snaps it. Two straps of each net per 8.64 um take about 20% of the M6 tracks
# over the logic. Offsets count from the core's south edge to a strap's centre; the rails
# there alternate VSS, VDD every 0.27 um, starting with VSS.
set mesh_width 0.288
set mesh_pitch 8.64
set mesh_offsets {VSS {0.54 4.32} VDD {1.89 6.75}}

# Centres of the mesh straps of one net in dbu, for a core from core_start to core_end (um;
# pdngen also draws a strap centred on the core's north edge), each snapped to the nearest
# track of an M6 track grid that starts at track_start with the given pitch (dbu)
proc mesh_rows {net_name core_start core_end dbu track_start track_pitch} {
  set rows {}
  foreach offset [dict get $::mesh_offsets $net_name] {
    for {set y [expr {$core_start + $offset}]} {$y <= $core_end + 1e-6} \
        {set y [expr {$y + $::mesh_pitch}]} {
      set centre [expr {round($y * $dbu)}]
      set track [expr {round(double($centre - $track_start) / $track_pitch)}]
      lappend rows [expr {$track_start + $track * $track_pitch}]
    }
  }
  return [lsort -integer $rows]
}
