# Scan-enable to scan-out timing of scs

# The path runs from tst_scan_en to each tst_so in shift, on the extracted
# routed design, under the shift constraints. Each of the 16 paths must be
# timed by the constraints' bound, not by the clock, and meet it. Run one
# session a corner:
#   SCAN_OUT_CORNER=SS|FF [SCAN_OUT_DB=build/pnr/final.odb]
#   [SCAN_OUT_SDC=flow/scs_shift.sdc] <layout tool> report_scan_out.tcl

# Read the settings
set corner [expr {[info exists ::env(SCAN_OUT_CORNER)] ? $::env(SCAN_OUT_CORNER) : "SS"}]
set database [expr {[info exists ::env(SCAN_OUT_DB)] ? $::env(SCAN_OUT_DB) : "build/pnr/final.odb"}]
set sdc [expr {[info exists ::env(SCAN_OUT_SDC)] ? $::env(SCAN_OUT_SDC) : "flow/scs_shift.sdc"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
puts "report_scan_out: $database at $corner, constraints $sdc"

set chains 16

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

# Extract the routed wires with the kit's rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Read the shift constraints as signed off, the tree built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Judge the path to each scan output
# A path that no bound times is left out by find_timing_paths or ends at a
# clock check, and either is a fault. The delay runs from the enable's pin to
# the output's pin.
set failures 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port "tst_so\[$chain\]"
  set paths [find_timing_paths -from [get_ports tst_scan_en] -to [get_ports $port] -path_delay max]
  if {![llength $paths]} {
    puts "report_scan_out: $corner $port FAIL, no timed path from tst_scan_en"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  if {![$path is_path_delay]} {
    puts "report_scan_out: $corner $port FAIL, the path from tst_scan_en is timed by the clock, not by a bound"
    incr failures
    continue
  }
  set slack [get_property $path slack]
  set start [get_property [lindex [get_property $path points] 0] arrival]
  set delay [expr {[get_property $path arrival] - $start}]
  set verdict [expr {$slack >= 0 ? "met" : "FAIL"}]
  puts [format "report_scan_out: %s %s delay %.1f ps, slack %.1f ps against the bound, %s" \
    $corner $port $delay $slack $verdict]
  if {$slack < 0} {
    incr failures
  }
}

# Show the worst path in full
report_checks -path_delay max -from [get_ports tst_scan_en] -to [get_ports tst_so*] \
  -format full_clock_expanded -fields {slew cap input_pins} -digits 1

if {$failures} {
  puts "report_scan_out: $corner FAIL, $failures of $chains scan outputs"
  exit 1
}
puts "report_scan_out: $corner PASS, $chains scan outputs within the bound"
