# Clock drivers beside the grid's feeds
#
# The M1 and M2 rails take their current only from the single-cut stacks under the M7
# straps, one every 5.44 um along each rail. Where a macro's halo cuts a rail off, the
# rail runs past its last stack as a dead end, up to 4.6 um long, and M1 and M2 together
# have about 28 ohm per um there. The clock tree's buffers and gates switch on every
# cycle, and its trunk buffers draw tens of microamperes each; the tree builder places
# them where their loads lie, dead ends included, and often several beside one another.
#
# feed_cells moves the clock tree's drivers so that, on both rails of each:
#  - its feed length is at most a quarter of the strap pitch. The feed length is the rail
#    length from the cell's centre to the stacks on either side taken in parallel,
#    a * b / (a + b), or to the last stack on a dead end, a. A quarter of the pitch is
#    the feed length half-way between two stacks, so any place between two stacks
#    passes, and a dead end only within that length of its stack;
#  - and, for a heavy driver, whose power on the timer's activities at the loaded corner
#    is at least min_power (watts), no other heavy driver draws from the same stacks:
#    the two on either side, or the last one on a dead end.
# Heavy drivers are taken first, the heaviest first. A driver that fails moves to the
# nearest place, within reach_x um and reach_rows rows, that meets the rules and overlaps
# no fixed cell and no driver held in place, with two sites to spare on each side.
# Returns the drivers that the caller must hold FIRM while it legalizes the rest: the
# heavy ones and the moved ones.

