# Read-back check of the hand-off views

# Locate the kit and the views
# VIEWS_CHECK is "top" (the abstract and one corner's model under a small
# top, VIEWS_CORNER) or "flat" (the final database at SS, for comparison).
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set results_dir  [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/pnr"}]
set views_dir    [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set check        [expr {[info exists ::env(VIEWS_CHECK)] ? $::env(VIEWS_CHECK) : "top"}]
set corner       [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "SS"}]
set check_dir $views_dir/check
file mkdir $check_dir

# Read the technology, the cells and the block's abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
if {$check eq "top"} {
  read_lef $views_dir/scs.lef
}

# Read one corner's cells
define_corners $corner
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty -corner $corner $lib_dir/fakeram_256x128.lib

# Write the worst setup and hold path of every port to a table
# For an input the figure is the latest (setup) or earliest (hold) arrival at
# the port that just meets; for an output it is the arrival at the port. Both
# count from the ideal clock edge at the block's clk pin, so that the model
# under the top and the flat database give the same figure when they agree.
proc write_port_table {file_name ports} {
  set table [open $file_name w]
  puts $table "# port side figure_ps slack_ps"
  foreach port $ports {
    set name [get_full_name $port]
    foreach side {max min} {
      if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
      } else {
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1]
      }
      if {![llength $paths]} {
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      if {[get_property $port direction] eq "input"} {
        set arrival [get_property [lindex [get_property $path points] 0] arrival]
        set figure [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
      } else {
        set figure [get_property $path arrival]
      }
      puts $table [format "%s %s %.1f %.1f" $name $side $figure $slack]
    }
  }
  close $table
  puts "check_views: port table $file_name"
}

# Time the final database flat, at SS only
# The constraints are the models' copy, read before the tree counts, so that
# port delays count from the clock edge and not from a reference register.
if {$check eq "flat"} {
  read_db $results_dir/final.odb
  read_spef -corner $corner $views_dir/scs_$corner.spef
  read_sdc $views_dir/model_sdc/scs_func.sdc
  set_propagated_clock [all_clocks]
  set ports [get_ports {s_* o_* r_*}]
  write_port_table $check_dir/ports_flat_$corner.txt $ports
  exit
}

# Check the abstract
# The block must carry its signal pins, the supply pins on M9, and no M7
# blockage within 0.048 um of a reserved track's centre.
set master [[ord::get_db] findMaster scs]
if {$master eq "NULL"} {
  error "check_views: the abstract has no macro scs"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set signal_pins 0
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    puts "check_views: supply pin [$mterm getName] $type on [lsort -unique $layers], [llength $layers] shapes"
  } else {
    incr signal_pins
  }
}
puts [format "check_views: abstract %.3f x %.3f um, %d signal pins" \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] $signal_pins]
set width [expr {double([$master getWidth]) / $dbu}]
set blocked 0
set open 0
for {set x 0.016} {$x < $width} {set x [expr {$x + 0.192}]} {
  set low [expr {round(($x - 0.048) * $dbu)}]
  set high [expr {round(($x + 0.048) * $dbu)}]
  set hit 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M7" && [$box xMin] < $high && [$box xMax] > $low} {
      set hit 1
      break
    }
  }
  if {$hit} {
    incr blocked
  } else {
    incr open
  }
}
puts "check_views: reserved M7 tracks, $open open and $blocked blocked in the abstract"

# Write a small top around the block
# Every block pin is a top port, except s_valid and o_valid, which meet two
# flip-flops of the top: one launches into the block, one captures from it.
set buses [dict create]
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set name [$mterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set width_now [expr {[dict exists $buses $base] ? [lindex [dict get $buses $base] 0] : 0}]
    dict set buses $base [list [expr {max($width_now, $bit + 1)}] [$mterm getIoType]]
  } else {
    dict set buses $name [list 0 [$mterm getIoType]]
  }
}
set top [open $check_dir/views_top.v w]
set ports [lsearch -all -inline -not -regexp [dict keys $buses] {^(s_valid|o_valid)$}]
puts $top "module views_top ([join [concat $ports launch_d capture_qn] {, }]);"
dict for {name info} $buses {
  if {$name in {s_valid o_valid}} {
    continue
  }
  lassign $info bits direction
  set range [expr {$bits > 0 ? "\[[expr {$bits - 1}]:0\] " : ""}]
  puts $top "  [expr {$direction eq "INPUT" ? "input" : "output"}] $range$name;"
}
puts $top "  input launch_d;"
puts $top "  output capture_qn;"
puts $top "  wire launch_qn;"
puts $top "  wire block_valid;"
puts $top "  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(launch_d), .QN(launch_qn));"
set connections [lmap name [dict keys $buses] {
  expr {$name eq "s_valid" ? ".s_valid(launch_qn)" : $name eq "o_valid" ? ".o_valid(block_valid)" : ".$name\($name\)"}
}]
puts $top "  scs u_scs ([join $connections {, }]);"
puts $top "  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(block_valid), .QN(capture_qn));"
puts $top "endmodule"
close $top

