# Fill, then the final database, DEF and netlist

read_db $::env(INPUT)
source [file join [file dirname [info script]] read_libs.tcl]
set block [ord::get_db_block]

# Fill the empty sites of the rows with filler cells, which carry only the rails; each
# threshold flavor has its own, since the placer keeps implants apart (DPL-0050)
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# Stop on a supply pin without a net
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
  error "finish: $floating supply pins without a net"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog -remove_cells {FILLER* TAPCELL*} [file rootname $::env(OUTPUT)].v
puts "finish: wrote $::env(OUTPUT)"
