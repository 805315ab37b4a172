# Placement constraints

# Set the functional periods and port budgets (ps)
set core_period 909
set mac_period 2560
set usb_delay 410
set mac_delay 1020

# Leave the test controls free
# Unlike the functional mode, scan_en and test_mode are not held here, so that repair
# buffers their nets and shift paths are timed; the sign-off modes hold them by case analysis.

# Read the clocks, ports and exceptions
source [file join [file dirname [info script]] .. constraints common.sdc]

# Leave out scan_en's setup
# scan_en changes only between scan shift and capture, at the tester's 100 MHz, and the sign-off
# modes hold it by case analysis (0 in func, 1 in shift), so its setup at the functional period
# is no requirement. Its hold, and the scan paths into SI, stay timed here so that repair
# covers them.
set_false_path -setup -through [get_ports scan_en]
