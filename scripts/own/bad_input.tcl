# Bad inputs for the own checks

# Each case reads INPUT, spoils one thing that a check must catch, and writes OUTPUT.
set case $::env(CASE)
puts "bad_input: $case from $::env(INPUT)"
read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc is_standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

# Add one VDD strap of the widest metal across the core, its lower edge at position
proc add_strap {layer position} {
  set width [expr {round(0.544 * $::dbu)}]
  set swire [odb::dbSWire_create [$::block findNet VDD] ROUTED]
  if {[$layer getDirection] eq "VERTICAL"} {
    odb::dbSBox_create $swire $layer $position [$::core yMin] [expr {$position + $width}] [$::core yMax] STRIPE
  } else {
    odb::dbSBox_create $swire $layer [$::core xMin] $position [$::core xMax] [expr {$position + $width}] STRIPE
  }
}

switch $case {
  slvt {
    # Swap cells to their SLVT twins until 30% of the standard cells are SLVT
    set cells {}
    set slvt 0
    foreach inst [$block getInsts] {
      if {![is_standard_cell $inst]} {
        continue
      }
      lappend cells $inst
      if {[regexp {_SL$} [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
    set wanted [expr {int(ceil(0.30 * [llength $cells]))}]
    set swapped 0
    foreach inst $cells {
      if {$slvt >= $wanted} {
        break
      }
      if {![regexp {^(.*)_(R|L)$} [[$inst getMaster] getName] -> stem]} {
        continue
      }
      set twin [$db findMaster ${stem}_SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr slvt
        incr swapped
      }
    }
    puts "bad_input: swapped $swapped cells to SLVT, $slvt of [llength $cells] are SLVT"
  }
  m7_straps {
    # Add a VDD strap midway between every two M7 strap pairs
    set layer [$tech findLayer M7]
    set edges {}
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $layer} {
            lappend edges [list [$box xMin] [$box xMax]]
          }
        }
      }
    }
    set added 0
    set end ""
    foreach edge [lsort -integer -index 0 $edges] {
      lassign $edge start stop
      if {$end ne "" && $start - $end > round(3.0 * $dbu)} {
        add_strap $layer [expr {($start + $end) / 2 - round(0.272 * $dbu)}]
        incr added
      }
      set end [expr {$end eq "" ? $stop : max($end, $stop)}]
    }
    puts "bad_input: added $added VDD straps on M7, one midway between every two strap pairs"
  }
  m6_straps {
    # Add M6 straps across the whole core, 2.72 um apart, off the rows of the grid's mesh
    set layer [$tech findLayer M6]
    set added 0
    for {set y [expr {[$core yMin] + round(1.36 * $dbu)}]} {$y < [$core yMax] - round(0.544 * $dbu)} {incr y [expr {round(2.72 * $dbu)}]} {
      add_strap $layer $y
      incr added
    }
    puts "bad_input: added $added VDD straps on M6 across the core, 2.72 um apart"
  }
  no_mesh {
    # Take out the VSS mesh over the logic: every VSS strap on M6 of the mesh's width
    set layer [$tech findLayer M6]
    set width [expr {round(0.288 * $dbu)}]
    set removed 0
    foreach swire [[$block findNet VSS] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box yMax] - [$box yMin] == $width &&
            [$box xMax] - [$box xMin] > $width} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
    puts "bad_input: removed $removed VSS mesh straps on M6"
  }
  no_tree {
    # Take out every buffer and inverter on the clock networks, parents first, handing
    # their loads to the net that fed them and dropping the clock nets' routes
    set repeaters {}
    set nets {}
    foreach port {core_clk mac_clk} {
      lappend nets [[$block findBTerm $port] getNet]
    }
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
          lappend repeaters $inst
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[regexp {^ICG} $master_name]} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      }
    }
    foreach inst $repeaters {
      set input [[$inst findITerm A] getNet]
      set output [$inst findITerm Y]
      set driven [$output getNet]
      if {$driven ne "NULL"} {
        foreach load [$driven getITerms] {
          if {$load ne $output} {
            $load disconnect
            $load connect $input
          }
        }
      }
      odb::dbInst_destroy $inst
      if {$driven ne "NULL"} {
        odb::dbNet_destroy $driven
      }
      set wire [$input getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "bad_input: removed [llength $repeaters] clock buffers and inverters"
  }
  clock_pin {
    # Disconnect the clock pin of one flop
    foreach inst [$block getInsts] {
      if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        puts "bad_input: disconnected [$inst getName]/CLK"
        break
      }
    }
  }
  floorplan_cells {
    # Add unplaced copies of every tenth standard cell, so that the floorplan is fuller
    set added 0
    set index 0
    foreach inst [$block getInsts] {
      if {![is_standard_cell $inst] || [incr index] % 10 != 0} {
        continue
      }
      odb::dbInst_create $block [$inst getMaster] "bad_copy_$added"
      incr added
    }
    puts "bad_input: added $added cells to the floorplan"
  }
  default {
    error "bad_input: unknown case $case"
  }
}

write_db $::env(OUTPUT)
puts "bad_input: wrote $::env(OUTPUT)"
