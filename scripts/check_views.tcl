# Read-back check of the hand-off views

# Locate the kit and the views
# VIEWS_CHECK is "abstract" (the abstract against the die and the netlist),
# "flat" (the final database at one corner, for comparison) or "top" (one
# corner's model under a small top). VIEWS_MODE names the constraints of the
# flat timing and of the model: func or shift. VIEWS_CLK_PERIOD is the clk
# period of func in ps, for a speed grade.
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set results_dir  [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/pnr"}]
set views_dir    [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set check        [expr {[info exists ::env(VIEWS_CHECK)] ? $::env(VIEWS_CHECK) : "top"}]
set corner       [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "SS"}]
set mode         [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]
set clk_period   [expr {[info exists ::env(VIEWS_CLK_PERIOD)] ? $::env(VIEWS_CLK_PERIOD) : 888.89}]
set check_dir $views_dir/check
file mkdir $check_dir
if {$check ni {abstract flat top} || $mode ni {func shift}} {
  error "check_views: VIEWS_CHECK $check or VIEWS_MODE $mode unknown"
}
set label [expr {$check eq "abstract" ? "abstract" : "$corner $mode"}]

# Model against flat timing, largest difference allowed at a port
# The model's tables are interpolated between slew and load points, which
# moved figures by up to 1 ps; anything beyond 2 ps is a fault of the model.
set tolerance 2.0

# Reserved M7 tracks of the top, and the clearance kept from each centre
set track_offset 0.016
set track_step 0.192
set track_clearance 0.048

# Collect faults, and end the session with the verdict
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "check_views: $::label FAIL $text"
}
proc finish {} {
  if {[llength $::failures]} {
    puts "check_views: $::label FAIL, [llength $::failures] faults"
    exit 1
  }
  puts "check_views: $::label PASS"
  exit 0
}

# Ports of each mode that the port table compares
# Every one must show a setup and a hold figure in the flat timing and under
# the model.
set compared_ports(func) {s_* o_* r_* tst_tms tst_tdi tst_tdo tst_tdo_en}
set compared_ports(shift) {s_* o_* r_* rst_n tst_si* tst_so* tst_scan_en tst_tms tst_tdi tst_tdo tst_tdo_en}

# Resets that keep only a maximum delay in each mode, with its bound in ps
# The block's constraints ignore the clock latency on these bounds, while
# the models hold each as a setup arc at the clock pin with the block's
# clock tree inside. Both sides are therefore compared with the latency
# counted; the figure of the block's own form is printed and not judged.
set reset_bounds(func) [list rst_n $clk_period tst_trst_n 10000]
set reset_bounds(shift) {tst_trst_n 10000}
proc bound_resets {bounds form} {
  foreach {port bound} $bounds {
    unset_path_exceptions -from [get_ports $port]
    if {$form eq "block"} {
      set_max_delay $bound -ignore_clock_latency -from [get_ports $port]
    } else {
      set_max_delay $bound -from [get_ports $port]
    }
    set_false_path -hold -from [get_ports $port]
  }
}

# Read the technology, the cells and, for the top, the block's abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
if {$check ne "flat"} {
  read_lef $views_dir/scs.lef
}

# Read the ports of the netlist view, bit by bit
proc netlist_ports {path} {
  set ports [dict create]
  set netlist [open $path]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
      if {$high eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    }
  }
  close $netlist
  return $ports
}
set ports_of_netlist [netlist_ports $views_dir/scs.v]
if {[dict size $ports_of_netlist] == 0} {
  error "check_views: no ports in $views_dir/scs.v"
}