# Read the model and link the top
read_liberty -corner $corner $views_dir/scs_$corner.lib
read_verilog $check_dir/views_top.v
link_design views_top

# Constrain the top as the block was signed off
# The model's clock-to-output arcs are written without the block's 5% derate,
# while its setup and hold arcs carry it, so the top sets the same derate on
# cell delays; it does not touch the check arcs.
create_clock -name clk -period 888.89 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tst_tck]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_input_delay -clock clk -max 360 [get_ports {s_type s_data*}]
set_input_delay -clock clk -min 0 [get_ports {s_type s_data*}]
set_output_delay -clock clk -max 445 [get_ports o_*]
set_output_delay -clock clk -min 0 [get_ports o_*]
set_output_delay -clock clk -max 400 [get_ports r_*]
set_output_delay -clock clk -min 0 [get_ports r_*]
set_load 4 [get_ports {o_* r_*}]
set_case_analysis 0 [get_ports {tst_scan_mode tst_scan_en}]

# Time the register paths into and out of the block
foreach {label through to} [list into_block [get_pins launch/QN] [get_pins u_scs/s_valid] \
                                 from_block [get_pins u_scs/o_valid] [get_pins capture/D]] {
  foreach side {max min} {
    set path [lindex [find_timing_paths -through $through -to $to -path_delay $side] 0]
    if {$path eq ""} {
      error "check_views: no $side path $label at $corner"
    }
    puts [format "check_views: %s %s %s slack %.1f ps, arrival %.1f ps" $corner $label \
      [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack] [get_property $path arrival]]
  }
}
report_checks -through [get_pins launch/QN] -to [get_pins u_scs/s_valid] -format full_clock_expanded -digits 1
report_checks -through [get_pins u_scs/o_valid] -to [get_pins capture/D] -format full_clock_expanded -digits 1

# Write the port table of the model
write_port_table $check_dir/ports_model_$corner.txt [get_ports {s_* o_* r_*}]

# Compare the model with the flat database at SS
# The flat table comes from the session with VIEWS_CHECK=flat, run first.
set flat_table $check_dir/ports_flat_$corner.txt
if {$corner ne "SS" || ![file exists $flat_table]} {
  exit
}
proc read_port_table {file_name} {
  set figures [dict create]
  set table [open $file_name]
  foreach line [split [read -nonewline $table] "\n"] {
    if {![string match "#*" $line]} {
      lassign $line port side figure
      dict set figures "$port $side" $figure
    }
  }
  close $table
  return $figures
}
set flat [read_port_table $flat_table]
set model [read_port_table $check_dir/ports_model_$corner.txt]

# Find the largest difference by kind of arc
# Positive means the model is later than the flat timing.
set worst [dict create]
dict for {key flat_figure} $flat {
  lassign $key port side
  if {![dict exists $model $key]} {
    puts "check_views: $port $side is timed flat but not in the model"
    continue
  }
  set kind "[expr {[string match s_* $port] ? "input" : "output"}] $side"
  set difference [expr {[dict get $model $key] - $flat_figure}]
  if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
    dict set worst $kind [list $difference $port $flat_figure [dict get $model $key]]
  }
}
dict for {kind entry} $worst {
  lassign $entry difference port flat_figure model_figure
  puts [format "check_views: %-10s largest difference %+6.1f ps at %s (flat %.1f ps, model %.1f ps)" \
    $kind $difference $port $flat_figure $model_figure]
}
