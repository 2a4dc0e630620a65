# Reticulum-SCS scan shift mode

set clk_period 10000
source [file join [file dirname [info script]] scs_clocks.sdc]

# Scan mode on; the scan enable is live and timed as a scan pin
set_case_analysis 1 [get_ports tst_scan_mode]

# Every pin on clk is driven and strobed by the tester at the scan pins' budget
# In scan mode the core reset bypasses its synchronizer and reaches every
# synchronous reset and clock-gate enable directly, so it is a tester input
# on clk like the scan pins, with its hold check kept.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 5000 [get_ports {s_valid s_type s_data* tst_scan_en tst_si* rst_n}]
set_input_delay {*}$clk_outside -min 0 [get_ports {s_valid s_type s_data* tst_scan_en tst_si* rst_n}]
set_output_delay {*}$clk_outside -max 5000 [get_ports {o_* r_* tst_so*}]
set_output_delay {*}$clk_outside -min 0 [get_ports {o_* r_* tst_so*}]

# tst_scan_en reaches tst_so through the gates that hold the outputs low
# outside shift. The tester raises the enable at the start of the first
# unload cycle and strobes tst_so 4 ns later, so the first unload bit of each
# chain crosses this path. The block takes 2 ns of that window, half of it, as
# the scan pins take half the tester cycle. The enable's input delay and the
# outputs' output delay stay on the path, so the bound adds both 5 ns budgets.
# The enable's arrival also carries the mean clock arrival of its budget, and
# the bound keeps the setup uncertainty, so the block's own delay is held to
# 2 ns less both.
set_max_delay [expr {5000 + 2000 + 5000}] -from [get_ports tst_scan_en] -to [get_ports tst_so*]

source [file join [file dirname [info script]] scs_test_port.sdc]
