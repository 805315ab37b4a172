# Hold at the SRAM inputs at FF, extracted

read_db $::env(INPUT)
source [file join [file dirname [info script]] read_corners.tcl]
set block [ord::get_db_block]
# Parasitics before the constraints, as sign-off reads them
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Collect the macros' data inputs
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![regexp {clk} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
if {[llength $pins] == 0} {
  error "macro_hold: no macro input pins found"
}

# Walk the worst hold path into each pin and count the hold cells on it
set count 0
set failing 0
set worst ""
set with_cells 0
set hold_cells 0
foreach path_end [find_timing_paths -to $pins -path_delay min -corner fast -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  incr count
  set slack [get_property $path_end slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0} {
    incr failing
  }
  set cells 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin direction] eq "output" && [regexp {^HB} [get_property $cell ref_name]]} {
      incr cells
    }
  }
  if {$cells > 0} {
    incr with_cells
    incr hold_cells $cells
  }
}
if {$count != [llength $pins]} {
  puts "macro_hold: [expr {[llength $pins] - $count}] of [llength $pins] macro inputs have no hold path"
}
puts [format "macro_hold: %d macro inputs timed at FF, worst hold slack %.1f ps, %d below 0, %d hold cells on the paths into %d of them" \
  $count $worst $failing $hold_cells $with_cells]