# Check the abstract against the die and the netlist
# The die comes from the final DEF, whose DIEAREA the floorplan fixed; every
# reserved track within it must be open in the abstract.
if {$check eq "abstract"} {
  set master [[ord::get_db] findMaster scs]
  if {$master eq "NULL"} {
    error "check_views: the abstract has no macro scs"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Read the die from the DEF header
  set def [open $results_dir/final.def]
  set die ""
  while {[gets $def line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
      break
    }
  }
  close $def
  if {$die eq ""} {
    error "check_views: no DIEAREA in $results_dir/final.def"
  }
  lassign $die die_width die_height
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  puts [format "check_views: abstract %.3f x %.3f um, die in the DEF %.3f x %.3f um" $width $height $die_width $die_height]
  if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
    fail "abstract size differs from the die"
  }

  # Find the bus phase of each orientation, modulo the track step
  # The open tracks lie at x = 0.016 + 0.192 k um in R0 and MX. Mirrored
  # about the y axis, the last of them sets the phase, which equals the R0
  # phase only where the width less twice the offset is a multiple of the
  # step. The number of tracks comes from the die of the DEF.
  set step [expr {round($track_step * $dbu)}]
  set offset [expr {round($track_offset * $dbu)}]
  set expected [expr {(round($die_width * $dbu) - $offset - 1) / $step + 1}]
  set width_dbu [$master getWidth]
  set last [expr {$offset + (($width_dbu - $offset - 1) / $step) * $step}]
  set mirrored [expr {($width_dbu - $last) % $step}]
  set phases [dict create R0 $offset MX $offset MY $mirrored R180 $mirrored]
  puts [format "check_views: abstract has %d reserved M7 tracks, bus phase %.3f um in R0 and MX, %.3f um in MY and R180 (modulo %.3f um)" \
    $expected [expr {double($offset) / $dbu}] [expr {double($mirrored) / $dbu}] $track_step]

  # Count the bus tracks that cross a placed block, and list the blocked ones
  # A track is blocked when an M7 shape of the abstract comes within the
  # clearance of its centre. The shapes are merged as the tracks are swept.
  proc bus_crossings {instance bus_offset step half_width clearance} {
    set transform [$instance getTransform]
    set spans {}
    foreach box [[$instance getMaster] getObstructions] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        lappend spans [list [$rect xMin] [$rect xMax]]
      }
    }
    set spans [lsort -integer -index 0 $spans]
    set low [[$instance getBBox] xMin]
    set high [[$instance getBBox] xMax]
    set reach [expr {$low - $half_width - $clearance}]
    set index 0
    set count 0
    set blocked {}
    set centre [expr {$bus_offset + (($low - $half_width - $bus_offset) / $step + 1) * $step}]
    for {} {$centre - $half_width < $high} {incr centre $step} {
      while {$index < [llength $spans] && [lindex $spans $index 0] < $centre + $clearance} {
        set reach [expr {max($reach, [lindex $spans $index 1])}]
        incr index
      }
      incr count
      if {$reach > $centre - $clearance} {
        lappend blocked $centre
      }
    }
    return [list $count $blocked]
  }

  # Place the abstract under a test top, in each orientation
  # The top's sample buses run on every third M7 track from its own origin,
  # as the floorplan reserves them. Each orientation is placed at its bus
  # phase, where every crossing must be clear, and 0.064 and 0.128 um off
  # it, where every crossing must be blocked.
  set top [odb::dbBlock_create [odb::dbChip_create [ord::get_db]] views_top]
  set base [expr {100 * $step}]
  $top setDieArea [odb::new_Rect 0 0 [expr {2 * $base + $width_dbu}] [expr {2 * $base + [$master getHeight]}]]
  set instance [odb::dbInst_create $top $master u_scs]
  set half_width [expr {[[[ord::get_db_tech] findLayer M7] getWidth] / 2}]
  set clearance [expr {round($track_clearance * $dbu)}]
  foreach orientation {R0 MX MY R180} {
    set phase [dict get $phases $orientation]
    foreach shift {0 1 2} {
      set location [expr {$base + ($offset - $phase) % $step + $shift * $step / 3}]
      $instance setOrient $orientation
      $instance setLocation $location $base
      lassign [bus_crossings $instance $offset $step $half_width $clearance] count blocked
      set clear [expr {$count - [llength $blocked]}]
      set place [format "%s at x = %.3f um, %s" $orientation [expr {double($location) / $dbu}] \
        [expr {$shift == 0 ? "on the bus phase" : [format "%.3f um off the bus phase" [expr {double($shift * $step / 3) / $dbu}]]}]]
      puts "check_views: abstract $place, $count bus tracks cross, $clear clear, [llength $blocked] blocked"
      if {$shift == 0} {
        foreach centre [lrange $blocked 0 4] {
          set x [expr {$orientation in {R0 MX} ? $centre - $location : $location + $width_dbu - $centre}]
          fail [format "%s: bus track at x = %.3f um of the block is blocked" $place [expr {double($x) / $dbu}]]
        }
        if {$clear != $expected} {
          fail "$place: $clear bus tracks clear, $expected expected"
        }
      } elseif {$clear > 0} {
        fail "$place: $clear bus tracks clear, the abstract must block every one"
      }
    }
  }

  # Compare the pins with the netlist's ports
  set signal_pins [dict create]
  set supplies {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      set layers [lsort -unique $layers]
      puts "check_views: supply pin [$mterm getName] $type on [join $layers]"
      if {$layers ne "M9"} {
        fail "supply pin [$mterm getName] on [join $layers], not on M9 alone"
      }
      lappend supplies $type
    } else {
      dict set signal_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  if {[lsort [lsort -unique $supplies]] ne {GROUND POWER}} {
    fail "supply pins [lsort -unique $supplies], not one POWER and one GROUND"
  }
  dict for {port direction} $ports_of_netlist {
    if {![dict exists $signal_pins $port]} {
      fail "netlist port $port has no pin in the abstract"
    } elseif {[dict get $signal_pins $port] ne $direction} {
      fail "pin $port is [dict get $signal_pins $port] in the abstract, $direction in the netlist"
    }
  }
  foreach pin [dict keys $signal_pins] {
    if {![dict exists $ports_of_netlist $pin]} {
      fail "abstract pin $pin is no port of the netlist"
    }
  }
  puts "check_views: abstract has [dict size $signal_pins] signal pins, the netlist [dict size $ports_of_netlist] ports"
  finish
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
# count from the ideal clock edge at the block's clock pin, so that the model
# under the top and the flat database give the same figure when they agree.
# A port without a path is a fault: its arc is missing or it is unconstrained.
# The side "bound" is the setup side of a reset under the block's own form
# of its bound.
# A latch that borrows time shows zero setup slack at any arrival, so the
# setup figure of an input skips latch endpoints; the path through such a
# latch is judged at the register after it. It also skips endpoints that no
# clock checks: a reset bound with the clock latency counted ends at the
# reset bypass input too, where case analysis stops the path.
proc write_port_table {file_name ports sides {access w}} {
  set latch_inputs [all_registers -level_sensitive -data_pins]
  set table [open $file_name $access]
  if {$access eq "w"} {
    puts $table "# port side figure_ps slack_ps"
  }
  foreach port $ports {
    set name [get_full_name $port]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach side $sides {
      set delay [expr {$side eq "min" ? "min" : "max"}]
      if {$input && $delay eq "max"} {
        set paths {}
        foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
          if {[get_property $path endpoint] ni $latch_inputs && [get_property $path endpoint_clock] ne ""} {
            lappend paths $path
          }
        }
      } elseif {$input} {
        set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
      } else {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
      }
      if {![llength $paths]} {
        fail "no $side path at port $name"
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      if {$input} {
        set arrival [get_property [lindex [get_property $path points] 0] arrival]
        set figure [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
      } else {
        set figure [get_property $path arrival]
      }
      puts $table [format "%s %s %.1f %.1f" $name $side $figure $slack]
    }
  }
  close $table
  puts "check_views: $::label port table $file_name, [llength $ports] ports, sides [join $sides]"
}

# Time the final database flat
# The constraints are the models' copy, read before the tree counts, so that
# port delays count from the clock edge and not from a reference register.
if {$check eq "flat"} {
  read_db $results_dir/final.odb
  read_spef -corner $corner $views_dir/scs_$corner.spef
  read_sdc $views_dir/model_sdc/scs_$mode.sdc
  set_propagated_clock [all_clocks]
  set table $check_dir/ports_flat_${mode}_$corner.txt
  set reset_ports [get_ports [dict keys $reset_bounds($mode)]]
  write_port_table $table $reset_ports bound
  bound_resets $reset_bounds($mode) model
  write_port_table $table [get_ports $compared_ports($mode)] {max min} a
  write_port_table $table $reset_ports max a
  finish
}

# Read the model
set model_name [expr {$mode eq "func" ? "scs_$corner" : "scs_${mode}_$corner"}]
set model_file $views_dir/$model_name.lib
read_liberty -corner $corner $model_file

# Compare the model's pins with the netlist's ports
set model_pins [dict create]
foreach pin [get_lib_pins $model_name/scs/*] {
  dict set model_pins [get_name $pin] [get_property $pin direction]
}
dict for {port direction} $ports_of_netlist {
  if {![dict exists $model_pins $port]} {
    fail "netlist port $port has no pin in the model"
  } elseif {[dict get $model_pins $port] ne $direction} {
    fail "pin $port is [dict get $model_pins $port] in the model, $direction in the netlist"
  }
}
foreach pin [dict keys $model_pins] {
  if {![dict exists $ports_of_netlist $pin]} {
    fail "model pin $pin is no port of the netlist"
  }
}
puts "check_views: $label model $model_name has [dict size $model_pins] pins, the netlist [dict size $ports_of_netlist] ports"

# Read the clock insertion delay of the model
# The model's clk pin carries min and max clock tree path tables; their first
# entry is the rising edge at 0 ps input slew, the first index of the table.
proc model_insertion {path} {
  set lib [open $path]
  set text [read $lib]
  close $lib
  if {![regexp -indices {pin\("clk"\)\s*\{} $text found]} {
    error "check_views: no pin clk in $path"
  }
  set start [lindex $found 1]
  set end [string first "pin(" $text $start]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set insertion {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([-0-9.]+)} $side]
    if {![regexp $pattern $body -> template value]} {
      error "check_views: no ${side}_clock_tree_path on clk in $path"
    }
    if {![regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("0,} $template] $text]} {
      error "check_views: table $template of $path does not start at 0 ps slew"
    }
    lappend insertion $value
  }
  return $insertion
}
lassign [model_insertion $model_file] insertion_min insertion_max
puts [format "check_views: %s clk insertion in the model, min %.1f ps, max %.1f ps" $label $insertion_min $insertion_max]

# Write a small top around the block
# Every block pin is a top port, except one input and one output of the
# mode's registers, which meet two flip-flops of the top: one launches into
# the block, one captures from it.
set register_pins(func) {s_valid o_valid}
set register_pins(shift) {tst_si[0] tst_so[0]}
lassign $register_pins($mode) launch_pin capture_pin
set buses [dict create]
dict for {pin direction} $model_pins {
  if {[regexp {^(\w+)\[(\d+)\]$} $pin -> base bit]} {
    set width_now [expr {[dict exists $buses $base] ? [lindex [dict get $buses $base] 0] : 0}]
    dict set buses $base [list [expr {max($width_now, $bit + 1)}] $direction]
  } else {
    dict set buses $pin [list 0 $direction]
  }
}
proc connection {name bits} {
  global launch_pin capture_pin
  if {$bits == 0} {
    return [expr {$name eq $launch_pin ? "launch_qn" : $name eq $capture_pin ? "block_out" : $name}]
  }
  set parts {}
  for {set bit [expr {$bits - 1}]} {$bit >= 0} {incr bit -1} {
    lappend parts [connection "$name\[$bit\]" 0]
  }
  return "{[join $parts {, }]}"
}
set top [open $check_dir/views_top_$mode.v w]
set top_ports [lsearch -all -inline -not -exact [dict keys $buses] $launch_pin]
set top_ports [lsearch -all -inline -not -exact $top_ports $capture_pin]
puts $top "module views_top ([join [concat $top_ports launch_d capture_qn] {, }]);"
foreach name $top_ports {
  lassign [dict get $buses $name] bits direction
  set range [expr {$bits > 0 ? "\[[expr {$bits - 1}]:0\] " : ""}]
  puts $top "  $direction $range$name;"
}
puts $top "  input launch_d;"
puts $top "  output capture_qn;"
puts $top "  wire launch_qn;"
puts $top "  wire block_out;"
puts $top "  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(launch_d), .QN(launch_qn));"
set connections [lmap name [dict keys $buses] {
  set bits [lindex [dict get $buses $name] 0]
  format ".%s(%s)" $name [connection $name $bits]
}]
puts $top "  scs u_scs ([join $connections {, }]);"
puts $top "  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(block_out), .QN(capture_qn));"
puts $top "endmodule"
close $top
read_verilog $check_dir/views_top_$mode.v
link_design views_top

# Check the arcs of the model
# Each port must keep the arcs of its kind in this mode: setup and hold of
# the inputs, clock-to-output of the outputs, the clock tree paths that carry
# the insertion delay, and in shift the enable's path to the scan outputs.
set arcs [dict create]
foreach arc_set [get_timing_edges -of_objects [get_lib_cells $model_name/scs]] {
  regexp {^scs (\S+) -> (\S+)$} [get_property $arc_set full_name] -> from to
  dict lappend arcs "$from $to" [$arc_set role]
}
set required_arcs(func) {
  {s_valid s_type s_data*}              clk     {setup hold}
  {rst_n}                               clk     {setup}
  {o_* r_*}                             clk     {{Reg Clk to Q}}
  {tst_tms tst_tdi}                     tst_tck {setup hold}
  {tst_trst_n}                          tst_tck {setup}
  {tst_tdo tst_tdo_en}                  tst_tck {{Reg Clk to Q}}
  {clk}                                 clk     {{min clock tree path} {max clock tree path}}
}
set required_arcs(shift) {
  {s_valid s_type s_data* rst_n tst_si* tst_scan_en} clk {setup hold}
  {o_* r_* tst_so*}                     clk     {{Reg Clk to Q}}
  {tst_so*}                             tst_scan_en {combinational}
  {tst_tms tst_tdi}                     tst_tck {setup hold}
  {tst_trst_n}                          tst_tck {setup}
  {tst_tdo tst_tdo_en}                  tst_tck {{Reg Clk to Q}}
  {clk}                                 clk     {{min clock tree path} {max clock tree path}}
}
set arc_count 0
foreach {patterns clock roles} $required_arcs($mode) {
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob [dict keys $model_pins] $pattern]
    if {![llength $matched]} {
      fail "no model pin matches $pattern"
    }
    foreach pin $matched {
      set found [expr {[dict exists $arcs "$clock $pin"] ? [dict get $arcs "$clock $pin"] : {}}]
      foreach role $roles {
        if {$role ni $found} {
          fail "model has no $role arc from $clock to $pin"
        } else {
          incr arc_count
        }
      }
    }
  }
}
puts "check_views: $label model arcs, $arc_count of the required arcs found"

# Constrain the top as the block was signed off
# The model's clock-to-output arcs are written without the block's 5% derate,
# while its setup and hold arcs carry it, so the top sets the same derate on
# cell delays; it does not touch the check arcs.
create_clock -name clk -period [expr {$mode eq "func" ? $clk_period : 10000}] [get_ports clk]
create_clock -name tck -period 20000 [get_ports tst_tck]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_load 4 [all_outputs]
set_input_delay -clock tck -max 10000 [get_ports {tst_tms tst_tdi}]
set_input_delay -clock tck -min 0 [get_ports {tst_tms tst_tdi}]
set_output_delay -clock tck -clock_fall -max 10000 [get_ports {tst_tdo tst_tdo_en}]
set_output_delay -clock tck -clock_fall -min 0 [get_ports {tst_tdo tst_tdo_en}]
if {$mode eq "func"} {
  set_input_delay -clock clk -max 360 [get_ports {s_type s_data*}]
  set_input_delay -clock clk -min 0 [get_ports {s_type s_data*}]
  set_output_delay -clock clk -max 445 [get_ports o_*]
  set_output_delay -clock clk -min 0 [get_ports o_*]
  set_output_delay -clock clk -max 400 [get_ports r_*]
  set_output_delay -clock clk -min 0 [get_ports r_*]
  set_case_analysis 0 [get_ports {tst_scan_mode tst_scan_en}]
} else {
  set scan_inputs [get_ports {s_valid s_type s_data* rst_n tst_scan_en tst_si*}]
  set scan_outputs [get_ports {o_* r_* tst_so*}]
  set_input_delay -clock clk -max 5000 $scan_inputs
  set_input_delay -clock clk -min 0 $scan_inputs
  set_output_delay -clock clk -max 5000 $scan_outputs
  set_output_delay -clock clk -min 0 $scan_outputs
  set_case_analysis 1 [get_ports tst_scan_mode]

  # Bound the enable's path to the scan outputs as the block's shift
  # constraints do
  set_max_delay [expr {5000 + 2000 + 5000}] -from [get_ports tst_scan_en] -to [get_ports tst_so*]
}
bound_resets $reset_bounds($mode) model

# Clock the top's flip-flops as the chip must clock its own
# The chip balances its tree to the block's insertion delay, so the top's
# registers at the block's ports take the model's own insertion range as
# their clock latency: its minimum as early and its maximum as late arrival.
set top_registers [get_pins {launch/CLK capture/CLK}]
set_clock_latency -clock clk -min $insertion_min $top_registers
set_clock_latency -clock clk -max $insertion_max $top_registers

# Time the register paths into and out of the block
# A negative slack is a fault. The path out of the block starts at its clock
# pin, since in shift the enable also reaches tst_so[0].
foreach {name from through to} [list into_block [get_pins launch/CLK] [get_pins launch/QN] [get_pins u_scs/$launch_pin] \
                                     from_block [get_pins u_scs/clk] [get_pins u_scs/$capture_pin] [get_pins capture/D]] {
  foreach side {max min} {
    set check_name [expr {$side eq "max" ? "setup" : "hold"}]
    set path [lindex [find_timing_paths -from $from -through $through -to $to -path_delay $side] 0]
    if {$path eq ""} {
      fail "no $check_name path $name"
      continue
    }
    set slack [get_property $path slack]
    puts [format "check_views: %s %s %s slack %.1f ps, arrival %.1f ps" $label $name $check_name \
      $slack [get_property $path arrival]]
    if {$slack < 0} {
      fail [format "%s %s slack %.1f ps" $name $check_name $slack]
    }
  }
}

# Show the hold into the block without that balance
# The top's registers then take the ideal clock. The figure is printed for
# the integration notes and is not judged.
set_clock_latency -clock clk 0 $top_registers
set path [lindex [find_timing_paths -through [get_pins launch/QN] -to [get_pins u_scs/$launch_pin] -path_delay min] 0]
puts [format "check_views: %s into_block hold slack with an ideal top clock %.1f ps, not judged" $label \
  [get_property $path slack]]
set_clock_latency -clock clk -min $insertion_min $top_registers
set_clock_latency -clock clk -max $insertion_max $top_registers

report_checks -through [get_pins launch/QN] -to [get_pins u_scs/$launch_pin] -format full_clock_expanded -digits 1
report_checks -through [get_pins launch/QN] -to [get_pins u_scs/$launch_pin] -path_delay min -format full_clock_expanded -digits 1
report_checks -through [get_pins u_scs/$capture_pin] -to [get_pins capture/D] -format full_clock_expanded -digits 1

# Write the port table of the model
set table_ports {}
foreach port [get_ports $compared_ports($mode)] {
  if {[get_full_name $port] ni [list $launch_pin $capture_pin]} {
    lappend table_ports $port
  }
}
set table $check_dir/ports_model_${mode}_$corner.txt
set reset_ports [get_ports [dict keys $reset_bounds($mode)]]
bound_resets $reset_bounds($mode) block
write_port_table $table $reset_ports bound
bound_resets $reset_bounds($mode) model
write_port_table $table $table_ports {max min} a
write_port_table $table $reset_ports max a

# Compare the model with the flat database
# The flat table comes from the session with VIEWS_CHECK=flat, run first.
set flat_table $check_dir/ports_flat_${mode}_$corner.txt
if {![file exists $flat_table]} {
  fail "no flat table $flat_table to compare with"
  finish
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
set model [read_port_table $check_dir/ports_model_${mode}_$corner.txt]

# Find the largest difference by kind of arc
# Positive means the model is later than the flat timing. The two register
# pins of the top have no port and are left out.
set worst [dict create]
dict for {key flat_figure} $flat {
  lassign $key port side
  if {$port in [list $launch_pin $capture_pin]} {
    continue
  }
  if {![dict exists $model $key]} {
    fail "$port $side is timed flat but not under the model"
    continue
  }
  if {$side eq "bound"} {
    puts [format "check_views: %s %s under the block's own bound, clock latency ignored, latest arrival flat %.1f ps, model %.1f ps, model later by %.1f ps, not judged" \
      $label $port $flat_figure [dict get $model $key] [expr {[dict get $model $key] - $flat_figure}]]
    continue
  }
  set kind "[expr {[dict get $model_pins $port] eq "input" ? "input" : "output"}] $side"
  set difference [expr {[dict get $model $key] - $flat_figure}]
  if {abs($difference) > $tolerance} {
    fail [format "%s %s differs by %+.1f ps from the flat timing" $port $side $difference]
  }
  if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
    dict set worst $kind [list $difference $port $flat_figure [dict get $model $key]]
  }
}
dict for {kind entry} $worst {
  lassign $entry difference port flat_figure model_figure
  puts [format "check_views: %s %-10s largest difference %+6.1f ps at %s (flat %.1f ps, model %.1f ps)" \
    $label $kind $difference $port $flat_figure $model_figure]
}
finish
