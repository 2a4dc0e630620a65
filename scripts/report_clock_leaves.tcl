# Clock leaf loads

# A leaf is a clock net that drives the clock pin of a flip-flop, latch or
# SRAM. Run one session a corner on an extracted routed database:
#   LEAVES_CORNER=SS|TT|FF LEAVES_DB=X.odb LEAVES_OUT=leaves.txt <layout tool> report_clock_leaves.tcl
# LEAVES_NETS, a file of net names, limits the table to those nets; a net
# that the layout lacks is written as absent. Every synchronizer's clock pin
# follows the table.
set corner $::env(LEAVES_CORNER)
set database $::env(LEAVES_DB)
set out_path $::env(LEAVES_OUT)
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
puts "report_clock_leaves: $database at $corner"

# Read the abstracts and this corner's libraries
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the tree as built
create_clock -name clk -period 888.89 [get_ports clk]
set_propagated_clock [get_clocks clk]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set scene [sta::cmd_scene]

# Read the nets asked for
set wanted {}
if {[info exists ::env(LEAVES_NETS)] && $::env(LEAVES_NETS) ne ""} {
  set file [open $::env(LEAVES_NETS)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      lappend wanted [lindex $line 0]
    }
  }
  close $file
}

# Find the leaves, or the nets asked for
# A net asked for may be any clock net, such as one that feeds leaf
# buffers; one that this layout lacks is written as absent.
set leaves [dict create]
set absent {}
if {[llength $wanted] > 0} {
  foreach name $wanted {
    if {[$block findNet $name] eq "NULL"} {
      lappend absent $name
    } else {
      dict set leaves $name 1
    }
  }
} else {
  foreach pin [all_registers -clock clk -clock_pins] {
    set net [get_nets -of_objects $pin]
    if {$net ne ""} {
      dict set leaves [get_full_name $net] 1
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
    dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
  }
}
if {[dict size $leaves] == 0} {
  puts "report_clock_leaves: FAIL, no clock leaf found"
  exit 1
}

# Measure each leaf
# Insertion delay is the rising clock's arrival at the sink pins.
set rows {}
foreach name [lsort [dict keys $leaves]] {
  if {[llength $wanted] > 0 && $name ni $wanted} {
    continue
  }
  set net [get_nets $name]
  set driver ""
  set sinks 0
  set slew 0.0
  set earliest 1e9
  set latest -1e9
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver [get_full_name $pin]
      continue
    }
    incr sinks
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  set driver_inst [$block findInst [lindex [split $driver /] 0]]
  set master [expr {$driver_inst eq "NULL" ? "port" : [[$driver_inst getMaster] getName]}]
  lassign [expr {$driver_inst eq "NULL" ? {0 0} : [$driver_inst getLocation]}] x y
  lappend rows [format "%-40s %-22s %7.1f %7.1f %5d %7.2f %7.2f %7.2f %6.1f %6.1f %6.1f" $name $master \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $sinks \
    [expr {[$net pin_capacitance $scene max] * 1e15}] [expr {[$net wire_capacitance $scene max] * 1e15}] \
    [expr {[$net capacitance $scene max] * 1e15}] $slew $earliest $latest]
}

# Measure the synchronizers' own clock pins
# A synchronizer is a register on clk of an instance whose name ends in
# _sync, the synchronizer modules of the RTL.
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {(^|\.)[A-Za-z0-9_]*_sync\.} $name]} {
    lappend sinks [format "sink %-50s %6.1f %6.1f %6.1f" [string map {\\ ""} $name] \
      [get_property $pin slew_max] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
if {[llength $sinks] == 0} {
  puts "report_clock_leaves: FAIL, no synchronizer on clk"
  exit 1
}

# Write the table
set file [open $out_path w]
puts $file "# Clock leaves of $database at $corner, written by scripts/report_clock_leaves.tcl"
puts $file "# net driver x_um y_um sinks pin_fF wire_fF total_fF slew_ps insertion_min_ps insertion_max_ps"
foreach row $rows {
  puts $file $row
}
foreach name $absent {
  puts $file "absent $name"
}
puts $file "# sink pin slew_ps arrival_min_ps arrival_max_ps, for each synchronizer"
foreach row $sinks {
  puts $file $row
}
close $file
puts "report_clock_leaves: [llength $rows] nets, [llength $absent] absent, [llength $sinks] synchronizers written to $out_path"
