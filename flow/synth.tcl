# NCM engine synthesis

yosys -import

set design $::env(DESIGN)
set kit $::env(KIT)
set out_dir $::env(SYNTH_DIR)
set desc_depth $::env(DESC_DEPTH)
set lib_dir $kit/lib/NLDM

# Unpack the slow-corner Liberty, LVT first
# ABC reads no compressed Liberty, so the flow works from run-time copies.
# Flops, tie cells and buffers come from LVT: it is faster than RVT at SS for
# the 909 ps period, and SLVT is capped at 28% of the cells for leakage.
set vts {L R SL}
set lib_files {}
file mkdir $out_dir/lib
foreach vt $vts {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set source [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
    set copy $out_dir/lib/[file tail $source]
    if {[file extension $source] eq ".gz"} {
      set copy [file rootname $copy]
      exec gzip -dc $source > $copy
    } else {
      file copy -force $source $copy
    }
    lappend lib_files $copy
  }
}
set flop_lib $out_dir/lib/[file tail [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]]
set memory_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib \
                   $lib_dir/fakeregfile_64x64.lib]

# Bar cells that scan or the rows cannot take
# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin, so flops go to DFFHQN,
# which is swapped for SDFH after synthesis. Clock gates come from the RTL only.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read cells and memories as black boxes
foreach lib [concat $lib_files $memory_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Keep every memory, used or not
setattr -mod -set keep 1 =fakeram_256x128 =fakeram_256x64 =fakeregfile_64x64

# Read the RTL at the chosen queue depth
set rtl_files [split [string trim $::env(RTL_FILES)]]
read_slang -D SYNTHESIS --top $design -G DESC_DEPTH=$desc_depth {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Run coarse synthesis and flatten
# The block is signed off flat and its SDC names only ports and leaf cells, so
# no hierarchy is kept. Adders are left to ABC (no full-adder map), and carry
# chains take the Kogge-Stone map, because the kit's FAx1 chains are slow at SS.
synth -top $design -flatten -noabc -run :fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Finish synthesis keeping every single-bit flop
# These are the steps of synth's fine stage. Each opt that sees single-bit flops,
# here and after the renaming, gets -keepdc, so that no flop is tied to its
# constant D or joined to a flop with the same D. Such flops match the RTL only
# after a clock edge, not from any start state, so the rtl check finds RTL
# registers without a partner (in_drain's low byte count bits and out_keep,
# out_reader's slot_bank half bits) and fails every register that reads them.
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
chformal -remove
delete t:\$print

# Name each flop after its register
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge -keepdc

# Map the flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Map the logic for delay
# The target leaves the setup uncertainty (27 ps) and about 100 ps of flop
# clock-to-output and setup at SS out of the 909 ps period.
set abc_target [expr {909 - 27 - 100}]
set abc_constraints $out_dir/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
set lib_args {}
foreach lib $lib_files {
  lappend lib_args -liberty $lib
}
abc -script "+strash;dch;map {D} -B 0.9;topo;stime -c;upsize {D} -c;dnsize {D} -c;stime -p" \
  -D $abc_target -constr $abc_constraints {*}$lib_args {*}$dont_use_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Report and write
tee -o $out_dir/check.rpt check -mapped
tee -o $out_dir/stat.rpt stat {*}$lib_args -liberty [lindex $memory_libs 0] \
  -liberty [lindex $memory_libs 1] -liberty [lindex $memory_libs 2]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.synth.v

# Count cells by threshold voltage
proc count_cells {selection} {
  set result [tee -q -s result.string select -count $selection]
  if {![regexp {(\d+) objects} $result -> count]} {
    error "no count for $selection: $result"
  }
  return $count
}
set total [count_cells t:*]
set lvt [count_cells t:*_ASAP7_75t_L]
set rvt [count_cells t:*_ASAP7_75t_R]
set slvt [count_cells t:*_ASAP7_75t_SL]
set memories [count_cells t:fake*]
set flops [count_cells t:DFF*]
set gates [count_cells t:ICG*]
set handle [open $out_dir/stat.rpt]
set stat [read $handle]
close $handle
if {![regexp {Chip area for module '\\?[^']+': ([0-9.]+)} $stat -> area]} {
  error "no chip area in $out_dir/stat.rpt"
}
set report [open $out_dir/$design.cells.rpt w]
puts $report "design $design DESC_DEPTH=$desc_depth"
puts $report [format "%-20s %8d" "cells (instances)" $total]
puts $report [format "%-20s %8d" "memory macros" $memories]
puts $report [format "%-20s %8d" "flops" $flops]
puts $report [format "%-20s %8d" "clock gates" $gates]
puts $report [format "%-20s %8d %5.1f%%" "LVT cells" $lvt [expr {100.0 * $lvt / $total}]]
puts $report [format "%-20s %8d %5.1f%%" "RVT cells" $rvt [expr {100.0 * $rvt / $total}]]
puts $report [format "%-20s %8d %5.1f%%" "SLVT cells" $slvt [expr {100.0 * $slvt / $total}]]
puts $report [format "%-20s %12.1f um2" "area with macros" $area]
close $report
