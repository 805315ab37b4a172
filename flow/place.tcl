# Placement

read_db $::env(INPUT)
source [file join [file dirname [info script]] read_libs.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Stop on a macro that is not fixed, lies outside the core or off the placement grid, or
# overlaps another
set core [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend illegal "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend illegal "$name is off the placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $illegal] > 0} {
  error "place: illegal macros: [join $illegal {, }]"
}
puts "place: [llength $macros] macros fixed inside the core, on the placement grid, without overlap"

# Read the constraints, and stop on any warning from them, such as a name that matches nothing
tee -variable sdc_log "read_sdc $::env(SDC)"
set sdc_warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log]
if {[llength $sdc_warnings] > 0} {
  error "place: [llength $sdc_warnings] warnings from $::env(SDC): [join $sdc_warnings {; }]"
}
source [file join [file dirname [info script]] wire_rc.tcl]
set_routing_layers -signal M2-M7 -clock M2-M7

# Stop on an endpoint without a constraint. check_setup also lists the reset synchronizers'
# first stages, which only a set_max_delay bounds, so an endpoint counts only if its slack
# is infinite. Before the chains are stitched, open scan inputs are passed over.
proc check_constrained {unstitched} {
  tee -quiet -variable log {check_setup -unconstrained_endpoints -verbose}
  set open {}
  foreach line [split $log "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
      error "place: unparsed line from check_setup: $line"
    }
    if {$unstitched && [regexp {/SI$} $name]} {
      set scan_input [sta::sta_to_db_pin $object]
      if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
        continue
      }
    }
    set slack [get_property $object slack_max]
    if {$slack eq "" || [string match -nocase *inf* $slack]} {
      lappend open $name
    }
  }
  if {[llength $open] > 0} {
    error "place: [llength $open] unconstrained endpoints: [lrange $open 0 9]"
  }
  puts "place: every endpoint is constrained"
}

# Swap every flop for its scan twin. SDFH has two pins more than DFFHQN, which swapMaster
# refuses, so each flop is made anew under its own name with its D, CLK and QN nets.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "place: swapped $swapped flops to SDFH scan flops, scan enable on scan_en"

# Connect the new flops' supply pins
global_connect

# Stop on a flop that has no scan twin
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain] > 0} {
  error "place: [llength $plain] flops or latches without a scan twin: [lrange $plain 0 9]"
}

# Stop early on an open endpoint or an unconnected supply, before the long steps
check_constrained 1
check_power_grid -net VDD
check_power_grid -net VSS

# Place timing-driven; scan inputs stay open until the chains are stitched below. The
# placer's repair leaves scan_en alone, which gets its own tree after placement.
set_dont_touch [get_nets [$scan_enable getName]]

