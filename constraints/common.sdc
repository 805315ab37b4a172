# Clocks and ports

# Read by func.sdc and shift.sdc after they set core_period, mac_period,
# usb_delay and mac_delay. Times are in ps and capacitances in fF.

# Create the clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name mac_clk -period $mac_period [get_ports mac_clk]

# Set the uncertainties
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 78 [get_clocks mac_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk mac_clk}]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Add on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories further
# The SRAM and register-file views exist at the typical corner only, so they carry 10%.
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# Model the outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mac_outside [at_mean_arrival mac_clk]

# USB streams on core_clk
set usb_inputs [get_ports -filter "direction == input" {usb_in_* usb_out_*}]
set usb_outputs [get_ports -filter "direction == output" {usb_in_* usb_out_*}]
set_input_delay {*}$core_outside -max $usb_delay $usb_inputs
set_input_delay {*}$core_outside -min 0 $usb_inputs
set_output_delay {*}$core_outside -max $usb_delay $usb_outputs
set_output_delay {*}$core_outside -min 0 $usb_outputs

# MAC streams on mac_clk
set mac_inputs [get_ports -filter "direction == input" {mac_rx_* mac_tx_*}]
set mac_outputs [get_ports -filter "direction == output" {mac_rx_* mac_tx_*}]
set_input_delay {*}$mac_outside -max $mac_delay $mac_inputs
set_input_delay {*}$mac_outside -min 0 $mac_inputs
set_output_delay {*}$mac_outside -max $mac_delay $mac_outputs
set_output_delay {*}$mac_outside -min 0 $mac_outputs

# Scan chains 0 to 13 on core_clk
set core_chains {}
for {set chain 0} {$chain < 14} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports -filter "direction == input" $core_chains]
set core_scan_outputs [get_ports -filter "direction == output" $core_chains]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Scan chains 14 and 15 on mac_clk
set mac_chains {scan_in[14] scan_in[15] scan_out[14] scan_out[15]}
set mac_scan_inputs [get_ports -filter "direction == input" $mac_chains]
set mac_scan_outputs [get_ports -filter "direction == output" $mac_chains]
set_input_delay {*}$mac_outside -max [expr {0.4 * $mac_period}] $mac_scan_inputs
set_input_delay {*}$mac_outside -min 0 $mac_scan_inputs
set_output_delay {*}$mac_outside -max [expr {0.4 * $mac_period}] $mac_scan_outputs
set_output_delay {*}$mac_outside -min 0 $mac_scan_outputs

# Test controls on core_clk
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

# Bound the reset inputs
# core_rst_n and mac_rst_n are asserted asynchronously and enter each domain through
# ncm_reset_sync, so they get a bound in place of a port budget: one core_clk period,
# within which the first synchronizer stage must settle.
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n mac_rst_n}]
# The reset synchronizers resolve any arrival time, so the reset inputs carry no hold check.
set_false_path -hold -from [get_ports {core_rst_n mac_rst_n}]

# Bound the clock crossings
# The clocks are asynchronous and meet only in rx_fifo and tx_fifo: Gray pointers into ncm_sync
# and FIFO words read after their pointer has crossed. Each must settle within one core_clk period.
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mac_clk]
# The same bound holds for the pointers and words that cross from the MAC side.
set_max_delay 900 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks core_clk]
# A crossing has no fixed phase, so hold is left to the synchronizers and the FIFO protocol.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]
# The same holds for crossings from the MAC side.
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]
