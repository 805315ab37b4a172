# Netlist for the scan shift simulation

read_db $::env(SCAN_DATABASE)

# Leave out cells with supply pins only (taps, fillers, decaps), which have no logic model
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "write_netlist: leaving out [llength $physical] supply-only masters"

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "write_netlist: wrote $::env(SCAN_NETLIST)"