# Keep the forwarding stream's slots and realigning logic on one side of the parse banks.
# The OUT reader's stream 1 (forwarding, to the TX FIFO at the east end) takes its rows
# from all four parse banks into eight slot registers, and realigns two slots into its
# beat register through an 8-way select and a 16-way byte shift. Placed freely, its slot
# registers spread over both sides of the bank row and the channel between the pairs, and
# the select path crossed the bank row five times (full run 04, -143 ps). During global
# placement two regions east of the banks hold them, in the order of the data: the slot
# registers with their clock gates and the bank selects into them in the strip between
# the banks and the OUT pointer table, from the south edge, where the banks' read pins
# are; the head, select and beat registers with the realigning logic in the strip east of
# it, between the pointer tables. The regions hold no macro, since the placer fills a
# macro's area inside a region like free space (a region over the second bank pair and
# the channel beside it put 6,058 of its cells on the banks). They are removed after
# global placement, so that legalization, the clock tree and the repairs place their
# cells freely. On full run 04's netlist this took setup at global routing after repair
# from -144.4 to +10.9 ps (runs/realign-region-trials.rst).
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}
proc cone_stop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} [$master getName]]}]
}
# The registers and clock gates whose names match a pattern, with the logic cones into
# the registers up to other registers, clock gates and macros; cells already taken are
# left out
proc cone_group {pattern taken} {
  set members [dict create]
  set seeds {}
  foreach inst [$::block getInsts] {
    set name [plain_name $inst]
    if {[regexp $pattern $name] && ![dict exists $taken $name]} {
      dict set members $name $inst
      if {![regexp {^ICG} [[$inst getMaster] getName]]} {
        lappend seeds $inst
      }
    }
  }
  set queue $seeds
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set cell [$driver getInst]
        set name [plain_name $cell]
        if {[cone_stop $cell] || [dict exists $members $name] || [dict exists $taken $name]} {
          continue
        }
        dict set members $name $cell
        lappend queue $cell
      }
    }
  }
  return $members
}
set slot_cells [cone_group {^u_out_reader\.g_stream\[1\]\.g_slot\[[0-9]\]\.(data|u_gate)} {}]
set beat_cells [cone_group {^u_out_reader\.(g_stream\[1\]\.(read_slot|head_|u_out_gate)|out_data\[(12[89]|1[3-9][0-9]|2[0-4][0-9]|25[0-5])\]|out_bytes\[([5-9])\]|out_(first|last)\[1\]|out_entry\[([5-9])\])} $slot_cells]
set regions {}
foreach {name cells box} [list realign_slots $slot_cells {202.0 2.2 221.8 100.0} \
                               realign_beat $beat_cells {222.6 44.8 247.6 110.0}] {
  set area 0.0
  foreach inst [dict values $cells] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap v $box {expr {round($v * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict values $cells] {
    $group addInst $inst
  }
  lappend regions [list $name $region $group [dict values $cells] $box]
  puts [format "place: stream 1 %s: %d cells of %.1f um2, held in (%s) during global placement" \
          $name [dict size $cells] $area $box]
}

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Report where the groups landed, then free them
foreach item $regions {
  lassign $item name region group cells box
  lassign [lmap v $box {expr {round($v * $dbu)}}] x0 y0 x1 y1
  set outside 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      incr outside
    }
    $group removeInst $inst
  }
  puts "place: $outside of [llength $cells] cells of $name outside their region after global placement"
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Keep each reset synchronizer's two stages beside its output register, inside its clock's
# tree. The placer drew them toward their reset port on the south edge: in full run 04 the
# MAC reset's stages stood 140 um west of its output register and of every other mac_clk
# register, and their leaf came 40 ps after the rest of the clock (70 ps of flop spread,
# against 32 without them). The port's path into the first stage is bounded by a 900 ps
# maximum delay that ignores clock latency, which a longer wire leaves met.
# The single-input cells that a synchronizer register drives and that drive only the
# synchronizer's registers: the inverters between its stages
proc sync_between_cells {registers} {
  set cells {}
  foreach register $registers {
    foreach iterm [$register getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {$cell in $registers || $cell in $cells || ![$load isInputSignal]} {
          continue
        }
        set inputs 0
        set outputs {}
        foreach pin [$cell getITerms] {
          if {[$pin isInputSignal]} {
            incr inputs
          } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend outputs [$pin getNet]
          }
        }
        if {$inputs != 1 || [llength $outputs] != 1} {
          continue
        }
        set inside 1
        foreach far [[lindex $outputs 0] getITerms] {
          if {[$far isInputSignal] && [$far getInst] ni $registers} {
            set inside 0
          }
        }
        if {$inside} {
          lappend cells $cell
        }
      }
    }
  }
  return $cells
}

foreach sync {u_core_rst_sync u_core_fifo_rst_sync u_mac_rst_sync u_mac_fifo_rst_sync} {
  set output [$block findInst "$sync.rst_out\$_DFF_P_"]
  if {$output eq "NULL"} {
    error "place: no output register in the reset synchronizer $sync"
  }
  lassign [$output getLocation] x y
  foreach stage {stage1 stage2} {
    set flop [$block findInst "$sync.u_sync.$stage\$_DFF_P_"]
    if {$flop eq "NULL"} {
      error "place: no $stage in the reset synchronizer $sync"
    }
    lassign [$flop getLocation] old_x old_y
    $flop setLocation $x $y
    puts [format "place: %s.%s moved %.1f um to its output register" $sync $stage \
            [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]]
  }
  # Move the cells between the stages with them. The scan flops have only QN, so an
  # inverter stands between each stage and the next register; in full run 06 the MAC
  # reset's inverter between the stages stayed 76 um away, where the stages had been.
  set registers {}
  foreach stage {stage1 stage2} {
    lappend registers [$block findInst "$sync.u_sync.$stage\$_DFF_P_"]
  }
  lappend registers $output
  foreach cell [sync_between_cells $registers] {
    lassign [$cell getLocation] old_x old_y
    $cell setLocation $x $y
    puts [format "place: %s: %s between its stages moved %.1f um to its output register" \
            $sync [$cell getName] [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]]
  }
}

