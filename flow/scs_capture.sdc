# Reticulum-SCS at-speed capture mode

set clk_period 888.89
source [file join [file dirname [info script]] scs_clocks.sdc]

# Scan mode on, shift off for the capture pulses
# The test protocol holds the core reset inactive from the last shift pulse
# through the capture pulses (the integration notes, section Scan test), so it
# is a constant here. Its paths are timed in shift mode.
set_case_analysis 1 [get_ports tst_scan_mode]
set_case_analysis 0 [get_ports tst_scan_en]
set_case_analysis 1 [get_ports rst_n]

# Samples, configuration and responses, against the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 360 [get_ports {s_valid s_type s_data*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {s_valid s_type s_data*}]
set_output_delay {*}$clk_outside -max 445 [get_ports o_*]
set_output_delay {*}$clk_outside -min 0 [get_ports o_*]
set_output_delay {*}$clk_outside -max 400 [get_ports r_*]
set_output_delay {*}$clk_outside -min 0 [get_ports r_*]

# The scan inputs reach only the SI pins, which nothing captures while the
# scan enable is held low in this mode. The tester holds them still, so they
# keep the scan pins' 5 ns bound and no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports tst_si*]
set_false_path -hold -from [get_ports tst_si*]

source [file join [file dirname [info script]] scs_test_port.sdc]
