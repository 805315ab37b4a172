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
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Cells that repair may not use: the thin xp variants (poor pin access), scan and
# plain flops, latches and clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* DHL* DLL* ICG*}

# Estimate clock wires on M5, whose resistance is close to the tree's real layers,
# in place of the platform's average
set_wire_rc -clock -layer M5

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
# up to 381 ps against the limit of 320 after the clock-tree stage, and the tree builder
# leaves clock gates alone. Done ahead of the tree, so that balancing sees their delay;
# legalization follows the tree.
set upsized 0
foreach inst [$block getInsts] {
  if {![regexp {^ICGx1_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  foreach iterm [$gclk getITerms] {
    if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
      $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$vt]
      incr upsized
      break
    }
  }
}
puts "cts: upsized $upsized memory clock gates to ICGx4"

# Build the trees: SLVT buffers, sinks clustered at the sizes that the builder finds, the
# root nets on the non-default rule
set buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $buffers \
  -sink_clustering_enable \
  -repair_clock_nets -apply_ndr root_only
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Balance the gated branches against the free-running registers
source [file join [file dirname [info script]] balance_gates.tcl]
foreach port_name {core_clk mac_clk} {
  balance_clock $port_name BUFx2_ASAP7_75t_SL 10 6 0.75 40
}
report_clock_skew -setup
report_clock_skew -hold

# Legalize the tree's buffers
set_placement_padding -global -left 1 -right 1
detailed_placement

write_db $::env(OUTPUT)
puts "cts: wrote $::env(OUTPUT)"

# Report the tree in the functional mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max
report_worst_slack -min
report_tns