# Stitch the chains by location: 14 on core_clk and 2 on mac_clk. The registers of a
# clock gate with at least 32 of them stay together on one stretch of a chain, so that
# each hop stays inside the gate's branch of the tree; the free-running registers and
# the rest go one by one. The stretches and the single registers are dealt into vertical
# slices by their centre, each slice is walked as a serpentine, and the whole walk is cut
# into chains of equal length.
proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {int(floor($y / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Which macros stand west of a point, in its own row band: points with the same key see no
# macro between them along a row. A serpentine that runs over a bank row in full run 05
# stitched registers on both sides of the parse banks: 40 um hops over the banks, whose
# routes took up to 341 ps of slew at the scan inputs against 320, and whose registers
# straddled one clock branch (the run's hold miss was such a hop).
proc side_key {x y} {
  set key {}
  set index 0
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 <= $x && $y > $y0 && $y < $y1} {
      lappend key $index
    }
    incr index
  }
  return $key
}

# Whether a hop runs through a macro along both L-shaped paths
proc hop_blocked {from to} {
  lassign [flop_xy $from] x0 y0
  lassign [flop_xy $to] x1 y1
  set paths {}
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner cx cy
    set blocked 0
    foreach segment [list [list $x0 $y0 $cx $cy] [list $cx $cy $x1 $y1]] {
      lassign $segment ax ay bx by
      foreach box $::macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {min($ax, $bx) < $mx1 && max($ax, $bx) > $mx0 && min($ay, $by) < $my1 && max($ay, $by) > $my0} {
          set blocked 1
        }
      }
    }
    lappend paths $blocked
  }
  return [expr {[lindex $paths 0] && [lindex $paths 1]}]
}

# A serpentine through each side of the macros in turn, from west to east; each side is
# entered at the end nearer the last point
proc serpentine_sides {items band} {
  set sides [dict create]
  foreach item $items {
    lassign $item x y
    dict lappend sides [side_key $x $y] $item
  }
  set keyed {}
  dict for {key members} $sides {
    set mean [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 0}]] / double([llength $members])}]
    lappend keyed [list $mean $members]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $keyed] {
    set part [serpentine [lindex $entry 1] $band]
    if {[llength $ordered] > 0} {
      lassign [lindex $ordered end] px py
      lassign [lindex $part 0] ax ay
      lassign [lindex $part end] bx by
      if {abs($bx - $px) + abs($by - $py) < abs($ax - $px) + abs($ay - $py)} {
        set part [lreverse $part]
      }
    }
    lappend ordered {*}$part
  }
  return $ordered
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Hand a port to a new net and remove the tie cell that drove it
proc move_port {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
}

# Group a clock's scan flops by the clock gate that drives their clock pins
proc gate_groups {clock_name} {
  set groups [dict create]
  foreach inst [get_cells [all_registers -clock $clock_name -edge_triggered]] {
    set flop [sta::sta_to_db_inst $inst]
    if {![regexp {^SDFH} [[$flop getMaster] getName]]} {
      continue
    }
    set gate ""
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
        set gate [[$iterm getInst] getName]
      }
    }
    dict lappend groups $gate $flop
  }
  return $groups
}

