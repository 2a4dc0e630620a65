# Latch hold paths of scs

# Worst hold path into a latch by mode, at one corner, on the extracted
# routed design, with the clock paths expanded. Run one session a corner:
#   LATCH_CORNER=SS|TT|FF LATCH_DB=X.odb [LATCH_NAMES="latch ..."] <layout tool> report_latch_hold.tcl
# LATCH_NAMES adds the worst hold path into each latch named, so that two
# layouts can be compared at the same check. LATCH_MIN_PS is the least
# slack that the worst latch may have. It exits with 1 if no latch is timed
# or the worst latch's slack is below LATCH_MIN_PS.
set corner $::env(LATCH_CORNER)
set database $::env(LATCH_DB)
set names [expr {[info exists ::env(LATCH_NAMES)] ? $::env(LATCH_NAMES) : ""}]
set min_slack [expr {[info exists ::env(LATCH_MIN_PS)] ? $::env(LATCH_MIN_PS) : ""}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "flow"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
puts "report_latch_hold: $database at $corner"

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
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Report one hold path into latch pins, the worst over the modes
proc report_worst {label pins} {
  global modes
  set worst ""
  foreach mode $modes {
    set path [lindex [find_timing_paths -scenes $mode -path_delay min -to $pins -group_path_count 1] 0]
    if {$path ne "" && ($worst eq "" || [get_property $path slack] < [lindex $worst 1])} {
      set worst [list $mode [get_property $path slack]]
    }
  }
  if {$worst eq ""} {
    puts "report_latch_hold: FAIL, no hold path into $label"
    return 1
  }
  set mode [lindex $worst 0]
  set ::worst_slack_ps [lindex $worst 1]
  set path [lindex [find_timing_paths -scenes $mode -path_delay min -to $pins -group_path_count 1] 0]
  puts [format "report_latch_hold: %s, %s: slack %.1f ps, data arrival %.1f ps, required %.1f ps, endpoint %s, from %s" \
    $label $mode [get_property $path slack] [get_property $path arrival] [get_property $path required] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  report_checks -scenes $mode -path_delay min -to $pins -format full_clock_expanded -digits 1
  return 0
}

# Report the worst latch, then each latch named
set latch_pins [get_pins -of_objects [get_cells -filter "ref_name =~ DLL*"] -filter "name == D"]
puts "report_latch_hold: [llength $latch_pins] latch data pins"
set status [report_worst "every latch" $latch_pins]
if {$status == 0 && $min_slack ne ""} {
  if {$::worst_slack_ps < $min_slack} {
    puts [format "report_latch_hold: FAIL, worst latch hold %.1f ps at %s below the limit of %.1f ps" \
      $::worst_slack_ps $corner $min_slack]
    set status 1
  } else {
    puts [format "report_latch_hold: PASS, worst latch hold %.1f ps at %s within the limit of %.1f ps" \
      $::worst_slack_ps $corner $min_slack]
  }
}
foreach name $names {
  set pins [get_pins -quiet $name/D]
  if {[llength $pins] == 0} {
    puts "report_latch_hold: FAIL, no latch $name"
    set status 1
    continue
  }
  set status [expr {[report_worst $name $pins] || $status}]
}
exit $status
