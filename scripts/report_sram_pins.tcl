# SRAM pin slack of scs

# Worst setup and hold slack at the map macros' pins, by mode, at one corner,
# on the extracted routed design with every mode's own constraints. Run one
# session a corner:
#   SRAM_CORNER=SS|TT|FF [SRAM_DB=build/pnr/final.odb] [SDC_DIR=flow] <layout tool> report_sram_pins.tcl
# It exits with 1 if a pin group has no timed path or a negative slack.

# Read the settings
set corner [expr {[info exists ::env(SRAM_CORNER)] ? $::env(SRAM_CORNER) : "SS"}]
set database [expr {[info exists ::env(SRAM_DB)] ? $::env(SRAM_DB) : "build/pnr/final.odb"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "flow"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
puts "report_sram_pins: $database at $corner, constraints from $sdc_dir"

# Read the abstracts and this corner's libraries
# One corner a session, so that no clock latency mixes corners. The macro
# has one typical view, which every corner takes under its derate.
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
set libraries [lmap library [get_libs *] {get_name $library}]

# Read every mode's constraints with the tree as built
set modes {func shift capture mbist}
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  read_sdc $sdc_dir/scs_$mode.sdc
  set_propagated_clock [all_clocks]
  define_scene $mode -mode $mode -liberty $libraries
}
set_mode func

# Extract the routed wires with the kit's rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Group the macro pins
set macros [get_cells -filter "ref_name == fakeram_256x128"]
puts "report_sram_pins: [llength $macros] macros"
if {[llength $macros] != 8} {
  puts "report_sram_pins: FAIL, expected 8 macros"
  exit 1
}
set groups [dict create]
foreach pattern {addr_in wd_in we_in ce_in} {
  dict set groups $pattern [get_pins -of_objects $macros -filter "name =~ ${pattern}*"]
}
set read_pins [get_pins -of_objects $macros -filter "name =~ rd_out*"]

# Report the worst path of each group, mode and side
# Input pins are endpoints; read data is timed through rd_out to the
# capture flip-flops. In shift and capture the scan enable and the observe
# multiplexer block rd_out by case analysis, so read data is timed only in
# func and mbist. Any other group with no timed path fails the report.
set status 0
puts [format "report_sram_pins: %-8s %-8s %-6s %9s  %s" corner mode group "slack ps" "endpoint"]
foreach mode $modes {
  foreach side {max min} {
    set names [dict keys $groups]
    if {$mode in {func mbist}} {
      lappend names rd_out
    }
    foreach name $names {
      if {$name eq "rd_out"} {
        set paths [find_timing_paths -scenes $mode -path_delay $side -through $read_pins -group_path_count 1]
      } else {
        set paths [find_timing_paths -scenes $mode -path_delay $side -to [dict get $groups $name] -group_path_count 1]
      }
      set label [expr {$side eq "max" ? "setup" : "hold"}]
      if {[llength $paths] == 0} {
        puts [format "report_sram_pins: %-8s %-8s %-6s %9s  %s" $corner $mode $name "none" "$label: no timed path"]
        set status 1
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      puts [format "report_sram_pins: %-8s %-8s %-6s %9.1f  %s %s" $corner $mode $name $slack $label $endpoint]
      if {$slack < 0} {
        set status 1
      }
    }
  }
}

# Show the worst hold path into an address pin in full
report_checks -scenes func -path_delay min -to [dict get $groups addr_in] -format full_clock_expanded -digits 1

if {$status} {
  puts "report_sram_pins: FAIL"
  exit 1
}
puts "report_sram_pins: PASS"