proc flop_xy {flop} {
  lassign [$flop getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc hop_length {from to} {
  lassign [flop_xy $from] x0 y0
  lassign [flop_xy $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}
set min_group 32
set band 10.0
set chain_ports {}
set first_chain 0
foreach {clock_name chains} {core_clk 14 mac_clk 2} {
  set groups [gate_groups $clock_name]

  # Make the stretches: a serpentine through each large group, and single free flops
  set units {}
  set count 0
  set grouped 0
  dict for {gate flops} $groups {
    set count [expr {$count + [llength $flops]}]
    if {$gate ne "" && [llength $flops] >= $min_group} {
      set xs {}
      set ys {}
      set items {}
      foreach flop $flops {
        lassign [flop_xy $flop] x y
        lappend xs $x
        lappend ys $y
        lappend items [list $x $y $flop]
      }
      # Band the serpentine to the group's density: about sqrt(3 * area / flops)
      set size [llength $flops]
      set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) *
                      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
      set group_band [expr {min(20.0, max(2.0, sqrt(3.0 * $area / $size)))}]
      set order [lmap item [serpentine_sides $items $group_band] {lindex $item 2}]
      lappend units [list [expr {[tcl::mathop::+ {*}$xs] / $size}] [expr {[tcl::mathop::+ {*}$ys] / $size}] $order]
      incr grouped
    } else {
      foreach flop $flops {
        lassign [flop_xy $flop] x y
        lappend units [list $x $y [list $flop]]
      }
    }
  }

  # Deal the stretches into slices by centre x, then walk each slice
  set units [lsort -real -index 0 $units]
  set slices [lrepeat $chains {}]
  set before 0
  foreach unit $units {
    set size [llength [lindex $unit 2]]
    set slice [expr {min($chains - 1, int(($before + $size / 2.0) * $chains / $count))}]
    lset slices $slice [concat [lindex $slices $slice] [list $unit]]
    incr before $size
  }
  set walk {}
  foreach slice $slices {
    foreach unit [serpentine_sides $slice $band] {
      set order [lindex $unit 2]
      # Enter a stretch at its nearer end
      if {[llength $walk] > 0 && [llength $order] > 1 &&
          [hop_length [lindex $walk end] [lindex $order end]] < [hop_length [lindex $walk end] [lindex $order 0]]} {
        set order [lreverse $order]
      }
      lappend walk {*}$order
    }
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first_chain + $chain}]
    set slice [lrange $walk [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    if {[llength $slice] == 0} {
      puts "place: chain $port on $clock_name has no flops, scan_in\[$port\] feeds scan_out\[$port\] directly"
      move_port "scan_out\[$port\]" [port_net "scan_in\[$port\]"]
      continue
    }

    # End no chain on a synchronizer's first stage
    set last [lindex $slice end]
    if {[regexp {stage1} [$last getName]]} {
      for {set index [expr {[llength $slice] - 2}]} {$index >= 0} {incr index -1} {
        if {![regexp {stage1} [[lindex $slice $index] getName]]} {
          set tail [lindex $slice $index]
          set slice [lreplace $slice $index $index]
          lappend slice $tail
          break
        }
      }
    }

    set previous [port_net "scan_in\[$port\]"]
    set wire 0.0
    set across_hops 0
    set last ""
    foreach inst $slice {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
      if {$last ne ""} {
        set wire [expr {$wire + [hop_length $last $inst]}]
        incr across_hops [hop_blocked $last $inst]
      }
      set last $inst
    }
    move_port "scan_out\[$port\]" $previous
    lappend chain_ports "$port:$clock_name:[llength $slice]"
    puts [format "place: chain %d on %s, %d flops, %.0f um between them, %d hops across a macro" $port $clock_name \
      [llength $slice] $wire $across_hops]
  }
  puts "place: $clock_name: $grouped clock-gate groups kept together, [dict size $groups] groups in all"
  set first_chain [expr {$first_chain + $chains}]
}
puts "place: scan chains (index:clock:length) $chain_ports"

check_constrained 0

# Give each constant load a tie cell of its own nearby; repair_design leaves tie nets alone,
# and one tie cell drove 93 pins across the core at a 4.9 ns slew
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^TIE(HI|LO)} $master -> level]} {
    set library [get_name [get_property [lindex [get_lib_cells */$master] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$master/[string index $level 0]
  }
}

# Buffer scan_en as a tree: its loads are split in halves across their wider extent until
# each group holds at most 20, each group gets a buffer at its centre, and the buffers are
# grouped again. repair_design alone strung 50 buffers in a chain on this net (3 ns). The
# buffers are made in the database directly, since insert_buffer took about 25 minutes
# for the 1,092 of them; legalization follows.
proc split_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_groups [lrange $sorted $half end] $limit]]
}

