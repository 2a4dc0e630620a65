# Reticulum-SCS scan shift mode

set clk_period 10000
source [file join [file dirname [info script]] scs_clocks.sdc]

# Scan mode on; the scan enable is live and timed as a scan pin
set_case_analysis 1 [get_ports tst_scan_mode]

# Every pin on clk is driven and strobed by the tester at the scan pins' budget
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 5000 [get_ports {s_valid s_type s_data* tst_scan_en tst_si*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {s_valid s_type s_data* tst_scan_en tst_si*}]
set_output_delay {*}$clk_outside -max 5000 [get_ports {o_* r_* tst_so*}]
set_output_delay {*}$clk_outside -min 0 [get_ports {o_* r_* tst_so*}]

# In scan mode the core reset bypasses its synchronizer and the tester moves
# it only between shift pulses, so it keeps the scan pins' bound and no hold
# check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

source [file join [file dirname [info script]] scs_test_port.sdc]
