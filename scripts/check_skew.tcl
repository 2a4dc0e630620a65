# Clock skew check over the clk registers

# Skew is the spread of the clock's arrival at the active edge of every
# flip-flop on clk, macros and clock gates left out, at one corner on the
# extracted routed design. Run one session a corner:
#   SKEW_CORNER=SS|TT|FF [SKEW_DB=build/pnr/final.odb] [SKEW_LIMIT=80] <layout tool> check_skew.tcl
# It exits with 1 above the limit.

# Read the settings
set corner [expr {[info exists ::env(SKEW_CORNER)] ? $::env(SKEW_CORNER) : "SS"}]
set database [expr {[info exists ::env(SKEW_DB)] ? $::env(SKEW_DB) : "build/pnr/final.odb"}]
set limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80.0}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
puts "check_skew: $database at $corner, limit $limit ps"

# Read the abstracts and this corner's libraries
# The release dated first is taken where the kit has two of a library.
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

# Time the tree alone
# No derate or uncertainty is set: the check measures the tree as built.
set period 888.89
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]

# Extract the routed wires with the kit's rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Collect the latency of each flip-flop's active edge
# A falling-edge flip-flop is timed from the falling edge at half the period.
set latencies {}
set slew 0.0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master] || [string match ICG* $master]} {
    continue
  }
  if {[regexp {^(SDFL|DFFL)} $master]} {
    set latency [expr {[get_property $pin arrival_max_fall] - $period / 2}]
  } else {
    set latency [get_property $pin arrival_max_rise]
  }
  lappend latencies [list $latency [get_full_name $pin]]
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
if {[llength $latencies] == 0} {
  puts "check_skew: FAIL, no register on clk"
  exit 1
}

# Report the earliest and latest register and the spread
set sorted [lsort -real -index 0 $latencies]
lassign [lindex $sorted 0] earliest earliest_pin
lassign [lindex $sorted end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "check_skew: %d registers, latency %.1f to %.1f ps, largest clock slew %.1f ps" \
  [llength $latencies] $earliest $latest $slew]
puts [format "check_skew: earliest %s, latest %s" $earliest_pin $latest_pin]
if {$skew > $limit} {
  puts [format "check_skew: FAIL, skew %.1f ps at %s over the limit of %.1f ps" $skew $corner $limit]
  exit 1
}
puts [format "check_skew: PASS, skew %.1f ps at %s within %.1f ps" $skew $corner $limit]