# Rails of both nets: a dict from "net y" (rail centre, dbu) to its sorted M2 segments,
# and a dict from "net y" to the sorted x of the stacks' VIA23 cuts on that rail
proc feed_rails {block} {
  set tech [$block getTech]
  set m2 [$tech findLayer M2]
  set segments [dict create]
  set stacks [dict create]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via ne "NULL" && [$via getName] eq "VIA23"} {
            lassign [$box getViaXY] x y
            dict lappend stacks "$net_name $y" $x
          }
        } elseif {[$box getTechLayer] eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          dict lappend segments "$net_name $y" [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  dict for {key list} $segments {
    dict set segments $key [lsort -integer -index 0 $list]
  }
  dict for {key list} $stacks {
    dict set stacks $key [lsort -integer -unique $list]
  }
  return [list $segments $stacks]
}

# Feed length (dbu) of the point x on the rail at y, of either net, and the stacks that
# feed it
proc feed_point {segments stacks x y} {
  foreach net_name {VDD VSS} {
    set key "$net_name $y"
    if {![dict exists $segments $key]} {
      continue
    }
    foreach segment [dict get $segments $key] {
      lassign $segment x0 x1
      if {$x < $x0 || $x > $x1} {
        continue
      }
      set left ""
      set right ""
      if {[dict exists $stacks $key]} {
        foreach stack [dict get $stacks $key] {
          if {$stack < $x0 || $stack > $x1} {
            continue
          }
          if {$stack <= $x} {
            set left $stack
          } elseif {$right eq ""} {
            set right $stack
          }
        }
      }
      if {$left ne "" && $right ne ""} {
        set a [expr {double($x - $left)}]
        set b [expr {double($right - $x)}]
        set length [expr {$a + $b > 0 ? $a * $b / ($a + $b) : 0.0}]
      } elseif {$left ne ""} {
        set length [expr {double($x - $left)}]
      } elseif {$right ne ""} {
        set length [expr {double($right - $x)}]
      } else {
        return [list Inf {}]
      }
      set feeds {}
      foreach stack [list $left $right] {
        if {$stack ne ""} {
          lappend feeds "$key $stack"
        }
      }
      return [list $length $feeds]
    }
  }
  return [list Inf {}]
}

# Buffers, inverters and clock gates that drive the clock nets, from the clock ports down
# to the registers and macros
proc clock_drivers {block} {
  set drivers {}
  set seen [dict create]
  set nets {}
  foreach port_name {core_clk mac_clk} {
    lappend nets [[$block findBTerm $port_name] getNet]
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen $inst] || [[$inst getMaster] isBlock] ||
          ![regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set seen $inst 1
      lappend drivers $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $drivers
}

proc feed_cells {min_power reach_x reach_rows} {
  # Sites kept free on each side of a held driver: the legalizer pads every cell by one
  set spare 2
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [feed_rails $block] segments stacks

  # The strap pitch is the most common distance between neighbouring stacks on a rail
  set gaps [dict create]
  dict for {key xs} $stacks {
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
      dict incr gaps [expr {$x1 - $x0}]
    }
  }
  set pitch 0
  set most 0
  dict for {gap count} $gaps {
    if {$count > $most} {
      set most $count
      set pitch $gap
    }
  }
  set limit [expr {$pitch / 4.0}]

  # Rows by their south edge
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] \
      [[$row getSite] getWidth] [$box yMax]]
  }

  # Clock drivers, the heavy ones first and heaviest first, and the cells that are fixed
  # or not of the core class (taps), which no driver may overlap
  set heavy {}
  set light {}
  foreach inst [clock_drivers $block] {
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} {
      error "feed: no single timing cell for [$inst getName]"
    }
    set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    if {$power >= $min_power} {
      lappend heavy [list $power $inst]
    } else {
      lappend light [list $power $inst]
    }
  }
  set heavy [lsort -real -decreasing -index 0 $heavy]
  set count [llength $heavy]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
      lappend fixed [$inst getBBox]
    }
  }

  # Boxes of the drivers to hold in place: every heavy one where it stands until it moves,
  # and each light one that moves
  set boxes [dict create]
  foreach item $heavy {
    set box [[lindex $item 1] getBBox]
    dict set boxes [lindex $item 1] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set taken [dict create]
  set kept {}
  set moved 0
  set unfed 0
  set shift 0.0
  set farthest 0.0
  set index 0
  foreach item [concat $heavy $light] {
    lassign $item power inst
    set is_heavy [expr {[incr index] <= $count}]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x0 y0
    set reach [expr {round($reach_x * $dbu) + $width}]
    set near {}
    foreach box $fixed {
      if {[$box xMax] > $x0 - $reach && [$box xMin] < $x0 + $reach &&
          [$box yMax] > $y0 - ($reach_rows + 1) * $height && [$box yMin] < $y0 + ($reach_rows + 2) * $height} {
        lappend near $box
      }
    }
    set best ""
    for {set ring 0} {$ring <= $reach_rows && $best eq ""} {incr ring} {
      # Places in the rows ring rows away, nearest first
      set places {}
      foreach dy [lsort -unique [list [expr {-$ring}] $ring]] {
        set y [expr {$y0 + $dy * $height}]
        if {![dict exists $rows $y]} {
          continue
        }
        foreach row [dict get $rows $y] {
          lassign $row row_x0 row_x1 orient site row_y1
          set first [expr {$row_x0 + $site * max(0, int(ceil(double($x0 - round($reach_x * $dbu) - $row_x0) / $site)))}]
          for {set x $first} {$x <= $x0 + round($reach_x * $dbu) && $x + $width <= $row_x1} {incr x $site} {
            lappend places [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $orient $site]
          }
        }
      }
      foreach place [lsort -integer -index 0 $places] {
        lassign $place distance x y orient site
        set centre [expr {$x + $width / 2}]
        lassign [feed_point $segments $stacks $centre $y] low_length low_feeds
        lassign [feed_point $segments $stacks $centre [expr {$y + $height}]] high_length high_feeds
        if {$low_length > $limit || $high_length > $limit} {
          continue
        }
        set feeds [concat $low_feeds $high_feeds]
        if {$is_heavy} {
          set shared 0
          foreach feed $feeds {
            if {[dict exists $taken $feed]} {
              set shared 1
            }
          }
          if {$shared} {
            continue
          }
        }
        set bx0 [expr {$x - $spare * $site}]
        set bx1 [expr {$x + $width + $spare * $site}]
        set by1 [expr {$y + $height}]
        set clear 1
        foreach box $near {
          if {[$box xMin] < $bx1 && [$box xMax] > $bx0 && [$box yMin] < $by1 && [$box yMax] > $y} {
            set clear 0
            break
          }
        }
        if {$clear} {
          dict for {other box} $boxes {
            lassign $box ox0 oy0 ox1 oy1
            if {$other ne $inst && $ox0 < $bx1 && $ox1 > $bx0 && $oy0 < $by1 && $oy1 > $y} {
              set clear 0
              break
            }
          }
        }
        if {$clear} {
          set best [list $x $y $orient $feeds $distance]
          break
        }
      }
    }
    if {$best eq ""} {
      incr unfed
      puts [format "feed: %s (%.1f uW) has no fed place within %.1f um and %d rows" \
        [$inst getName] [expr {$power * 1e6}] $reach_x $reach_rows]
      if {$is_heavy} {
        lappend kept $inst
      }
      continue
    }
    lassign $best x y orient feeds distance
    if {$is_heavy} {
      foreach feed $feeds {
        dict set taken $feed 1
      }
    }
    if {$x != $x0 || $y != $y0} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr moved
      set shift [expr {$shift + double($distance) / $dbu}]
      set farthest [expr {max($farthest, double($distance) / $dbu)}]
    } elseif {!$is_heavy} {
      continue
    }
    dict set boxes $inst [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    lappend kept $inst
  }
  puts [format "feed: %d clock drivers, %d of them of at least %.1f uW; %d moved (%.1f um in all, at most %.2f um), %d left without a fed place; feed length limit %.2f um" \
    [expr {[llength $heavy] + [llength $light]}] $count [expr {$min_power * 1e6}] $moved $shift $farthest $unfed [expr {$limit / $dbu}]]
  return $kept
}
