# TCK-to-TDO delay of scs

# The delay runs from the falling edge of tst_tck at its pin to tst_tdo and
# tst_tdo_en at their pins, on the extracted routed design, with the port
# load and input driver of the specification. Run one session a corner:
#   TDO_CORNER=SS|FF [TDO_DB=build/pnr/final.odb] <layout tool> report_tdo.tcl

# Read the settings
set corner [expr {[info exists ::env(TDO_CORNER)] ? $::env(TDO_CORNER) : "SS"}]
set database [expr {[info exists ::env(TDO_DB)] ? $::env(TDO_DB) : "build/pnr/final.odb"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
puts "report_tdo: $database at $corner"

# Read the abstracts and this corner's libraries
# One corner a session, so that no clock latency mixes corners.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $database

# Clock the test port, its tree as built
# Times are in ps and loads in fF, as the kit's libraries give them.
set period 20000.0
create_clock -name tck -period $period [get_ports tst_tck]
set_propagated_clock [get_clocks tck]

# Apply the port driver and load of the specification
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports tst_tck]
set_load 4.0 [get_ports {tst_tdo tst_tdo_en}]

# Apply the specification's 5% OCV, so that max and min bound the delay
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Put a zero output delay on the falling edge, so that each path starts there
set_output_delay 0 -clock tck -clock_fall [get_ports {tst_tdo tst_tdo_en}]

# Extract the routed wires with the kit's rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Report the slowest and fastest path to each output
# The falling edge stands at half the period, so the delay is the arrival
# at the pin less that half period.
foreach port {tst_tdo tst_tdo_en} {
  foreach delay {max min} {
    report_checks -path_delay $delay -to [get_ports $port] -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 1
    set path [lindex [find_timing_paths -path_delay $delay -to [get_ports $port]] 0]
    set arrival [get_property $path arrival]
    puts [format "report_tdo: %s %s %s delay %.1f ps" $corner $port $delay [expr {$arrival - $period / 2}]]
  }
}
