# Clock trees for both clocks
#
# The tree is built with the slow corner alone loaded: with a second corner's Liberty the
# tree builder picks balancing loads from it that have no physical master (CTS-0118).

read_db $::env(INPUT)
source [file join [file dirname [info script]] read_libs.tcl]
set block [ord::get_db_block]

# Read the flow constraints with ideal clocks, for the tree builder
set ::clock_tree_built 0
read_sdc $::env(SDC)
source [file join [file dirname [info script]] wire_rc.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7

# Cells that repair may not use: the thin xp variants (poor pin access), scan and
# plain flops, latches and clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* DHL* DLL* ICG*}

# Report the memories' clock drivers before the tree: each bank's clock comes from its own
# clock gate, so the memories are the only sinks of their nets
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [regexp {clk} [[$iterm getMTerm] getName]]} {
      set net [$iterm getNet]
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers "[[$other getInst] getName] ([[[$other getInst] getMaster] getName])"
        }
      }
      puts "cts: [$inst getName]/[[$iterm getMTerm] getName] on [$net getName], driven by $drivers, [llength [$net getITerms]] pins"
    }
  }
}

# Upsize the clock gates of the memories: an ICGx1 drove each macro clock pin at a slew of
# up to 381 ps against the limit of 320 after the clock-tree stage, and an ICGx4 still
# gave 76 ps at SS, where the clock pins must stay within 60 ps at TT. The tree builder
# leaves clock gates alone, so this is done ahead of the tree.
set upsized 0
foreach inst [$block getInsts] {
  if {![regexp {^ICGx1_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  foreach iterm [$gclk getITerms] {
    if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
      $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_$vt]
      incr upsized
      break
    }
  }
}
puts "cts: upsized $upsized memory clock gates to ICGx5"

# Place each clock gate at the centre of the clock pins that it drives, so that its
# branch is built below it; a memory's gate goes to the memory's clock pin
set dbu [$block getDbUnitsPerMicron]
set gates {}
set moved 0.0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
  }
  set master [$inst getMaster]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2.0)}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2.0)}]
  lassign [$inst getLocation] old_x old_y
  set moved [expr {$moved + double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend gates $inst
}
puts "cts: placed [llength $gates] clock gates at the centres of their loads, [format %.0f $moved] um moved in all"
set_placement_padding -global -left 1 -right 1
detailed_placement

# Take the memories' clock gates off the clock until the tree is built and balanced. The
# tree builder balances them with the other gates, but they must be early (see below).
set memory_gates {}
foreach inst $gates {
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set clock_pin [$inst findITerm CLK]
      set port [lindex [[$clock_pin getNet] getBTerms] 0]
      if {$port eq ""} {
        error "cts: the clock pin of [$inst getName] is not on a clock port's net"
      }
      lappend memory_gates [list $inst [$port getName]]
      $clock_pin disconnect
      break
    }
  }
}
puts "cts: [llength $memory_gates] memory clock gates taken off the clock for the tree"

# Build the trees: SLVT buffers, the clock gates clustered within 30 um so that each
# leaf of the gates' tree stays close to its gates, the registers at the sizes that the
# builder finds, and the root nets on the non-default rule. No dummy loads: in full run 03
# the builder's 1,400 of them (up to BUFx12 and CKINVDCx14) drew 1.9 mW and stood among the
# cells of the worst IR drop; the leaves are balanced with delay cells below instead.
# Then draw far buffers to their loads, and size every buffer down to what its loads need.
set buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $buffers \
  -sink_clustering_enable \
  -macro_clustering_max_diameter 30 -macro_clustering_size 4 \
  -repair_clock_nets -apply_ndr root_only -dont_use_dummy_load
source [file join [file dirname [info script]] balance_gates.tcl]
draw_clock_buffers 10 6
split_clock_nets 40
set_propagated_clock [all_clocks]
estimate_parasitics -placement
size_clock_buffers $buffers 35 2
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Balance the gated branches against the free-running registers, then the leaves of
# every branch to the mean that 90% of the registers already reach
set targets {}
foreach port_name {core_clk mac_clk} {
  balance_clock $port_name BUFx2_ASAP7_75t_SL 10 6 0.75 40
  rehang_late_gates $port_name [mean_arrival [lindex [sinks_below [[$block findBTerm $port_name] getNet]] 0]] \
    BUFx4_ASAP7_75t_SL 10 40
  dict set targets $port_name [leaf_target $port_name 0.9]
  rehang_late_leaves $port_name [dict get $targets $port_name] 10 40 40
  balance_leaves $port_name [dict get $targets $port_name] BUFx2_ASAP7_75t_SL 8 6
}

# Hang the memories' clock gates on the tree early. The SRAM and register-file views are
# typical only and ask 50 ps of hold at every input at FF too, which the clock to output
# of a flop driving the pin (43 to 58 ps at FF) does not cover when the clocks are
# balanced. A goal of 65 ps at SS gave 42 to 58 ps at FF on the placement estimate.
set memory_early 65
foreach item $memory_gates {
  lassign $item gate port_name
  hang_memory_gate $gate $port_name [expr {[dict get $targets $port_name] - $memory_early}] \
    BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL 10 80
}

# Balance the leaves again, since the memories' buffers load the tree
foreach port_name {core_clk mac_clk} {
  rehang_late_leaves $port_name [dict get $targets $port_name] 10 40 40
  balance_leaves $port_name [dict get $targets $port_name] BUFx2_ASAP7_75t_SL 8 3
}
report_clock_skew -setup
report_clock_skew -hold

# Legalize the tree's buffers
set_placement_padding -global -left 1 -right 1
detailed_placement

# Move the tree's drivers off the rails' dead ends, and its heavy ones apart, so that
# each heavy one draws from stacks of its own (flow/feed_cells.tcl), then legalize the
# other cells around them. 10 uW on the slow corner's placement estimate takes in the
# trunk buffers, which draw 15 to 28 uW in sign-off's power.
source [file join [file dirname [info script]] feed_cells.tcl]
estimate_parasitics -placement
set held [feed_cells 10e-6 4.0 8]
foreach inst $held {
  $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

write_db $::env(OUTPUT)
puts "cts: wrote $::env(OUTPUT)"

# Report the tree in the functional mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Report insertion delay and spread at the register clock pins, and each memory's offset
# from the registers' mean, on the placement estimate at SS
foreach port_name {core_clk mac_clk} {
  set arrivals {}
  set memories {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock $port_name] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach item $memory_gates {
    lassign $item gate gate_port
    if {$gate_port eq $port_name} {
      lassign [sinks_below [[$gate findITerm GCLK] getNet]] sinks
      set memory_pin [lindex $sinks 0]
      lappend memories [format "%s/%s %+.1f" [[$memory_pin getInst] getName] [[$memory_pin getMTerm] getName] \
        [expr {[sink_arrival $memory_pin] - $mean}]]
    }
  }
  puts [format "cts: %s insertion delay %.1f to %.1f ps, mean %.1f, spread %.1f ps over %d register clock pins" \
    $port_name [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [llength $arrivals]]
  puts "cts: $port_name memory clock pins from the register mean (ps): [join $memories {, }]"
}
report_worst_slack -max
report_worst_slack -min
report_tns