proc buffer_tree {net_name cell limit} {
  set master [[ord::get_db] findMaster $cell]
  set trunk [$::block findNet $net_name]
  set level 0
  while 1 {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      lappend loads [list $pin $x $y]
    }
    if {[llength $loads] <= $limit} {
      break
    }
    set groups [split_groups $loads $limit]
    set index 0
    foreach group $groups {
      set count [llength $group]
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double($count))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double($count))}]
      set name ${net_name}_tree${level}_$index
      set buffer [odb::dbInst_create $::block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $::block ${name}_y]
      foreach load $group {
        set iterm [sta::sta_to_db_pin [lindex $load 0]]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $trunk
      [$buffer findITerm Y] connect $branch
      incr index
    }
    puts "place: $net_name tree level $level: [llength $loads] loads in $index groups"
    incr level
  }
  puts "place: $net_name tree has $level levels, [llength $loads] loads on the port's net"
}

unset_dont_touch [get_nets [$scan_enable getName]]

# Put a buffer behind every data input, so that no port meets logic directly: the resets
# went straight to their synchronizers and the scan inputs to their first flops. The
# clock inputs are left to the tree builder. Stop on an input still without one.
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_L
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unbuffered {}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![sta::LibertyCell_is_buffer [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]]} {
      lappend unbuffered [$bterm getName]
      break
    }
    lappend port_buffers $inst
  }
}
if {[llength $unbuffered] > 0} {
  error "place: [llength $unbuffered] inputs meet logic without a buffer: [lrange $unbuffered 0 9]"
}

# Put a buffer ahead of every output as well; usb_out_tready came straight from logic.
# These stay free of the do-not-touch mark: repair_design must be able to buffer a
# driver that feeds logic beside its output buffer (RSZ-3006).
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![sta::LibertyCell_is_buffer [lindex [get_lib_cells */[[$driver getMaster] getName]] 0]]} {
    lappend unbuffered [$bterm getName]
  }
}
if {[llength $unbuffered] > 0} {
  error "place: [llength $unbuffered] outputs driven without a buffer: [lrange $unbuffered 0 9]"
}

# The scan enable's tree hangs below its port buffer
set scan_enable_loads {}
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend scan_enable_loads [$iterm getInst]
  }
}
if {[llength $scan_enable_loads] != 1} {
  error "place: scan_en drives [llength $scan_enable_loads] loads after the port buffers, not one"
}
buffer_tree [[[[lindex $scan_enable_loads 0] findITerm Y] getNet] getName] BUFx6f_ASAP7_75t_L 20

# Keep the port buffers through the later repairs, which may remove buffers; connect their
# supply pins first, since global_connect passes over cells marked do-not-touch
global_connect
foreach inst $port_buffers {
  $inst setDoNotTouch 1
}
puts "place: [llength $port_buffers] input port buffers"

# Repair slew, capacitance and fanout, then legalize. scan_en and test_mode are free in the
# flow constraints, so their nets are timed and repaired too.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Connect the supply pins of the repair buffers, and stop on a cell left off the grid
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach net_name {VDD VSS} {
    set iterm [$inst findITerm $net_name]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "place: $floating supply pins without a net"
}

# Stop on a supply net that does not reach every supply pin from the block pins
check_power_grid -net VDD
check_power_grid -net VSS

# Report slew, capacitance and fanout at the slow corner
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "place: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations"

# Report timing in the functional mode, with the test controls held at 0 as its
# constraints hold them, at the slow corner with 5% OCV
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_wns
report_tns
report_worst_slack -max

# Report utilization as cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
puts "place: utilization [format %.1f [expr {100.0 * $used / $core_area}]]% (cells, taps and macros over the core)"
report_design_area

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
puts "place: wrote $::env(OUTPUT)"
