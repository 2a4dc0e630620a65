# Reticulum-SCS test access port and asynchronous inputs

# TAP inputs against tck
set tck_outside [at_mean_arrival tck]
set_input_delay {*}$tck_outside -max 10000 [get_ports {tst_tms tst_tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tst_tms tst_tdi}]

# TDO and its enable leave on the falling edge of TCK, where the chip's
# retiming register also takes them, so the budget counts from that edge.
set_output_delay {*}$tck_outside -clock_fall -max 10000 [get_ports {tst_tdo tst_tdo_en}]
set_output_delay {*}$tck_outside -clock_fall -min 0 [get_ports {tst_tdo tst_tdo_en}]

# BIST start, done and fail flags cross between tck and clk through
# synchronizers, so only a bound of one core period is kept on them.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]

# Hold has no meaning across the asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# The test reset is asynchronous to tck, so it keeps a bound of one TCK
# half period and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports tst_trst_n]
set_false_path -hold -from [get_ports tst_trst_n]
